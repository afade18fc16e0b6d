Release 1.1 build
=================

Records 43 (tile) and 44 (top). A fresh clone of 62caf8d, with build/ an
empty link to a cache folder and THREADS = 8, ran ``make signoff`` from 07:15.
It built both levels to GDS in 245 min, but its first sign-off step stopped at
once: signoff refuses ``--release`` together with ``--record``, since a
release run compares its figures with the record.

::

    signoff run -j 8 signoff/vd_tile.toml --release --record --out build/signoff/vd_tile
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    signoff: wall time 245 min, FAIL

aedee8d makes each level's record run first and its release run second, in
a folder of its own. We pulled the clone to aedee8d while the top's route ran
and ran by make, in the same build folder, the steps that the fixed target
runs after the layout: the tile's record and release runs beside the top's
layout, then the top's record run, its release run beside the own checks, and
``make views``. No layout stage ran twice, since the stages' stamps take no
input from the Makefile. Release 1.1 therefore still has no uninterrupted
``make signoff``.

The tile says SIGNOFF PASS in both runs. The top says SIGNOFF FAIL on one
check, clocks: the pass-through's first-stage registers arrive up to 71.6 ps
before the mean clk_core arrival at SS, against the window of 62.5 ps (section
Port skew). Every other check of the top passes, and its setup is +79.3 ps at
SS (1.0: +8.8 ps). Its worst hold is +4.6 ps at SS, below 1.0's +8.0 ps, on
the same registers. So 1.1 is not signed off, and 1.0 stays the release.

Stage wall times
----------------

==========================================  ========  ========
Step                                        start     minutes
==========================================  ========  ========
tile synthesis, floorplan, placement        07:15     5
tile tree                                   07:20     1
tile route                                  07:21     29
tile extraction, ECO, final, GDS            07:50     2
tile views, three corners                   07:52     5
top synthesis and floorplan                 07:57     2
top placement                               07:59     10
top tree                                    08:08     3
top route: global route and repair          08:12     16
top route: detailed route                   08:28     80
top extraction                              09:51     0.3
top ECO: repair                             09:51     1
top ECO: detailed route                     09:53     84
top final, picture, GDS                     11:17     3
tile sign-off, record run                   08:30     14
tile sign-off, release run                  08:44     16
top sign-off, record run                    11:20     24
top sign-off, release run                   11:45     24
own checks, beside the release run          11:45     23
views, written and read back                12:08     5
==========================================  ========  ========

The two detailed routes of the top take 164 of the 245 minutes to both GDS.
The steps after the top's GDS took 53 min (11:20 to 12:13), and the tile's
sign-off runs (30 min) went beside the top's layout. ``make signoff`` on
aedee8d would therefore take about 300 min, above the 4 h aim; the ECO's
second detailed route (84 min) is what holds it there.

The tile came out as in 1.0: its DEF and netlist are byte-identical to those
of 1.0's commit built on this machine.

The final top's picture, cells and M1 to M5 wires, is
runs/vd_top_13_layout.png.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS vd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL vd_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_sector_cycles=34278 bench_latency_cycles=527 synth_cells=20806 die_area_um2=63782 core_area_um2=61458
      cell_area_um2=3461.5 wire_length_um=4.8307e+05 power_mw=121.92 period_ns=1.25 setup_slack_ns=0.079274
      hold_slack_ns=0.004582 timed_endpoints=21959 exceptions=17 excepted_endpoints=1060 max_delays_ns=11.25

The second line of each level is its ``--release`` run. The tile's figures
equal 1.0's record. Own checks on record 44:

=====================  ========  ===============================================
Check                  verdict   figures
=====================  ========  ===============================================
check-vd_tile          pass      pin orders, 59.9% sized, 60.6% placed
check-vd_top           pass      pin orders, 51.8% sized, 52.1% placed
check-timing           pass      loops +154.1 ps setup at SS, +79.3 ps hold at
                                 FF; stall +259.9 ps and +121.3 ps
check-skew             FAIL      159.8 ps at SS, 129.2 ps at FF (limit 100);
                                 neighbor tiles within 50 ps
check-slvt             pass      tile 0.2%, top 0.0%
check-utilization      pass      tile 63.1%, top 52.7% flat
check-passthru         pass      264 bits through exactly 2 registers
check-xprop            pass      no output unknown after reset
check-scan             pass      4 tile chains, 38 chains at the top
check-sources          pass      power.sources match the floorplan
views                  pass      written in 237 s, read back with 0 findings
=====================  ========  ===============================================

Stages after the tree
---------------------

::

    route: [INFO RSZ-0038] Inserted 440 buffers in 314 nets.
    route: [INFO RSZ-0046] Found 61 endpoints with hold violations.
    route: [INFO RSZ-0032] Inserted 53 hold buffers.
    route: [INFO DRT-0199]   Number of violations = 0.
    eco:   [INFO RSZ-0034] Found 105 slew violations.
    eco:   [INFO RSZ-0038] Inserted 45 buffers in 74 nets.
    eco:   worst slack min -9.2
    eco:   [INFO RSZ-0032] Inserted 173 hold buffers.
    eco:   worst slack min 10.0
    eco:   worst slack max 6.1
    eco: 507 nets edited
    eco:   [INFO DRT-0199]   Number of violations = 0.

The ECO's route took 84 min in nine passes. After the fourth it had 9
violations, then 8, 8 and 3, and none after the ninth. Hold drift between stages, for the endpoints under 20 ps
(``scripts/hold_drift.py``):

=================================  ======  ======  ======  =======  ======
From, to                           least   1%      5%      median   most
=================================  ======  ======  ======  =======  ======
tree stage, global route           -13.8   -5.6    -1.4    +0.5     +36.6
global route, extracted            -15.3   -6.7    -3.3    -0.5     +29.0
extracted before the ECO, final    -4.2    -3.1    -0.8    0.0      +37.5
=================================  ======  ======  ======  =======  ======

The flow's own final timing has no hold endpoint under +8.9 ps at either
corner, but sign-off reads +4.6 ps at SS on the pass-through inputs (section
Port skew).

Figures against 1.0
-------------------

Sign-off figures from the record runs, hold buffers from ``make
hold-buffers``, skew from ``make check-skew``.

======================================  ==================  ==================
Figure                                  1.0 (record 39)     1.1 (record 44)
======================================  ==================  ==================
top sign-off                            SIGNOFF PASS        SIGNOFF FAIL
                                                            (clocks)
hold* instances, tree stage             4,510 (record 40)   681
hold* instances, final database         5,639               907
top cells (no decaps)                   29,635              24,805
top standard-cell area                  3,827.2 um2         3,461.5 um2
workload power at TT, with the tiles    122.8 mW            121.9 mW
top clock, sequential, combinational    not recorded        3.26, 2.34,
power                                                       4.62 mW
top setup, worst                        +8.8 ps (SS)        +79.3 ps (SS)
top hold, worst                         +8.0 ps (FF)        +4.6 ps (SS),
                                                            +7.2 ps (FF)
port skew, clk_core SS                  26.4 ps             71.6 ps (limit
                                                            62.5)
clk_core skew at the flops, SS          85.7 ps             159.8 ps (limit
                                                            100)
clock-pin slew at TT                    41.2 ps             32.9 ps
data slew at SS                         319.4 ps            291.1 ps at
                                                            ld_data[43]/D
top IR drop, worst rail                 1.88% (VSS)         1.87%
wire length                             492,822 um          483,071 um
detailed routes of the top              3                   2
cells swapped after the last route      swap stage          none
======================================  ==================  ==================

The 1.0 figures of hold buffers on the final database (5,639) come from 1.0's
final database as counted when 1.0 was built; that database was not rebuilt
here and was not classed by ``make hold-buffers``. The split of 1.0's power
by group was not recorded, so only the 1.1 split is given; sign-off gives it
as clock_power_mw, sequential_power_mw and combinational_power_mw.

Hold buffers by class
---------------------

==========================================  =========  =========
Class                                       tree       final
==========================================  =========  =========
scan hop, one clock branch                  87         106
scan hop, across clock branches             139        156
top into tile port                          0          3
tile port into top                          2          6
input sbw_in_* (pass-through) to top        0          17
input smp_* (sample link) to top            149        149
other input to top                          52         57
into SRAM pin                               57         175
register to register (D)                    195        238
hold* instances                             681        907
==========================================  =========  =========

Every buffer was classed at both stages. The SRAM class grew most after the
tree (57 to 175). We did not break it down by macro.

Port skew
---------

::

    FAIL  clocks       13 of 16 items passed, 282 s
    fail port_skew/func/SS/clk_core: 0.071593 ns (at most 0.0625), u_passthru.west_data_q[202]$_DFF_P_/CLK at 0.4253, mean 0.4969; 132 of 675 port registers over
    fail port_skew/func/TT/clk_core: 0.066334 ns (at most 0.0625), ...; 128 of 675 port registers over
    fail port_skew/func/FF/clk_core: 0.064864 ns (at most 0.0625), ...; 73 of 675 port registers over

The clock stage sets the pass-through's two port branches 55 ps ahead of the
middle of the other branches, on its own estimate of the tree at SS. Sign-off
measures each port register against the mean clk_core arrival (496.9 ps at
SS), and the routed port branches came 71.6 ps ahead of it. The 7.5 ps that
55 ps left inside the window did not cover the difference between the clock
stage's reference and sign-off's mean, nor the drift of twelve-stage delay
lines and the rest of the tree from placement to routed wires.

The same registers hold the top's worst hold slack, +4.6 ps at SS:

::

    Startpoint: sbw_in_data[173] (input port clocked by clk_core)
    Endpoint: u_passthru.west_data_q[173]$_DFF_P_
                                  0.4584 ^ u_table.g_point[3].value_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4865   data arrival time
                        0.0012    0.4698 ^ u_passthru.west_data_q[173]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4819   data required time
                                  0.0046   slack (MET)

Here the input counts from sign-off's reference pin, u_table.g_point[3].value_q[4],
with the early derate, and the register captures with the late one. The flow's
final session, which loads SS and FF together, reads +9.5 ps at the same pin
and +8.9 ps at worst over all endpoints. The 4.9 ps lie in the reference pin.
at_mean_arrival picks the register nearest the mean at every loaded corner
at once, so with SS and FF loaded the flow takes sbw_out_data[0] (early
arrival 463.3 ps at SS), while sign-off, one corner a run, takes
u_table.g_point[3].value_q[4] (458.4 ps). The two
misses pull against each other: a later port branch fits the window and costs
hold at these inputs. The next build needs the clock stage to aim the port
branches at sign-off's own mean (the signoff SDC helper mean_clock_arrival
gives it) with room for the drift measured here, and hold repair on the
inputs against the reference pin that sign-off picks at each corner.

Clock skew at the flops
-----------------------

``make check-skew`` fails at both corners:

::

    FAIL  skew_clk_core_SS  159.8 ps over 15177 flops, at most 100 (earliest 454.4 ps at u_passthru.west_data_q[202]$_DFF_P_/CLK, latest 614.2 ps at tile_smp_valid$_SDFF_PP0_/CLK)
    FAIL  skew_clk_core_FF  129.2 ps over 15177 flops, at most 100 (earliest 263.7 ps at u_passthru.west_data_q[202]$_DFF_P_/CLK, latest 392.9 ps at tile_smp_valid$_SDFF_PP0_/CLK)

The earliest flop is a port register (section Port skew). The latest hangs on
the broadcast unit's control gate, whose branch came 59 ps later than the
clock stage set it. The whole change is in one net, from the tap
clock_tap_u_bcast_u_gate_control_u_icg at (66.3, 99.6) um to the first stage
of its delay line at (93.3, 99.6) um, 27 um apart in the middle channel:

===============================================  ==========  ==========
clock_delay_u_bcast_u_gate_control_u_icg_1/Y     tree stage  final
===============================================  ==========  ==========
stage delay with its input wire, SS              24.9 ps     79.0 ps
tile_smp_valid$_SDFF_PP0_/CLK, SS (hold path)    555.1 ps    614.2 ps
===============================================  ==========  ==========

The route stage's extraction already gives that net 33.5 fF and 2,194 ohms,
several times those of a straight 27 um wire, and the ECO's route gave it
the same (33.1 fF, 2,193 ohms). We did not draw the net's shape. The clock
stage sets the delay lines on placement estimates, so a long route of a tap
net in the crowded middle channel goes unseen. 1.0 met the
target (85.7 ps, record 39); we have not compared its tap nets. The fix
belongs to the clock stage and the route: the delay lines set on the routed
or global-routed tap nets, or those nets routed first.

The smp_first path
------------------

1.0's worst setup path ran from smp_first to the FIFO's ready register
(+8.8 ps). In record 44 sign-off's worst setup at SS is +79.3 ps, from
g_tile[4] to the output scan_out[18], and the next two start at smp_first:

::

    0.0793 Startpoint: g_tile[4].u_tile        Endpoint: scan_out[18] (output port clocked by clk_core)
    0.0828 Startpoint: smp_first (input port)  Endpoint: u_smp_fifo.count_q[7]$_SDFF_PP0_
    0.0838 Startpoint: smp_first (input port)  Endpoint: u_smp_fifo.count_q[8]$_SDFF_PP0_

The ready register has +112.7 ps in the flow's final timing. The smp_first
input still carries five hold buffers ahead of every branch, three before its
input buffer and two after it (hold6651, hold6648, hold6652, input325,
hold6653, hold6649), about 120 ps at SS. They serve the hold of the marker
registers, u_smp_fifo.marker_first_q[*], which take smp_first almost
directly; sign-off's worst hold at FF (+7.2 ps) ends at marker_first_q[1].
On record 42's routed database before its ECO the path to ready_q had +11.7
ps and eight hold buffers. The paths from smp_first now have 80 ps or more
to spare, so we made no constraint or flow change for them; the buffers on the shared input net stay a
cost that the next hold repair could place on the marker branch alone.

Incremental ECO route, second probe
-----------------------------------

On record 42 the ECO's route in a new session routed every net that has a
guide again. A second probe on record 42's routed database ran the ECO's
repairs as the flow then did (44 slew buffers, 210 hold buffers, 588 nets
edited), destroyed the wires of the 588 edited nets and took the guides off
the other 27,112 nets, which kept their wires. At six threads:

===============================  =================  ========================
Pass                             record 42 ECO      probe, guides on the
                                 (every guide)      edited nets only
===============================  =================  ========================
track assignment, wires          126,136 + 98,136   2,692 + 2,060
0th iteration                    21 min, 4,531      27 min, 5,303
1st iteration                    522                24 min, 589
2nd iteration                    DRT-1231           DRT-1231 at 70%
===============================  =================  ========================

::

    [INFO DRT-0199]   Number of violations = 5303.
    [INFO DRT-0267] cpu time = 02:35:45, elapsed time = 00:26:58, memory = 19946.44 (MB), peak = 21266.30 (MB)
    [INFO DRT-0199]   Number of violations = 589.
    [INFO DRT-0267] cpu time = 02:19:44, elapsed time = 00:24:18, memory = 20170.43 (MB), peak = 21766.86 (MB)
    [ERROR DRT-1231] Pin u_out.g_entry\[10\].stored\[0\]$_DFF_P_/SI does not have access point

Kept wires save track assignment only. Each pass still walks the whole die
and repairs the kept wires where new ones cross them, so it takes as long as
a pass of a full route. Both variants stop in the third pass at the same SI
pin of a flop that no edit touched, and a route that starts with no signal
wires (1.0's closure stage, record 6's ECO, record 44's ECO) did not stop
there in any of those runs. We take the stop to be the router's, with the
wires present when it looks for access points; this is not proven. The ECO stage therefore sends
every signal net back to the router on its guides once any cell changed
(62caf8d). It routed clean in record 44.

What failed or went unchecked
-----------------------------

- ``make signoff`` on 62caf8d ended in FAIL at its first sign-off step (wrong
  arguments). The sign-off steps ran by make on aedee8d in the same build
  folder, the tile's beside the top's route. No uninterrupted run of the
  fixed target exists.
- The top fails sign-off on port skew, and its hold margin (+4.6 ps) is under
  1.0's. runs/signoff.csv keeps 1.0's figures, the last signed-off ones; record
  44's record run wrote its figures only into the build clone.
- The top's release run gives SIGNOFF FAIL on clocks alone (29 passed, its
  record check 17 of 17 against the record run's figures in the clone).
- ``make check-skew`` fails (section Clock skew at the flops). Every other
  own check passes, and ``make views`` reads back with 0 findings.
- 1.0's final database was not rebuilt, so the 5,639 figure is not classed by
  the script.
- The top is still routed twice. The route stage's margins were not raised to
  leave the ECO nothing to do.
- The probe above ran on record 42's database, whose clock stage predates the
  committed one.
