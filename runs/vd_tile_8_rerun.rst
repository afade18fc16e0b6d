vd_tile: flops that keep the RTL's value, centred path metric registers
=======================================================================

The tile was rebuilt from synthesis to sign-off with three changes against the
three open checks of record 7. The rtl, slack and electrical checks now pass.
The run has a new fault of its own, described under "Taps", and its die is
larger than the frozen outline's.

Flop polarity
-------------

Record 2 mapped every flop through a techmap that stored the complement of its
data, to save the inverter after the QN-only flops. Sign-off's register-by-register
comparison with the RTL does not follow that, and 1,417 of 1,451 next states and
231 outputs differed. We dropped the techmap (flow/synth/store_inverted.v is
removed). dfflibmap now maps each flop to DFFHQNx1 with D equal to the RTL's next
value and an inverter after QN, which ABC merges into the logic behind it where
it can. The flops keep the RTL's names (``u_acs.g_state[0].pm_q[4]$_DFF_P_``, D
from ``pm_next[4]``). The scan swap keeps QN, so the chains are unchanged.

The inverters cost 1,330 cells and 123 um2 at synthesis. The floorplan sizes
the core at 60% of the cell area, so the die grew from 77.868 x 61.290 um to
79.596 x 62.640 um.

Neighbor outputs
----------------

Each path metric register drives pm_lo_out on the west edge and pm_hi_out on the
east edge. In record 7 the placer spread the 96 registers from x = 3.7 to 74 um,
so some had 70 um of wire to the far edge. Two changes give the launch side
room:

- flow/vd_tile/floorplan.tcl places the 96 registers at mid-width, each in the
  row of its output pins' height, and locks them while global placement
  arranges the ACS logic around them. After legalization they stand at
  x = 38.1 to 40.7 um, about 38 um from either edge.
- The route stage repairs setup with 20 ps to spare (``route_setup_margin``
  in flow/vd_tile/setup.tcl). After the tree, 185 of the 230 endpoints within
  20 ps were neighbor outputs, so the margin acts mainly on them. It resized
  839 cells and added 73 buffers.

The worst neighbor output after the ECO shows the structure::

    u_acs.g_state[1].u_gate.u_icg/GCLK (ICGx8DC)       55.6   166.1
    u_acs.g_state[1].pm_q[0]$_DFF_P_/QN (SDFHx4)       60.5   228.8
    _29779_/Y (INVx4)                                  18.0   246.8
    rebuffer2401/Y (BUFx12f, 12.0 fF)                  23.2   270.0
    output385/Y (BUFx12f)                              33.3   303.3   slack +2.5 (flow)

Slew margin
-----------

The route stage's repair_design now works to 80% of the slew and capacitance
limits (``-slew_margin 20 -cap_margin 20``). In record 7, net1403 (68 loads)
was sized on the global route's estimate and read 11% over the 320 ps limit
after extraction. The ECO stage now writes the remaining slew, capacitance and
fanout violators after extraction to reports/5_eco.electrical.rpt, which is
empty for this run.

Results
-------

===========================  ==============  ==============
Figure                       record 7        this run
===========================  ==============  ==============
synthesized cells            21,266          22,596
cell area at floorplan       2,683 um2       2,807 um2
die                          77.868 x        79.596 x
                             61.290 um       62.640 um
WNS / TNS at placement       -0.6 / -0.7     -1.4 / -2.9
WNS / TNS after the tree     -9.6 / -62.6    -1.2 / -3.3
WNS / TNS at global route    -27.5 / -112.3  -11.4 / -79.6
hold buffers (tree, route)   189, 560        341, 525
WNS / TNS extracted          -33.6 / -1,465  -18.8 / -258.9
cells to SLVT in the ECO     466             232
WNS / TNS after the ECO      -7.9 / -7.9     +2.5 / 0
worst hold (flow)            +8.3 ps         +10.4 ps
cells, area (no fill)        22,085, 2,801   23,464, 2,970
router markers               0               0 (8 iterations)
overflow at global route     0               0 (M2 61%, M3 43%)
===========================  ==============  ==============

The global route's estimate still reads the neighbor outputs about 7 ps faster
than extraction. The setup margin is lost mostly to the 525 hold buffers and the
legalization after them (+14.3 ps after setup repair, -11.4 ps after
legalization).

Sign-off
--------

The first whole run ended SIGNOFF FAIL. rtl, slack and electrical failed only
on their rows in signoff/pending, under which nothing failed any more, record on
the moved figures, and placement on the taps (below). With the three rows
removed and one for the taps written, a second whole run with ``--record``
renewed runs/signoff.csv and ends::

    SIGNOFF OPEN vd_tile (not signed off): 25 passed; open: placement; not
    applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================================  ====================  ====================
Figure (sign-off)                  record 7              this run
=================================  ====================  ====================
rtl: registers, outputs proved     34 of 1,451, 1 of 232 1,459 of 1,459,
                                                         232 of 232
setup slack (func, SS)             -5.4 ps               +4.4 ps
worst neighbor output              pm_hi_out[4], -5.4    pm_lo_out[12], +4.4
worst input to a path metric reg   .                     pm_hi_in[36], +16.2
hold slack (FF)                    +8.3 ps               +10.4 ps
worst slew (SS, limit 320 ps)      331 ps (FF 354)       304 ps (output479/A)
placed cells, cell area            22,085, 2,801 um2     23,464, 2,970 um2
utilization (sign-off)             63.1%                 63.9%
flop latency, skew                 143 ps, 21 ps         148 ps, 27 ps
clock pin slew at TT               38.9 ps               41.4 ps
wire length                        108,792 um            117,509 um
power, IR drop                     5.67 mW, 0.24%        6.04 mW, 0.16%
=================================  ====================  ====================

equiv, gatesim, bench, coverage, mutants, crossings, routing, drc, lvs, grid,
power, ir, clocks, sdc, constrained and exceptions pass. The worst slew keeps
only 16 ps of the limit after extraction, although repair aimed at 256 ps on
the global route's estimate.

Taps
----

The floorplan locks the path metric registers, and placement released every
locked cell after global placement. tapcell also leaves its cells locked, so the
taps were released with the registers, and the detailed placer moved them. 336
cells ended over 30 um from a tap, the worst output294 at 52.4 um. flow/lib/place.tcl
now frees only the cells that ``path_metric_registers`` names.

We reran the floorplan and placement with that change only. The early sign-off
run on the placed database (``--early build/vd_tile/3_place.odb``) passes
placement, with all 22,501 cells judged for taps, and placement reads -1.2 ps of
WNS and -3.0 ps of TNS with ideal clocks. The clock tree, routing, ECO and
sign-off have not been run on it. build/vd_tile therefore holds this placement
ahead of the older routed stages, and ``make tile`` continues from the tree.

What is left
------------

- The tile must be rebuilt from placement with the corrected release before its
  layout can pass. The fix only keeps the taps in place, so we expect the rtl,
  slack and electrical results above to hold, but the rebuild must show it.
- The die no longer matches the frozen outline of the specification (tile die
  77.868 x 61.290 um, section Floorplan). Keeping that die puts the cells at
  62.7% of the core at synthesis, against the 60% that the floorplan check holds
  within one point. One of the two must give way before the next rebuild.
- The top was not rebuilt. Its floorplan takes the tile's size from the views,
  which this run has renewed.
