vd_tile: first placement
========================

The first complete pass of the tile flow: synthesis, floorplan and placement at
800 MHz, slow corner (SS, 0.63 V, 100 C), 5% derates, 35 ps setup uncertainty,
ideal clocks, LVT only (the RTL's clock gates are RVT).

Setup
-----

- Synthesis: read_slang, flat, no adder extraction, no generic ABC pass, ABC
  speed script at 1,250 ps, DFFHQx4 barred so that every flop maps to DFFHQN.
- Floorplan: core sized to 60% of the synthesized cell area at the plan's aspect
  (57 over 73), neighbor pins on M4 at the south ends of the west and east edges,
  the rest on M5 along the south edge, M1 and M2 rails with M5 straps as supply
  pins.
- Placement: port buffers, timing-driven and routability-driven global placement
  at a density of 0.68, repair_design, then detailed placement. A trial global
  route gives the congestion.

Results
-------

===========================  ==========================  ==========================
Figure                       repair_design only          with repair_timing
===========================  ==========================  ==========================
synthesized cells, area      20,170, 2,444 um2           same
core                         72.25 x 56.43 um            same
placed cells, area           20,061, 2,444 um2           20,116, 2,467 um2
utilization                  60%                         61% (report_design_area)
WNS / TNS                    -43.7 / -5,573 ps           -31.0 / -2,793 ps
worst hold (ideal clocks)    .                           +3.4 ps
global route overflow        .                           0 (M2 56%, M3 37%)
===========================  ==========================  ==========================

The second column already has the port budgets rounded to 10 ps (pm_*_in 300,
pm_*_out 1,090, stall and rst_n 680 ps), which cost 2.5 ps against the first.

Worst paths
-----------

Every failing endpoint is a neighbor output, pm_lo_out or pm_hi_out, against the
launch tile's 120 ps (126 ps derated, 125 ps left after the uncertainty)::

    u_acs.g_state[7].pm_q[8]$_DFF_P_/QN (DFFHQNx1)   56.8   56.8
    _22848_/Y (INVx1)                                 22.6   79.4
    place1508/Y (BUFx6f, fanout 4, 15.7 fF)           33.3  112.7
    output462/Y (BUFx6f)                              42.8  155.5
    pm_lo_out[92] (out)                                      156.0   slack -31.0

Two causes show. ASAP7's flops have only QN, so every register output passes an
inverter before its loads. And each path metric register drives pins on both the
west and the east edge, so whichever edge it sits nearer, one output crosses half
the tile (about 37 um) before its port buffer.

The capture side of the loop meets its 850 ps: pm_hi_in[50] to
u_acs.g_state[2].pm_q[9] has 20 cells after the port buffer and +51 ps of slack.
Register to register paths inside the tile have +200 ps, and stall to the clock
gates' enables +134 ps.

Next
----

- Move the flop's inverter to the data side in synthesis (record 2).
- The output half of the loop needs the path metric registers duplicated per edge,
  one copy beside the west pins and one beside the east pins. That is a change of
  the RTL and of the architecture's rule that both outputs come from the same
  registers, so it is raised, not made here.
