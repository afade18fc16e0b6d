Release 1.1 build, third attempt
================================

Records 47 (tile) and 48 (top). A fresh clone of ffba6fa, with build/ an
empty link to a cache folder, the lock beside the clone and THREADS = 8, ran
``make signoff`` from 18:25, uninterrupted. Both levels reached GDS at 21:10,
165 min after the start, and the run ended at 21:53 after 208 min.

The tile says SIGNOFF PASS in both runs, with the lock compared, and its DEF
and netlist are byte-identical to record 45's. The top passes the clocks
check that failed records 44 and 46, and fails one other: at FF, 12 scan
enable pins of the output buffer come to 327 ps of slew, over the 320 ps
limit. ``make views`` fails again at sbw_in_data[141] of the top's SS Liberty.
So 1.1 is still not signed off, and 1.0 stays the release. Record 49 tried
to mend the slew on this build's routed database and did not route clean
(section Slew after the ECO's route).

What changed
------------

Three commits since record 46's e91da02.

- 044976d. The port lines grow one stage at a time until their earliest
  register lies within 52 ps of sign-off's mean at SS and at FF, since a
  stage takes 19 ps at SS but 10 ps at FF.
- db85cd7. A new delay stage joins its root's region group, so that
  legalization keeps it by its line (review finding H6).
- ffba6fa. Two changes to the ECO stage's repairs.

  - Slew. repair_design times the nets that it edits on wire load models,
    with no wire, and on record 46's route it left 39 data drivers above 80%
    of the slew limit on the extracted parasitics, among them place4581/Y
    at 276.7 ps (309.5 ps in sign-off). After repair_design, and again after
    the setup repair, every data driver above 256 ps at SS now takes the
    smallest larger master of its family that brings it under (review
    finding H7).
  - Hold. Record 46 read FF hold 5.8 ps below the ECO's figure, at an SRAM's
    write data, after the ECO's route. Every path but the scan hops is now
    repaired with 16 ps beyond the SDC's uncertainty, the hops last with
    10 ps. Giving the hops 16 ps too took 1,800 more buffers in a probe on
    record 46's route, and shift mode's worst hold there was the func mode's.

The ECO stage on record 48's extracted route, where its balance read the
same arrivals as on record 46's:

::

    clock trim: register mean 550.8 ps, port registers -62.9 to -53.5 ps from sign-off's mean
    clock trim: 62 delay lines set again
    clock trim: register mean 548.8 ps, port registers -44.3 to -20.2 ps from sign-off's mean
    eco: 38 drivers upsized for slew, 0 left above 256 ps
    [INFO RSZ-0032] Inserted 689 hold buffers.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco: 1693 nets edited

Stage wall times
----------------

==========================================  ========  ========
Step                                        start     minutes
==========================================  ========  ========
tile synthesis, floorplan, placement        18:25     2
tile tree                                   18:27     1
tile route                                  18:28     17
tile extraction, ECO, final, GDS            18:45     1
tile views, three corners                   18:46     3.5
top synthesis and floorplan                 18:50     1
top placement                               18:51     9.5
top tree                                    19:00     3.5
top route: global route and repair          19:04     12
top route: detailed route                   19:16     56.5
top extraction                              20:12     0.2
top ECO: clock balance and repair           20:13     3
top ECO: detailed route                     20:16     53
top final, picture, GDS                     21:09     2
tile sign-off, record run                   18:50     9.5
tile sign-off, release run                  19:00     10
top sign-off, record run                    21:11     18.5
top sign-off, release run                   21:29     21.5
own checks, beside the release run          21:29     21
views, written and read back                21:50     3.5
==========================================  ========  ========

The run took 208 min in all (``signoff: wall time 208 min, FAIL``), within
the 4 h aim. The top's two detailed routes take 110 of the 165 min to both
GDS. The tile's route took 17 min against record 45's 29, and the top's two
routes 21 min less than record 46's, with the same flow before the ECO
stage. Other sessions shared the machine beside all three builds.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS vd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vd_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL vd_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/FF: 12 pins over; worst u_out.g_entry[10].stored[16]$_DFF_P_/SE 0.3269 ns (at most 0.32)
    fail slew/shift/FF: 12 pins over; worst u_out.g_entry[10].stored[16]$_DFF_P_/SE 0.3269 ns (at most 0.32)
    pass port_skew/func/SS/clk_core: 0.027961 ns (at most 0.0625), u_passthru.west_data_q[184]$_DFF_P_/CLK at 0.4838, mean 0.5118
    pass port_skew/func/FF/clk_core: 0.044786 ns (at most 0.0625), u_passthru.west_data_q[184]$_DFF_P_/CLK at 0.2793, mean 0.3241

=====================  ========  ===============================================
Check                  verdict   figures
=====================  ========  ===============================================
check-vd_tile          pass      pin orders, 59.9% sized, 60.6% placed
check-vd_top           pass      pin orders, 51.8% sized
check-timing           pass      loops +155.4 ps setup at SS, +85.5 ps hold
                                 at FF; stall +170.2 / +134.7 ps
check-skew             pass      72.2 ps at SS, 74.6 ps at FF; neighbor tiles
                                 within 36.6 ps
check-slvt             pass      tile 0.2%, top 0.0%
check-utilization      pass      tile 63.1%, top 52.8% flat
check-passthru         pass      264 bits through exactly 2 registers
check-xprop            pass      no output unknown after reset
check-scan             pass      4 tile chains, 38 chains at the top
check-sources          pass      power.sources match the floorplan
views                  FAIL      written in 170 s; 2 findings at the top's SS
                                 Liberty
=====================  ========  ===============================================

::

    FAIL vd_top_SS.lib: sbw_in_data[141] max slack 364.4 ps, netlist 375.0 ps
    FAIL vd_top_SS.lib: sbw_in_data[141] min slack 35.1 ps, netlist 24.5 ps

Port skew is inside the window at every corner, and the ECO's new stages
stand by their lines. The worst hold at SS is now +22.7 ps, against record
46's +2.6 ps at the pass-through inputs.

The scan enable of the output buffer
------------------------------------

The 12 pins hang on net8432, which a BUFx24 (wire8432) drives to 80 scan
enable pins of u_out.g_entry[8] to [11]. Its span is 25.6 um in both
records. Record 46's ECO route gave its farthest pin 1,637 ohm of path
resistance and 203 ps of slew at FF; record 48's gave it 2,595 ohm and
326.9 ps, with the same driver and loads:

::

     80  106.9   14.5   25.9  975.2 v wire8432/Y (BUFx24_ASAP7_75t_L)
                326.9  109.0 1084.2 v u_out.g_entry[10].stored[16]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

At SS the same pins stand under 306.7 ps. The ECO stage repaired slew on the
route stage's wires, where this net read 203 ps, and then routed every net
again. No repair before that route sees where the new route will put a
net's wires, and a wire-bound net of 80 loads has no margin for it. This
is review finding H10.

Slew after the ECO's route
--------------------------

Record 49 tried an ECO on the routed database, in a copy of record 48's
build folder. It ran by hand, not by make, and its script is not in the flow. The session read record 48's ECO database
with its own extraction, gave each data net whose loads stood over 295 ps the
buffer that H10 describes (a BUFx12f among the slow loads, taking every load
within 10 um of their centre), locked every other cell for legalization, and
routed only the nets of the new cells. Every other net kept its wires and
lost its guides.

::

    slew: _16924_ gives 2 loads to a BUFx12f_ASAP7_75t_L, 2 of them over 295 ps
    slew: net8432 gives 46 loads to a BUFx12f_ASAP7_75t_L, 29 of them over 295 ps
    slew: net8449 gives 2 loads to a BUFx12f_ASAP7_75t_L, 5 of them over 295 ps
    slew: 6 nets routed again

The router did not converge:

====================  ========  ==========
Iteration             minutes   violations
====================  ========  ==========
0, 6 threads          19.8      438
1                     21.2      317
====================  ========  ==========

The 317 left after the second iteration are spacing errors on M1 (64) and
M2 (232) beside the new cells, against wires of nets that the session kept
and that the router, with no guide for them, does not move. The pace per
iteration is the full route's, as in the ECO probe above. We stopped the
session in its third iteration; no sign-off ran on it. A next try must
let the router move the neighbours' wires too, at the price of a third
route of the top, or keep such nets from the limit before the ECO's route.

Hold buffers by class
---------------------

==========================================  =========  =========
Class                                       tree       final
==========================================  =========  =========
scan hop, one clock branch                  124        153
scan hop, across clock branches             138        151
top into tile port                          6          10
tile port into top                          3          7
input sbw_in_* (pass-through) to top        184        689
input smp_* (sample link) to top            180        174
other input to top                          68         71
into SRAM pin                               63         276
register to register (D)                    222        303
reset synchronizer or asynchronous pin      0          2
hold* instances                             988        1,836
==========================================  =========  =========

The ECO's 16 ps took the pass-through inputs from 368 to 689 buffers and the
SRAM inputs from 156 to 276. The count stays within the target of 2,819.

Figures against 1.0
-------------------

======================================  ==================  ==================  ==================
Figure                                  1.0 (record 39)     record 46           record 48
======================================  ==================  ==================  ==================
top sign-off                            SIGNOFF PASS        FAIL, clocks        FAIL, electrical
port skew, clk_core SS / FF             26.4 ps / .         62.6 / 47.9 ps      28.0 / 44.8 ps
hold* instances, tree stage             4,510 (record 40)   988                 988
hold* instances, final database         5,639               1,330               1,836
top cells (no decaps)                   29,635              25,177              25,685
top standard-cell area                  3,827.2 um2         3,482.9 um2         3,520.5 um2
workload power at TT, with the tiles    122.8 mW            122.0 mW            122.1 mW
top clock, sequential, combinational    not recorded        3.22, 2.31, 4.78    3.22, 2.30, 4.89
power (mW)
top setup, worst (SS)                   +8.8 ps             +15.5 ps            +15.3 ps
top hold, worst                         +8.0 ps (FF)        +2.6 ps (SS),       +22.7 ps (SS),
                                                            +4.2 ps (FF)        +9.1 ps (FF)
clk_core skew at the flops, SS          85.7 ps             102.0 ps            72.2 ps
data slew, SS                           319.4 ps            309.5 ps            306.7 ps at
                                                                                _20559_/A1
data slew, FF                           .                   under 320 ps        326.9 ps (fails)
top IR drop, worst rail                 1.88%               1.8754%             1.8761%
wire length                             492,822 um          481,160 um          481,970 um
both levels to GDS                      about 4 h           211 min             165 min
``make signoff``                        371 min             246 min             208 min
======================================  ==================  ==================  ==================

Hold buffers come from ``make hold-buffers`` on the tree stage and the final
database, power by group from sign-off's power/instances.tsv, skew from
``make check-skew``. The setup worst is again the input smp_first to
u_smp_fifo.count_q[8], behind nine hold buffers placed by the tree stage
(review finding H9).

The views finding
-----------------

In record 48 the input sbw_in_data[141] drives its port buffer (input60)
84 um from the pin, and 33 port nets run longer than 20 um (34 in record 46),
where most inputs' first cell stands within 5 um of the pin. The placer may
put a port buffer anywhere on the line to its register, and put these by the
register. The Liberty view sees the pin as one lumped capacitance, the
netlist the wire's resistance too, and the two differ by 10.6 ps at SS on
sbw_in_data[141] (11.3 ps in record 46). A probe session of the placement
stage on record 46's floorplan, with every port buffer moved to its pin
before legalization, left two port nets over 20 um (the clock inputs)
against 73, with the same worst setup (+8.9 ps) and no global-route
overflow. The change is in the top's placement stage since the commit
after this record, and no build has run with it (review finding H8).

Routing the ECO's edits alone
-----------------------------

The ECO's detailed route is a full route, since the router routes again
every net that keeps a guide. In a probe session on record 46's route, the
ECO kept the wires of the 26,839 nets that it had not edited and cleared
their guides, and routed the 1,693 edited nets. Its first two iterations took
18.3 and 18.6 min at 6 threads (6,591 and 684 violations), against 14.9 and
17.6 min at 8 threads for the full route of record 46. The router's workers
visit every tile of the die, whatever the number of nets, so this is no
faster. We stopped it at 19:20, when record 48's own detailed route needed
the memory.

What failed or went unchecked
-----------------------------

- The top fails sign-off on slew at FF (12 pins of net8432, up to 326.9 ps)
  after the ECO's full route. Record 49's repair on the routed database left
  317 spacing errors and was stopped.
- Data slew at SS is 306.7 ps, over the 300 ps target.
- ``make views`` fails at sbw_in_data[141] of the top's SS Liberty (H8).
  The placement fix ran only in a session of the placement stage.
- The top is still detail-routed twice (53 min for the ECO's route).
- 1.0's final database was not rebuilt, and its 5,639 hold buffers were not
  classed.
