vd_top: closure stage on the routed ECO
=======================================

Record 30 left two sign-off checks of the top open. The clock pin of
tile_rst_n$_DFF_P_ saw 145 ps of slew at TT, and one SRAM write data input
missed hold at FF by 0.23 ps. This build adds a stage after the ECO,
flow/vd_top/closure.tcl, which works on the ECO stage's routed database and its
extracted wires. Record 31 is that stage on record 30's ECO database, with the
fill, GDS and sign-off that follow it.

Causes
------

- Clock pin. The tree builder put tile_rst_n$_DFF_P_ on a leaf of bin 0_1
  (clknet_3_7__leaf_clock_bin_0_1_output) whose other 18 registers stand 30 um
  west of it in the west access channel. The register is the only ungated flop
  at the west end of the middle channel, and no other register leaf lies
  within 36 um of it. The router took that leaf 168 um round the middle
  channel, so the register's clock arrived at 651.3 ps at SS, 45 ps after any
  other top register, and set the flat skew.
- Hold. The ECO stage repairs hold on the route stage's extraction and then
  routes every net again. On the new wires the repaired input moved by 5.2 ps,
  from +5.0 ps to -0.23 ps.
- Flow report. The final stage read the extracted parasitics once for both
  corners and reported -5.0 ps on that input, where sign-off reads -0.23 ps.
  Read once a corner, as in the ECO and closure stages, the flow gives
  -0.23 ps, the same as sign-off.

Changes
-------

- Closure stage (flow/vd_top/closure.tcl, make target
  build/vd_top/5_closure.odb, between the ECO and the final stage). It reads
  the ECO database with its extraction, once a corner.
- Clock branch. tile_rst_n$_DFF_P_ leaves its bin's leaf and gets a branch
  of its own, as the bins have: a BUFx6f tap on the nearest trunk leaf
  (clock_trunk_leaf_0) and a line of BUFx2 beside the register. The line has
  as many stages as bring the register's SS arrival to the middle of the other
  top registers' window (516.9 to 606.8 ps, target 561.9 ps). Three passes
  gave 12 stages and 568.8 ps, before routing.
- Hold repair with 10 ps of margin on the ECO's wires. 270 endpoints were
  under it, and the database gained 279 hold buffers (RSZ-0032 reports 101).
  Then every signal net is routed again on its guides.
- flow/lib/finish.tcl reads the final parasitics once a corner. This changes
  only the final stage's reports; the tile's final database, netlist and views
  came out byte for byte the same.

Incremental route trial
-----------------------

The stage was first written to route only the nets that the edits touched.
On record 30's ECO database, 20 routed nets lost their wires besides the new
ones, and the router's first pass took 14 min and left 438 markers. The third
pass stopped with DRT-1231 at the SI pin of u_table.g_point[3].value_q[55],
a flop that no edit touched, 3.5 um from the nearest new cell. With that
flop's nets unrouted as well, a second try ran all 64 passes and ended with
309 markers. All but one of them touch a clock net, 198 against a rail, and 9
lie at the new delay line. We did not trace why the router left them. The
stage therefore routes every signal net again, which ended with no markers.

===============================  ======================  ======================
Figure                           incremental (2 tries)   full route
===============================  ======================  ======================
markers at the end               309                     0
detailed route time              about 70 min            55 min 28 s
passes                           3, then 64              10
===============================  ======================  ======================

Flow figures
------------

=========================================  ===============  ===============
Figure (flow)                              record 30        record 31
=========================================  ===============  ===============
hold after the last repair                 +5.0 ps (ECO)    +10.0 ps
                                                            (closure)
hold on the final wires, FF                -0.23 ps         +3.3 ps
tile_rst_n$_DFF_P_ clock arrival, SS       651.3 ps         568.8 ps before
                                                            routing
routed wire                                502,136 um       502,719 um
cells (top, without fill)                  28,943           29,235
cell area                                  3,783.9 um2      3,805.3 um2
stage time                                 ECO 55 min       closure 58 min
=========================================  ===============  ===============

The final stage's worst setup figure (-40.8 ps, record 30 -56.3 ps) is the
flow's own budget from scan_en to the SE pins. The flow's SDC leaves scan_en
free so that its net gets buffers; no sign-off mode times it.

Sign-off of record 31
---------------------

``signoff run -j 8 --record signoff/vd_top.toml`` with signoff/pending
emptied passed every check of the top but one. levels failed because the
tile's GDS had been written again by the tile's final stage (same content,
new date), and no run of the tile's own had judged that file. The tile's
whole run followed, and then the top's again.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS vd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run on its rewritten GDS said SIGNOFF PASS vd_tile with 26 checks
passing and the same figures as record 16 (setup +2.5 ps, hold +10.3 ps,
6.04 mW). Without it, the top's first run also read the tiles' power as zero
(75.2 mW) and VSS drop as 1.88%.

=================================  ==================  ==================
Figure                             record 30           record 31
=================================  ==================  ==================
setup, worst mode and corner       +56.7 ps            +51.1 ps
hold, worst                        -0.23 ps (FF)       +3.25 ps (FF)
port skew, clk_core SS             59.4 ps             58.2 ps (limit 62.5)
mean clk_core arrival at SS        504.9 ps            505.7 ps
clock-pin slew at TT, worst        145.0 ps            50.9 ps
                                   (tile_rst_n)        (tile_ld_addr[0])
IR drop, VDD and VSS               1.00%, 1.94%        1.00%, 1.93%
DRC in the sampled windows         0                   0
power                              123.5 mW            123.5 mW
cells, cell area                   28,943, 3,783.9     29,235, 3,805.3
                                   um2                 um2
wire                               502,140 um          502,720 um
=================================  ==================  ==================

Worst paths of record 31 by mode and corner (sign-off, ps):

=======  ======  =======  =====================================================
Mode     Corner  Slack    Path
=======  ======  =======  =====================================================
func     SS      +51.1    setup, smp_first to u_smp_fifo.ready_q
func     SS      +21.9    hold, u_table.operand_low_q[20] to
                          u_table.product_base_q[20]
func     TT      +210.6   setup, scan_in[20] to g_tile[5] scan_in[0]
func     TT      +11.7    hold, u_table.operand_low_q[39] to
                          u_table.g_point[4].value_q[48]/SI
func     FF      +264.9   setup, scan_in[20] to g_tile[5] scan_in[0]
func     FF      +3.3     hold, u_table.g_lane[6].difference[6] to
                          u_sector_ctrl.changed_q/SI
shift    SS      +5301.1  setup, smp_first to u_smp_fifo.ready_q
shift    TT      +5460.6  setup, scan_in[20] to g_tile[5] scan_in[0]
shift    FF      +5514.8  setup, scan_in[20] to g_tile[5] scan_in[0]
shift    all     as func  hold, the same paths as in func
=======  ======  =======  =====================================================

The SRAM input of record 30 (wd_in[35] of u_survivor.g_bank[2].g_macro[1])
is not among the ten worst hold endpoints at FF in sign-off's report.

Own checks
----------

All on record 31's final layouts, through the outputs of the top's first run
of record 31 and the tile's run (same layout files as the recorded run).

=================  ======  =======================================================
Check              Result  Figure
=================  ======  =======================================================
check-timing SS    pass    neighbor loops +168.4 ps setup at worst; stall to
                           every tile's 93 gate enables, 33 of 53 top gates and
                           the 14 macros, +169.5 ps
check-timing FF    pass    loops +75.8 ps hold at worst; stall +112.3 ps hold
check-skew SS      pass    clk_core 87.3 ps over 15,177 flops (limit 100, record
                           30: 134.3 ps), 517.7 to 605.1 ps; neighbor tiles 44.9
                           ps at worst (limit 50)
check-skew FF      pass    clk_core 67.1 ps (record 30: 110.0 ps); neighbor tiles
                           31.9 ps at worst
check-slvt         pass    tile 1.0%, top 0.0%
check-utilization  pass    tile 63.4%, top 53.4% flat (tool's figure 79.7%)
check-passthru     pass    264 bits through exactly 2 registers
check-xprop        pass    no control output unknown after reset
check-scan         pass    every chain of both final netlists shifts (38 at
                           the top, 4 in the tile)
check-sources      pass    both feed point lists match the floorplan
=================  ======  =======================================================

Not done
--------

- Hold at FF passes by 3.3 ps, on a path between two top registers. The
  paths through the SRAMs are estimates, since their views are typical only.
- The VSS drop of 1.93% leaves 0.07 point to the 2% budget.
- drc ran the deck on 134 of the die's 666 windows, as sign-off samples them.
- The incremental route of the closure stage was not made to work, so the
  stage routes every net again and needs the 10 ps hold margin. Why the
  router left markers at untouched clock nets is not traced.
- The clock branch is built for one named register. A later tree that leaves
  another lone register far from its leaf needs that register added to the
  stage's list, or a change in flow/vd_top/clock.tcl.
- ``make signoff`` was not run from a clean checkout in one go, so its wall
  time is still not recorded end to end. The closure stage adds 58 min to the
  top's 2 h 18 min from floorplan to GDS, and each whole sign-off run took
  18 min for the top and 9 min for the tile.

Earlier records listed that the tile's ECO stage loads no cell list. It needs
none: flow/vd_tile/eco.tcl only swaps named cells from LVT to their SLVT
twins and runs no repair that could pick a cell.
