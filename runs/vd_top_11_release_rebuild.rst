Release rebuild on the frozen outline
=====================================

Records 36 to 39. Record 35 left the top with two sign-off misses, clock-pin
slew at TT and its die-area goal, and the hand-off LEF with one read-back
finding. Commit 681fc2a fixes all three at their cause. A fresh clone of it,
with build/ an empty link to /var/cache and THREADS = 8, ran ``make signoff``
from 12:26 (records 36 and 37). Its top passed clock slew and the die-area
goal but failed electrical, on four pins over the slew limit. We added a
stage after the closure that swaps flavours on the routed database, and ran
the stages after the closure and the sign-off runs again in the same clone,
twice: on 930b7d7 (record 38, both levels SIGNOFF PASS, own skew check
failed) and on de3399f (record 39). On record 39 both levels say SIGNOFF PASS,
the top with ``--release`` too, and every own check passes.

Causes and fixes
----------------

- Die area. The top's floorplan took the rows above the survivor macros from
  the tile's latest cell area, so a tile 13.9 um2 smaller made the die 0.54 um
  lower. Both floorplans now take the die from the outline frozen at RTL freeze
  (flow/vd_top/setup.tcl, flow/vd_tile/setup.tcl) and only report the
  utilization. The top stops if the tiles, macros and spaces do not fill its
  width or leave less than 9.72 um of rows, and the tile stops if its cells
  fill more than 60% of its core. The tile came out the same as record 34, DEF
  for DEF, and the top's die is 369.684 x 172.530 um again.
- Clock-pin slew. A clock gate's bin of fewer than eight registers joined the
  gate's largest bin wherever that was. In record 35 one middle-channel
  register at (113, 98) um and five at x = 160 um joined the survivor write
  gate's south-band bin at x = 242 to 273 um, and the tree builder spread that
  tree's leaves over both. Such a bin now joins the nearest bin of eight or
  more whose centroid lies within 60 um, and gets a clone of its own otherwise
  (flow/vd_top/clock.tcl). On this placement the rule gives one small clone
  (2 registers of u_bcast.u_gate_control, 67.4 um from the nearest larger
  bin). The longest register clock net below a tap is 52 um (record 35:
  158 um).
- LEF obstructions. The abstract writer bloats each layer only to its
  outermost shape, which left a 0.047 um strip of M1 to M3 open along the
  top's south edge. flow/lib/views.tcl widens each layer's one obstruction to
  the outline and stops if a layer has more than one. On record 35's views the
  read-back then found nothing on the LEF.
- Slew after the closure (record 37). The closure stage routes every net again after its
  hold repair, and no slew repair follows it. Two nets came out long on weak
  LVT drivers. flow/vd_top/slew.tcl, a stage between closure and final, moves
  the driver of any standard cell pin above 300 ps at SS to SLVT, which keeps
  the cell's layout and pins, and takes a swap back if it costs hold.

::

    FAIL  electrical   11 of 13 items passed, 64 s
            fail slew/func/SS: 4 pins over; worst ld_data[38]$_DFF_P_/D 0.3504 ns (at most 0.32), _33378_/A2 0.3285 ns (at most 0.32)
    SIGNOFF FAIL vd_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

    eco: ld_data[38]$_DFF_P_/D at 350.4 ps, driver _27579_ to XOR2x2_ASAP7_75t_SL, now 319.4 ps
    eco: _33378_/A2 at 328.5 ps, driver _33376_ to INVx1_ASAP7_75t_SL, now 285.8 ps
    eco: 2 cells swapped to SLVT, WNS -12.0 ps, worst hold 7.9 ps

==============================  =================  ===================  ===================
Pin (slew at SS, limit 320 ps)  driver             record 37            record 38
==============================  =================  ===================  ===================
ld_data[38]$_DFF_P_/D           XOR2x2, 70 um      350.4 ps             319.4 ps
_33378_/A2, _34775_/A2          INVx1, 85 um       328.5 ps             285.8 ps
==============================  =================  ===================  ===================

The XOR2x2 is the kit's strongest XOR, so SLVT is all that a swap can give
it, and ld_data[38] passes by 0.6 ps. A buffer on that net would need a new
route of the top.

- Tile clock arrivals (record 38). With the slew swaps alone the top said
  SIGNOFF PASS, but the project's flat skew check failed. The routed trunk
  leaf over the west column (clock_trunk_leaf_0) carried 45.7 fF and took
  90.9 ps at SS, against 38.8 ps for the next leaf with 11.4 fF. The clock
  stage had balanced the tiles on placement estimates, so tiles 0 and 7, the
  only tiles on that leaf, took the clock 53 and 50 ps after the earliest
  tile. The swap stage now also takes any tile whose clock pin is more than
  20 ps late and moves its delay line, tap and trunk leaf to SLVT. Tiles 0
  and 7 then arrive 27 ps earlier. Since the leaf is shared, the column's
  other branches move 12 ps earlier too.

::

    FAIL  skew_clk_core_SS           103.9 ps over 15177 flops, at most 100
    FAIL  skew_tiles_0_1_SS          69.0 ps, at most 50 (tile 0 588.1 to 613.3 ps, tile 1 544.3 to 569.6 ps)
    FAIL  skew_tiles_6_7_SS          66.3 ps, at most 50 (tile 6 543.8 to 569.0 ps, tile 7 584.8 to 610.1 ps)
    FAIL  skew_tiles_0_1_FF          54.8 ps, at most 50 (tile 0 373.6 to 391.4 ps, tile 1 336.6 to 354.4 ps)
    FAIL  skew_tiles_6_7_FF          52.4 ps, at most 50 (tile 6 336.1 to 353.9 ps, tile 7 370.7 to 388.5 ps)

    eco: g_tile[0].u_tile/clk_core at 442.4 ps, 52.9 ps after the earliest tile, 4 cells to SLVT, now 415.1 ps
    eco: g_tile[7].u_tile/clk_core at 439.2 ps, 49.6 ps after the earliest tile, 3 cells to SLVT, now 412.2 ps
    eco: 7 clock cells swapped to SLVT, WNS -12.0 ps, worst hold 8.0 ps

The balance belongs in the clock stage, on routed wires. A leaf that carries a
whole column's taps beside the west column's macros needs its load split or
its routed delay measured before the delay lines are set. The swap stage
fixes this layout only.

Sign-off
--------

::

    SIGNOFF PASS vd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass slew/func/TT 41.158 ps (at most 60), u_table.operand_low_q[40]$_DFF_P_/CLK; 0 of 3684 pins over
    pass die_area_um2/min 63782 (at least 63781)
    pass slew/func/SS 0 pins over; worst ld_data[38]$_DFF_P_/D 0.3194 ns (at most 0.32)

==============================  ======================  ======================
Figure (sign-off)               record 35 (d256460)     record 39 (de3399f)
==============================  ======================  ======================
top setup, worst                +45.2 ps (func SS)      +8.8 ps (func SS)
top hold, worst                 +7.8 ps (FF)            +8.0 ps (FF)
tile setup, hold                +1.5 ps, +9.0 ps        +1.5 ps, +9.0 ps
port skew, clk_core SS          32.9 ps                 26.4 ps (limit 62.5)
mean clk_core arrival, SS       587.8 ps                505.2 ps
clock-pin slew at TT, top       154.0 ps                41.2 ps (limit 60)
data slew at SS, top            .                       319.4 ps (limit 320)
IR drop, top VDD and VSS        1.00%, 1.90%            1.00%, 1.88%
IR drop, tile VDD and VSS       0.15%, 0.12%            0.15%, 0.12%
power, top and tile             122.9 mW, 5.94 mW       122.8 mW, 5.94 mW
cells, top and tile             29,611 and 23,353       29,635 and 23,353
wire, top and tile              501,508 and 114,046 um  492,822 and 114,046 um
die area, top                   63,582.0 um2            63,781.6 um2
SLVT cells, top                 0                       9
==============================  ======================  ======================

The top's setup margin fell from +45.2 to +13.7 ps with the new placement and
to +8.8 ps with the leaf swap, on the same path in both: smp_first to the
FIFO's ready register, an input path whose budget counts from the mean
clk_core arrival. The tile is record 34's, DEF for DEF.

Release runs (``signoff run --release``), the tile on the checkout of
725f454 (no tile input changed after it), the top on that of de3399f with
runs/signoff.csv as the sign-off run of record 39 recorded it:

::

    SIGNOFF PASS vd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks on record 39, all pass:

============================  ==========================================
Check                         Result
============================  ==========================================
check-vd_tile, check-vd_top   0 failures each, pin_order passes
check-timing                  loops +161.7 ps setup (SS), +69.8 ps hold
                              (FF); stall +279.8 ps setup (SS), +155.0 ps
                              hold (FF)
check-skew                    clk_core 85.7 ps at SS, 70.2 ps at FF (limit
                              100); neighbor tiles 40.7 ps at SS, 45.3 ps
                              at FF (limit 50)
check-slvt                    tile 0.2%, top 0.0% (9 cells)
check-utilization             tile 63.1%, top 53.3% flat
check-passthru                264 bits through exactly 2 registers
check-xprop, check-scan       pass (38 chains of the top, 4 of the tile)
check-sources                 pass
views                         check_views: PASS, 0 findings
============================  ==========================================

Wall time
---------

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
tile, synthesis to GDS and views       28
top synthesis, floorplan, placement    10
top clock tree                         3
top route                              84
top ECO (extraction, repair, route)    62
top closure (repair, full route)       55
top final and GDS                      2
tile sign-off                          16
top sign-off                           17 to 19
swap stage (extraction, swaps)         2
tile release run (4 threads)           17
top release run (4 threads)            33
=====================================  ==========

From start (12:26:48) to the top's GDS took 4 h 1 min. The last pass (swap
stage to views) took 24 min.

What was not done
-----------------

- The build is not one uninterrupted ``make signoff``. The first ran to the
  end of the top's sign-off on 681fc2a and 725f454 (documents and an empty
  pending list only). The swap stage was then added, and make ran it and the
  stages after it in the same build folder, twice. No stage before the swap
  stage ran again, since their inputs did not change.
- In the last pass the own checks ran beside the top's sign-off, and
  check-timing failed on parasitics that the sign-off run had not yet
  written. check-timing, check-skew and check-passthru ran again after the
  sign-off and passed. The figures above are from those runs.
- Both faults that the swap stage mends belong in earlier stages: slew repair
  after the closure's route, and the tile delay lines set on routed trunk
  delays. Neither was made, since each needs another run of the top from
  its clock tree (about 4 h).
