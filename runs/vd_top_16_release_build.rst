Release 1.1 build, fourth attempt
=================================

Records 50 (tile) and 51 (top). A fresh clone of 91b5c96, with build/ an
empty link to a cache folder, the lock beside the clone and THREADS = 8, ran
``make signoff`` from 23:49, uninterrupted. Both levels reached GDS at 03:17,
208 min after the start, and the run ended at 04:03 with
``signoff: wall time 254 min, pass``.

Both levels say SIGNOFF PASS, with and without ``--release``. Every own check
passes and ``make views`` reads back clean. The tile's DEF and netlist are
byte-identical to record 47's. This build is release 1.1.

What changed
------------

Two commits since record 48's ffba6fa.

- 37f63d6. The top's placement puts every port buffer at its pin before
  legalization (review finding H8). In this build it moved 673 port buffers.
- 91b5c96. The ECO stage judges a net's slew at its slowest standard-cell pin
  at SS or FF, not at its driver, and splits slow nets of many loads before
  repair_design (review findings H7 and H10).

On record 48's route the ECO's repair_design had taken 13 of the 93 scan
enable loads of net6398 (312.6 ps at FF) off their BUFx24 and left the other
80 behind a new BUFx24, net8432. It timed that net with no wire, so neither
it nor the upsizing after it saw the 326.9 ps that sign-off then read. The
record 48 text put this down to the ECO's route alone. A probe session of the
new stage on record 48's route showed the real order of events.

The new stage now halves the loads of each data net with more than 24
standard-cell loads over 256 ps across the longer side of their box, until
no group has more than 24, and gives each group a BUFx12f at its centre.
That happens before repair_design. After repair_design a driver whose net
stands over 256 ps at any standard-cell pin takes the smallest larger
master of its family that brings the net under, or else the fastest. The
driver's own pin had hidden _16924_, whose BUFx2 read 239.5 ps while its far
load, 97 um away, read 304.0 ps (306.7 ps in record 48's sign-off).

The ECO stage on this build's extracted route:

::

    clock trim: register mean 546.5 ps, port registers -58.8 to -48.3 ps from sign-off's mean
    clock trim: 39 delay lines set again
    clock trim: register mean 545.4 ps, port registers -49.5 to -31.7 ps from sign-off's mean
    eco: net6398 split at 341.4 ps of slew, 93 loads
    eco: 6 wire-bound nets split behind 20 buffers
    [INFO RSZ-0038] Inserted 42 buffers in 76 nets.
    eco: 39 drivers upsized for slew, 3 left above 256 ps
    [INFO RSZ-0032] Inserted 619 hold buffers.
    [INFO RSZ-0032] Inserted 55 hold buffers.
    eco: 1619 nets edited

The three nets left above 256 ps are driven by an XNOR2x2, a BUFx24 with
exactly 24 loads (net6368), and an OA211x2. No larger master exists for any
of them. Sign-off reads them at 288.5 ps (SS), 240.6 ps (FF) and 269.7 ps
(SS).

Stage wall times
----------------

==========================================  ========  ========
Step                                        start     minutes
==========================================  ========  ========
tile synthesis, floorplan, placement        23:49     4
tile tree                                   23:53     1
tile route                                  23:55     23
tile extraction, ECO, final, GDS            00:18     1.5
tile views, three corners                   00:20     4
top synthesis and floorplan                 00:24     2
top placement                               00:26     6
top tree                                    00:32     9.5
top route: global route and repair          00:41     15
top route: detailed route                   00:56     74.5
top extraction                              02:11     0.3
top ECO: clock balance and repair           02:11     4
top ECO: detailed route                     02:15     59.5
top final, picture, GDS                     03:15     2
tile sign-off, record run                   00:24     12.5
tile sign-off, release run                  00:37     12
top sign-off, record run                    03:17     22
top release run, own checks, views          03:39     24
==========================================  ========  ========

The run took 254 min, 14 min over the 4 h aim. The two detailed routes of the
top hold it there: 134 min, against 110 min in record 48 with the same flow
before the ECO. Two probe sessions shared the machine with this build, one
at 6 threads until 01:00 (during the tile's route and the top's first
detailed route) and one at 4 threads from 02:13 to 02:22. Record 48 took
208 min with the same stages before the ECO.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS vd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass setup/func/SS: 0.022606 ns (at least 0), smp_first to u_smp_fifo.count_q[7]$_SDFF_PP0_/D
    pass hold/func/FF: 0.008049 ns (at least 0), u_table.g_point[2].value_q[48]$_DFF_P_/QN to u_table.operand_low_q[48]$_DFF_P_/D
    pass slew/func/SS: 0 pins over; worst ld_data[43]$_DFF_P_/D 0.2885 ns (at most 0.32)
    pass slew/func/FF: 0 pins over; worst clone8259/A 0.2406 ns (at most 0.32)
    pass port_skew/func/SS/clk_core: 0.040114 ns (at most 0.0625), u_passthru.west_data_q[184]$_DFF_P_/CLK at 0.4656, mean 0.5057
    pass port_skew/func/FF/clk_core: 0.049348 ns (at most 0.0625), u_passthru.west_data_q[196]$_DFF_P_/CLK at 0.2691, mean 0.3184

=====================  ========  ===============================================
Check                  verdict   figures
=====================  ========  ===============================================
check-vd_tile          pass      pin orders, 59.9% sized, 60.6% placed
check-vd_top           pass      pin orders, 51.8% sized, 52.1% placed
check-timing           pass      loops +155.4 ps setup at SS, +87.9 ps hold
                                 at FF; stall +152.8 / +133.0 ps
check-skew             pass      89.4 ps at SS, 82.6 ps at FF; neighbor tiles
                                 within 34.1 ps
check-slvt             pass      tile 0.2%, top 0.0%
check-utilization      pass      tile 63.1%, top 52.8% flat
check-passthru         pass      264 bits through exactly 2 registers
check-xprop            pass      no output unknown after reset
check-scan             pass      4 tile chains, 38 chains at the top
check-sources          pass      power.sources match the floorplan
views                  pass      written in 208 s; read back with 0 findings
=====================  ========  ===============================================

The views finding of records 46 and 48 is gone: with the port buffers at
their pins the top's SS Liberty lies within the 10 ps tolerance of the
netlist at every input.

Slew
----

====================================  ==================  ==================
Figure                                record 48           record 51
====================================  ==================  ==================
worst data slew, SS                   306.7 ps,           288.5 ps,
                                      _20559_/A1          ld_data[43] D
worst data slew, FF                   326.9 ps (fails),   240.6 ps,
                                      net8432             clone8259/A
pins over 320 ps at FF                12                  0
nets split by the ECO                 none                6, 20 buffers
drivers upsized by the ECO            38                  39
====================================  ==================  ==================

No cell changes after the top's last route: the ECO's edits are routed by
the ECO's own detailed route, and the final stage adds only fill.

Hold buffers by class
---------------------

``make hold-buffers`` on this build's tree stage and final database:

==========================================  =========  =========
Class                                       tree       final
==========================================  =========  =========
scan hop, one clock branch                  124        169
scan hop, across clock branches             138        156
top into tile port                          3          3
tile port into top                          3          7
input sbw_in_* (pass-through) to top        179        420
input smp_* (sample link) to top            177        172
other input to top                          68         74
into SRAM pin                               63         296
register to register (D)                    223        394
reset synchronizer or asynchronous pin      0          2
hold* instances                             978        1,693
==========================================  =========  =========

Every buffer was classed. The count is 30% of 1.0's 5,639, within the
target of 2,819.

Figures against 1.0
-------------------

======================================  ==================  ==================  ==================
Figure                                  1.0 (record 39)     record 48           record 51
======================================  ==================  ==================  ==================
top sign-off                            SIGNOFF PASS        FAIL, electrical    SIGNOFF PASS
port skew, clk_core SS / FF             26.4 ps / .         28.0 / 44.8 ps      40.1 / 49.3 ps
hold* instances, tree stage             4,510 (record 40)   988                 978
hold* instances, final database         5,639               1,836               1,693
top cells (no decaps)                   29,635              25,685              25,565
top standard-cell area                  3,827.2 um2         3,520.5 um2         3,518.3 um2
workload power at TT, with the tiles    122.8 mW            122.1 mW            122.1 mW
top clock, sequential, combinational    not recorded        3.22, 2.30, 4.89    3.23, 2.31, 4.85
power (mW)
top setup, worst (SS)                   +8.8 ps             +15.3 ps            +22.6 ps
top hold, worst                         +8.0 ps (FF)        +22.7 ps (SS),      +18.8 ps (SS),
                                                            +9.1 ps (FF)        +8.0 ps (FF)
clk_core skew at the flops, SS          85.7 ps             72.2 ps             89.4 ps (misses)
data slew, SS                           319.4 ps            306.7 ps            288.5 ps
data slew, FF                           .                   326.9 ps (fails)    240.6 ps
top IR drop, worst rail                 1.88%               1.8761%             1.8764%
wire length                             492,822 um          481,970 um          483,315 um
both levels to GDS                      about 4 h           165 min             208 min
``make signoff``                        371 min             208 min             254 min
======================================  ==================  ==================  ==================

Hold buffers come from ``make hold-buffers``, power by group and every
sign-off figure from sign-off's report of the record run, skew from
``make check-skew``. Record 51's power split is sign-off's own (clock,
sequential and combinational power of the top's cells), the earlier
columns' from its power/instances.tsv. The worst hold at FF, 8.049 ps,
lies above 1.0's 7.977 ps.

Clock skew
----------

The clk_core skew over all 15,177 flops is 89.4 ps at SS, within the 100 ps
limit but 3.7 ps over 1.0's 85.7 ps. The latest flop (586.6 ps, in tile 7)
stands where record 48's did (588.8 ps). The earliest is the pass-through's
first stage, u_passthru.west_data_q[184], at 497.2 ps against record 48's
516.6 ps. The ECO's clock trim grows the port lines until the earliest port
register lies within 52 ps of sign-off's mean, and this time it stopped at
49.5 ps ahead, where record 48's stopped at 44.3 ps. A port register so far
ahead counts in full in the skew over all flops. A tighter goal for the
port lines would cost hold at the pass-through inputs, whose worst is
+18.8 ps at SS here (sbw_in_data[229]). This target is missed in this build
and stays open.

Spare hold buffers on smp_first
-------------------------------

A probe session on this build's extracted route ran the ECO stage's
repairs without its incremental global route. After the clock balance it
removed, one at a time, each hold buffer whose output kept 46 ps or more of
hold slack (16 ps of margin and 30 ps for the buffer):

::

    PROBE hold* before 1019 setup 17.248 hold -12.824
    probe: 30 hold buffers removed
    PROBE hold* after removal 989 setup 17.570 hold -12.824
    u_smp_fifo.count_q[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1665.14 1621.46   43.68 (MET)
    PROBE hold* end 1668 setup 4.897 hold 10.040

smp_first's path to the FIFO's count gains 26.4 ps, and the stage ends with
25 hold buffers fewer. Its worst setup at the end, +4.9 ps in both the
probe and the build, is a path from scan_en to the SE pins of the output
registers, which the flow times in one SDC with scan_en free and sign-off
times in shift mode at 10 ns. Removing buffers inside the incremental
global route stopped with GRT-0703 in an earlier probe, so the route of
such edits is still open (review finding H9).

What failed or went unchecked
-----------------------------

- clk_core skew at SS misses 1.0's figure by 3.7 ps (section Clock skew).
- ``make signoff`` took 254 min, over the 4 h aim, with probe sessions
  beside it.
- The top is still detail-routed twice.
- 1.0's final database was not rebuilt, so its 5,639 hold buffers and its
  power split are counted but not classed. Record 40's rebuild of 1.0
  stopped before its detailed route for want of memory.
- The probe session on record 48's route ran the new ECO stage through its
  repairs and into its detailed route, and was stopped by the memory guard
  when this build's first detailed route began. Its slew after the route was
  never read; this build is the only one routed with the change.
