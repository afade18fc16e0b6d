vd_tile: clock gates that drive their registers
===============================================

The tile was rebuilt from synthesis with three changes since record 5: the
penalty input is registered in the tile, the clock gates are LVT
(ICGx1_ASAP7_75t_L), and the neighbor loop is split 140 ps launch and 830 ps
capture. The flow now also reads the functional SDC with scan_en free
(``flow_scan_free`` in flow/vd_tile/setup.tcl), so that repair_design buffers
its net, where the case analysis had left one net of 1,546 SE pins with a
shift-mode slew of 7.2 ns. Placement's repair_design now puts 50 buffers on
one net, and sign-off's shift mode finds no SE pin over the slew limit
(record 7). Sign-off still holds
scan_en at 0 in the functional mode. No RVT cell is left, so the tile's flow
reads LVT and SLVT only.

Clock structure
---------------

Every flop of the tile sits behind one of the RTL's 93 clock gates, 14 to 16
flops to a gate, so clk_core itself has 93 sinks. The stock tree treated each
gated net as a tree of its own: a buffer under an ICGx1, then the flops. The
gates then saw the edge about 100 ps before their flops, against the 60 ps
that the stall budget allows for.

flow/vd_tile/clock.tcl now shapes the tree from that structure:

- Each gate is moved to the middle of its registers before the tree is built,
  so the gated net is short.
- Each gate is sized to drive its registers directly, ICGx5 for most. The
  eight ACS gates clock the path metric registers, which repair sizes to
  SDFHx4 for the neighbor outputs (21 fF against 10 fF elsewhere). With an
  ICGx5 these registers came 22 ps after the mean arrival and the neighbor
  outputs missed by 25 ps. They get an ICGx8DC.
- Only clk_core gets a tree (``-clk_nets clk_core``): root BUFx12f, BUFx4 to
  BUFx8 branches, sink clusters of up to 24 gates within 30 um. No buffer
  stands between a gate and its flops.
- Clock wires are estimated on M5 (19 ohm/um) in the tree and in the repair
  after it, where the platform's setRC had put the average of 51 back.

Results
-------

Trial trees on one placed database, before repair (slow corner):

==================  ==============  ===============  ===============  ===============
Figure              stock tree      ICGx5, no        ICGx5 for all    ICGx8DC for ACS,
                                    buffer below     gates            ICGx5 others
==================  ==============  ===============  ===============  ===============
gate sizes          ICGx1           ICGx4            ICGx5            ICGx8DC, ICGx5
flop arrival        191 to 207      181 to 204       156 to 189       155 to 174
gate arrival        117 to 130      114 to 141       116 to 127       118 to 131
gate early by       76 ps           70 ps            43 ps            42 ps
path metric regs    .               .                160 to 189       155 to 173
WNS before repair   -28.1 ps        -26.5 ps         -38.3 ps         -20.2 ps
hold before repair  -33.2 ps        -25.9 ps         -49.8 ps         -29.7 ps
==================  ==============  ===============  ===============  ===============

The full clock tree stage (setup repair, hold repair with 10 ps of margin at SS
and FF, detailed placement):

===========================  ==============  ==============  ==============
Figure                       record 5        stock tree      gates sized
===========================  ==============  ==============  ==============
placed WNS / TNS             -3.8 / -39 ps   -0.3 / -0.3     -0.3 / -0.3
WNS after the tree           -17.3 ps        -1.4 ps         -5.7 ps
TNS after the tree           -463.5 ps       -3.6 ps         -15.1 ps
flop latency (SS)            223 ps          204 ps          about 165 ps
gate early by                about 100 ps    about 100 ps    about 42 ps
hold buffers                 406             348             253
cells                        22,484          21,952          21,499
cell area                    2,877 um2       2,836 um2       2,753 um2
===========================  ==============  ==============  ==============

The worst paths after the sized tree are four neighbor outputs of
u_acs.g_state[0], 1 to 6 ps short::

    clkbuf_3_1__f_clk_core/Y (BUFx12f)             39.7   120.7
    u_acs.g_state[0].u_gate.u_icg/GCLK (ICGx8DC)    42.7   163.4
    u_acs.g_state[0].pm_q[4]$_DFF_P_/QN (SDFHx4)    64.3   234.1
    place2011/Y, place2010/Y, output424/Y           82.0   316.1   slack -5.7

With the south pins moved off the supply straps (record 7) the same stage gave
-9.6 ps and -62.6 ps of TNS, +9.8 ps of hold, 21,462 cells and 2,749 um2.

The sized tree gives up 4 ps of setup against the stock one here, which
the ECO after routing takes up (record 7), and gains 40 ps on the stall path,
95 fewer hold buffers and 80 um2 of area. The worst clock pin slew at SS is
63 ps, at an ICGx8DC's clock pin. The limit of 60 ps holds at the typical
corner, which sign-off measures.
