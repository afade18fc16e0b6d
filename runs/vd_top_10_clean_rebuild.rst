Clean rebuild on the pin order files
====================================

Records 32 to 35. Both levels were built from an empty build folder with the
pin order files (constraints/vd_tile.pins, constraints/vd_top.pins), the
lone-register rule of the top's clock stage in place of the closure stage's
named register, and the locked die-area goals. The third try, started on
commit d256460 with THREADS = 8, ran ``make signoff`` once in a fresh clone
whose build folder was an empty link to /var/cache. The tile signs off. The
top misses two checks, clock-pin slew and the die-area goal, and both need a
new run of the top from its floorplan.

Tile on the new pins
--------------------

The first two tries stopped at the tile.

============================  ==================  ===================  ==================
Figure (flow, SS)             378ac4f             3086b96              d256460
                              (record 32)         (record 33)          (record 34)
============================  ==================  ===================  ==================
edge ties on the south edge   37.2 um, in the     45.2 um, between     45.2 um
                              broadcast group     load and decisions
edge tie budget outside       750 ps              750 ps               250 ps
ECO swap margin               2 ps                6 ps                 6 ps
setup at global route         -42.5 ps            -59.1 ps             0.0 ps
setup after the ECO           -13.9 ps            not reached          +6.1 ps
cells swapped to SLVT         457                 .                    40
worst path                    edge_lo to          edge_hi to           a neighbor loop
                              g_state[5].pm_q     g_state[0].pm_q
============================  ==================  ===================  ==================

- Cause. edge_lo and edge_hi are constants in the top (``1'(o == 0)`` and
  ``1'(o == NUM_OFFSETS - 1)``), but the tile's SDC gave them the broadcast
  bus's budget of 750 ps outside. Each reaches about 34 compare cells spread
  from 27 to 70 um, and through up to eight levels of logic a path metric
  register, with no register of its own. An OR4x1 at the far end of the tie's
  buffer tree took 147 to 178 ps at SS. Record 16 met these paths on the pins
  that the tool had chosen. Moving the ties beside the middle of their logic
  made global route worse, not better, so the pin position was not the cause.
- Fix. The ties get a budget of their own, 250 ps outside for a tie cell and
  its wire (constraints/vd_tile.func.sdc, section EDGE TIES, and the same entry
  in signoff/vd_tile.toml). The paths stay timed. The specification's table of
  timing budgets has the row.
- The tile's ECO now swaps cells on paths within 6 ps of failing (2 ps
  before), since record 16 had signed off the loops at only +2.5 ps.

Sign-off of the tile (record 34): SIGNOFF PASS, 26 checks.

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS vd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The top placed every pin from its file, and the clock stage's rule found no
lone register (``clock: 0 lone registers``). tile_rst_n$_DFF_P_ now stands
with the rest of bin 0_1, whose window is 524.7 to 529.1 ps. Its sign-off
passes 26 checks and fails two.

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 154 ps (at most 60), u_survivor.write_dec[80]$_DFF_P_/CLK; 55 of 3684 pins over
            fail slew/shift/TT: 154 ps (at most 60), u_survivor.write_dec[80]$_DFF_P_/CLK; 55 of 3684 pins over
    FAIL  goals        3 of 4 items passed
            fail die_area_um2/min: 63582 (at least 63781)
    SIGNOFF FAIL vd_top (not signed off): 26 passed; failed: clocks, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

- Clock-pin slew. All 55 pins hang on seven leaves of the tree below the
  u_survivor.u_gate_write clock gate (clknet_3_0_0 to
  clknet_3_7_0_u_survivor.u_gate_write.gated_clk). The tree builder left their
  BUFx8 drivers in the middle channel at y = 98 um, and their registers stand
  in the south band at y = 17 to 25 um, 50 to 157 um away (the worst leaf has
  8 registers 157 um from its driver). The south row of tiles lies between,
  where no cell can stand. On record 31's placement that gate's registers
  stayed in the south band. The new tile pins moved the decisions, and with
  them part of the survivor's write registers, so that the gate's group now
  spans the south tile row. The fix belongs in the clock stage, before
  routing: a gate whose registers lie on both sides of a tile row gets a clone
  for each side, as gates across bins do.
- Die area. The top's floorplan derives the logic rows above the survivor
  macros from the tile's latest cell area, which this tile brings down from
  2,971.0 to 2,957.1 um2. The core came out 0.54 um lower (167.670 um against
  168.210 um) and the die 63,582 um2 against the locked 63,781 to 63,782 um2.
  The outline was frozen at RTL freeze, so the floorplan must take it from the
  frozen figures and report the utilization rather than size the core by it.

Both misses stand in signoff/pending.

Figures against record 31
-------------------------

==============================  ======================  ======================
Figure (sign-off)               record 31 (e439bd0)     record 35 (d256460)
==============================  ======================  ======================
top setup, worst                +51.1 ps (func SS)      +45.2 ps (func SS)
top hold, worst                 +3.3 ps (FF)            +7.8 ps (FF)
tile setup, hold                +2.5 ps, +10.3 ps       +1.5 ps, +9.0 ps
port skew, clk_core SS          58.2 ps                 32.9 ps (limit 62.5)
mean clk_core arrival, SS       505.7 ps                587.8 ps
clock-pin slew at TT, top       50.9 ps                 154.0 ps (limit 60)
clock-pin slew at TT, tile      43.4 ps                 41.1 ps
IR drop, top VDD and VSS        1.00%, 1.93%            1.00%, 1.90%
IR drop, tile VDD and VSS       0.16%, 0.15%            0.15%, 0.12%
power, top and tile             123.5 mW, 6.04 mW       122.9 mW, 5.94 mW
cells, top and tile             29,235 and 23,453       29,611 and 23,353
wire, top and tile              502,720 and 117,517 um  501,508 and 114,046 um
die area, top                   63,781.6 um2            63,582.0 um2
==============================  ======================  ======================

Own checks on records 34 and 35 (``make signoff``). All pass but
check-sources:

============================  ==========================================
Check                         Result
============================  ==========================================
check-vd_tile, check-vd_top   0 failures each, pin_order passes
check-timing                  loops +153.8 ps setup (SS), +85.3 ps hold
                              (FF); stall +167.5 ps setup (SS), +132.3 ps
                              hold (FF)
check-skew                    clk_core 95.6 ps at SS, 61.5 ps at FF (limit
                              100); neighbor tiles 44.5 ps (limit 50)
check-slvt                    tile 0.2%, top 0.0%
check-utilization             tile 63.1%, top 53.5% flat
check-passthru                264 bits through exactly 2 registers
check-xprop, check-scan       pass (38 chains of the top, 4 of the tile)
check-sources                 FAIL: the tile's feed points from this
                              floorplan (1,326 VDD, 1,300 VSS) differ from
                              signoff/vd_tile.toml (1,352 each)
============================  ==========================================

check-sources fails for the same cause as the die area. The tiles stand
0.54 um lower against the M8 straps, so the straps cross tile 0's M5 pins at
other heights. The tile's IR figure of record 34 used the committed points
of the locked outline, which the next top run restores.

The flat clk_core skew at SS rose from 87.3 to 95.6 ps (586.2 ps at
u_survivor.write_dec[64] to 681.8 ps in tile 0). At FF the latest flop,
446.9 ps, is u_survivor.write_dec[80] on the slow leaf.

Wall time
---------

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
tile, synthesis to GDS and views       24
top synthesis, floorplan, placement    9
top clock tree                         2
top route                              82
top ECO (extraction, repair, route)    60
top closure (repair, full route)       74
top final and GDS                      2
tile sign-off                          16
top sign-off                           17
own checks                             11
=====================================  ==========

From start (06:54:53) to the top's GDS took 4 h 13 min. ``make signoff``
printed ``signoff: wall time 297 min, FAIL``. The top's three routes take 3 h 36 min of it.

What was not done
-----------------

- The run was started on d256460. At 07:38 and 07:56, while the top was
  being placed and routed, its clone was moved forward to 2a21639 and then
  d7b9a7a (bench cases, the views, the tile's sign-off configuration and the
  sign-off runs' ``--record``). None of these commits changed an input of a
  layout stage, and no stage ran again. The sign-off runs and own checks ran
  on d7b9a7a, and ``make views`` was not part of that run's list.
- ``make views`` ran after the sign-off runs, on d7b9a7a, in 333 s. Its
  read-back failed on one item: ``FAIL vd_top.lef: no obstruction over the
  block on M1 M2 M3``, which passed on record 31 and was not traced. The
  rest passed. The netlists, SPEF and standalone SDC gave sign-off's worst
  slacks within 0.5 ps, and the Liberty ports lay within 4.7 ps of the
  netlists. The top timed on the hand-off tile views held at +5.7 ps hold at
  FF (sign-off +7.8 ps), or +5.7 ps at the tile pins (sign-off +17.0 ps).
- The top was not rebuilt after the misses, and no release run was made.
