vd_top: dense power grid, slew repair and a full route in the ECO
=================================================================

Record 24 left the top with 16.7% of static drop on VDD and 8.5% on VSS, 463
M6.W.2 markers on the grid's via stacks, and 9 slew misses after the ECO
stage's route. This run rebuilds the top from its floorplan with a new grid
(commit 169e746) and a new ECO stage (commit 65a136d), and runs the whole
sign-off command on it. Its stages are records 25 to 28 in runs/runs.csv. The
static drop now passes, and every other check that passed in record 24 still
passes except clocks and slack. The new grid cost the clock trunk its route.

Changes
-------

- Grid (specification, section Power grid of the top). The core's M5 straps
  stop 0.8 um short of the tiles, no longer 1.08 um, so they reach the top
  rows of the middle channel and the corridor. M8 straps are 0.49 um wide
  with a VDD and VSS pair every 1.44 um, M9 straps 4.4 um every 10.8 um. A
  stack from M5 to M8 takes at most three rows of cuts, so its M6 and M7 pads
  are 0.21 um tall.
- Feed points. scripts/power_sources.tcl writes both configurations'
  power.sources from the floorplan (make power-sources): each bump pad feeds
  the M9 straps under it over the whole overlap, and the tile is fed at the
  crossings of the top's M8 straps with its M5 pins. make check-sources fails
  when a list no longer matches the floorplan. It was seen to fail with one
  point of the top's list changed. The tile's old list followed an older
  floorplan (tile 0 at y = 97.74 um, now 103.44 um).
- ECO stage. repair_design runs on the extracted parasitics before hold
  repair. Once any cell is new, moved or resized, every signal net loses its
  wires and is routed again without a cap on the router's passes. On record
  24's database the incremental route stopped with DRT-1231 at the D pin of
  u_passthru.west_data_q[146], which the ECO did not touch, and running
  pin_access before it raised the router's markers from 285 to over 1,700.

Grid trials
-----------

Each trial rebuilt the grid on a copy of record 24's final database and ran
sign-off's IR script on it, with feed points written for that grid by
scripts/power_sources.tcl. The routed cells and their power are those of
record 24, so the trials judge the grid alone. All have a strap halo of 0.8
um. Rows marked "no" break the technology LEF's spacing for wide metal (0.5
um beside M8 of 0.5 um or more, 1.0 um beside M9 of 1.0 um or more).

=====================  ============  ==========  =====  =======  =======
M8 width, spacing,     M9 width,     M5 to M8    LEF    VDD      VSS
pitch (um)             spacing (um)  cut rows
=====================  ============  ==========  =====  =======  =======
0.6, 0.6, 10.8         1.6, 0.8      all         no     3.96%    8.64%
0.6, 0.6, 3.6          4.0, 0.8      all         no     1.20%    2.70%
0.6, 0.6, 2.7          4.0, 0.8      all         no     1.03%    2.33%
0.6, 0.3, 1.8          4.0, 0.8      all         no     0.88%    1.87%
0.6, 0.5, 2.2          4.4, 1.0      all         yes    0.96%    1.97%
0.49, 0.41, 1.8        4.4, 1.0      all         yes    0.95%    1.96%
0.49, 0.31, 1.6        4.4, 1.0      all         yes    0.93%    1.87%
0.49, 0.23, 1.44       4.4, 1.0      all         yes    0.88%    1.75%
0.49, 0.13, 1.24       4.4, 1.0      all         yes    0.84%    1.73%
0.49, 0.23, 1.44       4.4, 1.0      3           yes    0.99%    1.84%
0.49, 0.23, 1.44       4.4, 1.0      2           yes    1.09%    1.93%
=====================  ============  ==========  =====  =======  =======

The drop follows the metal that M8 and M9 give the current, since the VSS
bump rows stand 15 to 50 um from the south band. With all cuts the M6 pads
take the M8 width less the enclosure (0.44 um at 0.49 um), and together with
the stacks of the other rail they block about 70% of the M6 tracks at a 1.44
um pitch. Three rows of cuts cost 0.09 point of VSS drop and leave about 60%
of the tracks free, so we built that row. pdngen stops with PDN-0179 on a
1.9 um M8 strap limited to four rows. Two M9 stripe commands of different
widths in one grid left a single VSS strap of the VDD width, so we did not
try wider straps for VSS alone.

Flow figures
------------

=====================================  ==================  ==================
Figure (flow, SS and FF loaded)        record 21 to 24     this run
=====================================  ==================  ==================
placement global route                 12 extra passes,    20 extra passes,
                                       0 overflow          0 overflow
cells after the tree stage             27,791              27,808
route stage global route               4 min 46 s, 17      34 min 34 s, 46
                                       extra passes        extra passes
global route wire length               543,080 um          621,165 um
setup WNS after global route repair    +5.1 ps             -82.1 ps, scan_en
                                                           to clk_ring flops
detailed route                         49 min, 7 passes    49 min, 8 passes,
                                                           0 markers
setup WNS, extracted, before the ECO   +33.2 ps            -50.3 ps
ECO repairs                            59 hold buffers     57 slew misses (33
                                                           buffers, 19
                                                           resized), 241 hold
                                                           buffers, 15 resized
                                                           for setup
ECO route                              DRT-1231, full      full route, 51
                                       route, 285 markers  min, 0 markers
=====================================  ==================  ==================

The route stage's worst paths run from scan_en, which the flow leaves free,
to the clk_ring flops' SE pins under the crossing bound of 1250 ps. No
sign-off mode times them.

Sign-off
--------

``signoff run -j 8 --record signoff/vd_top.toml`` on this build: SIGNOFF OPEN,
25 checks pass, clocks, slack, electrical and drc open. The same run with the
pending rows of record 24 said SIGNOFF FAIL, since ir passed under its row
and clocks and slack failed without one.

=================================  ==================  ==================
Figure                             record 24           this run (28)
=================================  ==================  ==================
setup, worst mode and corner       +47.5 ps            -225.6 ps (scan
                                                       ports, func SS)
hold, worst                        +4.2 ps             +2.4 ps
port skew                          44.0 ps             65.3 ps (limit 62.5)
clock skew, top registers          71.6 ps             173.3 ps
clock-pin slew at TT               30.7 ps             36.4 ps
mean clk_core arrival at SS        508.2 ps            815.0 ps
slew and capacitance misses        9 pins              45 and 5 pins
IR drop                            16.7% VDD, 8.5%     1.04% VDD, 1.78%
                                   VSS                 VSS
DRC in the sampled windows         463 M6.W.2          65 M9.W.5
power                              122.9 mW            123.9 mW
cells, cell area                   28,679, 3,706.5     29,456, 3,849.2 um2
wire                               478,610 um          529,899 um
=================================  ==================  ==================

::

    FAIL  ir           2 of 3 items passed, 354 s
            fail pending/*: nothing fails under the pending row vd_top:ir: remove the row
    fail rule/M9.W.5: 65 of 'Max. width of M9 : 2000nm' at (183.06, 86.27) in vd_top, ...
    fail port_skew/func/SS/clk_core: 0.065306 ns (at most 0.0625),
         u_best.pair_state_q[4]$_DFF_P_/CLK at 0.8803, mean 0.815; 32 of 675 port registers over
    fail slew/func/TT: 17 pins over; worst clock_trunk_east/A 0.553 ns (at most 0.32)

The tile's configuration took the new feed points too. Its whole sign-off run
on the unchanged tile passes (SIGNOFF PASS, 26 checks), with 0.16% of static
drop (0.19% before).

Clock trunk
-----------

The net from clock_trunk_centre to the east and west trunk buffers spans 168
um along the middle channel. It was routed over 458 um: 194 um on M3, 70 um
on M5, 45 um on M4 and 35 um on M2, and only 85 um on M6 and 28 um on M7. Its
far ends see 553 ps of slew, each leg adds 260 ps, and the mean clk_core
arrival rose from 508 to 815 ps at SS. The legs end in different places, so
tiles 2 to 5 lie 60 to 115 ps after tiles 0, 1, 6 and 7 at SS. The middle channel
is 4.32 um tall and carries the ld bus and the broadcast nets on M6; the new
via stacks take about 40% of its M6 tracks, and the trunk has no
non-default rule or reserved tracks. The global router already needed 46
extra passes here, against 17 in record 24.

The next change keeps the grid's metal and frees the trunk's path: the
middle channel's M8 straps without stacks, or the trunk routed first on M6
and M7 tracks of its own, with buffers every 40 um or so.

Own checks on the final layouts
-------------------------------

=================  ======  =======================================================
Check              Result  Figure
=================  ======  =======================================================
check-timing SS    pass    neighbor loops +73.5 ps setup at worst; stall to every
                           tile's 93 gate enables, 35 of 55 top gates and the 14
                           macros, +10.9 ps at worst
check-timing FF    fail    loops tile 1 to 2 -9.6 ps and tile 6 to 5 -18.9 ps hold
check-skew SS      fail    clk_core 181.8 ps over 15,177 flops (limit 100),
                           neighbor tiles 113.5 ps at worst (limit 50)
check-skew FF      fail    clk_core 149.6 ps, neighbor tiles over 50 ps
check-slvt         pass    tile 1.0%, top 0.0%
check-utilization  pass    tile 63.4%, top 53.5% flat (tool's figure 79.7%)
check-passthru     pass    264 bits through exactly 2 registers
check-xprop        pass    no control output unknown after reset
check-scan         pass    every chain of both final netlists shifts
check-sources      pass    both feed point lists match the floorplan
=================  ======  =======================================================

Not done
--------

- No SIGNOFF PASS for the top: electrical, slack, clocks and drc stay open in
  signoff/pending. The flat hold and skew checks fail for the same cause.
- M9.W.5 (2.0 um at most) is a rule of the deck that the technology LEF does
  not state. Straps of 2.0 um or less need more of them at a smaller pitch,
  which the trials did not cover.
- ``make signoff`` wall time is still not recorded end to end.
- The ECO stage was stopped once by mistake in its route and run again from
  the routed database; the repairs came out the same (303 cells), and its
  route ran beside the CI run.
- A second build with two rows of cuts (M6 pads of 0.13 um) was stopped in
  its detailed route to free the machine. Its global route took 11 min with
  27 extra passes and 596,257 um of wire.
