vd_tile: routing, ECO and first sign-off
========================================

The tile of record 6 is routed, finished and signed off as far as it goes.
The flow's new stages are:

- flow/lib/route.tcl: global route on M2 to M5, repair_design, setup repair,
  hold repair at SS and FF with 15 ps beyond the SDC's 10 ps, incremental
  global route after legalization, antenna repair, detailed route.
- flow/lib/extract.tcl and flow/lib/eco.tcl with flow/vd_tile/eco.tcl: the
  routed database is extracted in a session of its own, and cells on the
  paths that miss setup at SS move from LVT to SLVT. The flavours share one
  layout, so no wire changes.
- flow/lib/finish.tcl: decap and filler of both flavours in every free site,
  final database, DEF, netlist and extracted parasitics.
- GDS: KLayout merges the DEF with the kit's cell GDS. Its technology file is
  written beside the DEF, since its LEF paths count from the DEF's folder.
- flow/lib/abstract.tcl: LEF and one Liberty view per corner (SS, TT, FF),
  each in a session with one corner loaded, on the final parasitics and with
  the clock port's driving cell left out (``timing_views`` in the SDC).

Pins beside the supply straps
-----------------------------

The first detailed route stopped at 6 markers on M5 that no iteration
removed (3 shorts, 3 spacing). The M5 supply straps run to the south edge,
and place_pins had put 12 signal pins on the tracks right beside them (0 and
48 nm away), for example best_pm[4], dec[5] and scan_out[0]. The floorplan now
keeps 0.1 um clear on each side of every strap on that edge, and the route
that followed ended with no marker.

Patches lost to extraction
--------------------------

The first sign-off run failed routing (7,943 Min_Area markers on M2 alone and
2,976 corner spacing markers), drc (V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3) and
lvs (two M2 shapes missing from the GDS). The ECO stage had extracted
parasitics in the session that wrote its database, and extract_parasitics
drops the detailed router's patches. Extraction now runs in its own session
(flow/lib/extract.tcl), and the second run passed routing, drc and lvs.

Results
-------

===========================  ==============  ==============  ==============
Figure                       global route    extracted       after ECO
===========================  ==============  ==============  ==============
WNS (SS, flow's view)        -27.5 ps        -33.6 ps        -7.9 ps
TNS                          -112.3 ps       -1,465 ps       -7.9 ps
failing endpoints            .               many            1
worst hold (SS and FF)       +15.0 ps        .               +8.3 ps
hold buffers                 560             .               .
SLVT cells                   0               0               466 (2.1%)
===========================  ==============  ==============  ==============

================================  ==============================
Figure                            routed tile
================================  ==============================
overflow at global route          0 (M2 60%, M3 40%, M4 32%)
router markers                    0 after 16 iterations
wire length                       108,792 um (M2 32.8k, M3 40.2k,
                                  M4 32.4k, M5 3.4k)
cells, area (no fill or taps)     22,085, 2,801 um2
utilization (sign-off)            63.1%
die, core                         4,773 um2, 4,477 um2
flop latency, skew (sign-off)     143 ps, 21 ps
clock pin slew at TT              38.9 ps (limit 60)
power, IR drop                    5.67 mW, 0.24% (1.7 mV)
hold slack (sign-off)             +8.3 ps
setup slack (sign-off)            -5.4 ps, one endpoint
================================  ==============================

Sign-off's IR drop feeds the tile at the 150 crossings a rail of the top's
M8 straps (1.6 um wide, 10.8 um pitch) with the tile's M5 supply pins, since
the top reaches the tile only through those stacked vias. The heights are
those of tile 0 in the top's floorplan.

Sign-off
--------

The third run (with ``--record``, which wrote runs/signoff.csv) ends::

    SIGNOFF OPEN vd_tile (not signed off): 23 passed; open: rtl, slack,
    electrical; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

bench, coverage, mutants, gatesim, equiv, structure, crossings, placement,
grid, routing, drc, lvs, power, ir, clocks, sdc, constrained and exceptions
pass. The three open checks stand in signoff/pending.

What is left
------------

- slack: pm_hi_out[4] from u_acs.g_state[0].pm_q[4] misses the launch tile's
  140 ps by 5.4 ps at SS. Every cell of the path is SLVT already. The
  output buffer at the east edge takes 69 ps, for the wire across the tile
  from a register that also feeds the west edge::

      u_acs.g_state[0].pm_q[4]$_DFF_P_/QN (SDFHx4_SL)   51.0   216.3
      place1973/Y (BUFx12f_SL, 23.3 fF)                  20.8   237.2
      output328/Y (BUFx12f_SL)                           68.7   305.8   slack -7.9 (flow)

  A repeater on that wire needs a rerouting ECO, and a register per edge
  removes the cause.
- electrical: one net, net1403 (a BUFx10 with 68 loads), reaches 331 ps of
  slew at SS and 354 ps at FF on its far pins against Liberty's 320 ps.
  repair_design sized it on the global route's estimate. An SLVT driver did
  not help. A slew margin in the route stage's repair_design, or a buffer in
  a rerouting ECO, is the fix.
- rtl: the register-by-register comparison with the RTL reports 1,417 of
  1,451 next states and 231 outputs as different. Synthesis stores the
  complement in most flops (record 2), which that comparison does not
  follow. equiv (final netlist against the synthesized one) and gatesim pass.
