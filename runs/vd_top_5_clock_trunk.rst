vd_top: own clock trunk, outline on the routed tile, first route
=================================================================

Records 3 and 4 left the top without a clock tree: the builder's one tree
spread the top's flops over 526 ps and hold repair stopped with RSZ-0060. This
run builds the tree's upper part ourselves, derives the outline on the tile of
record 16, and takes the top through detailed routing for the first time.

Outline
-------

The logic rows above the survivor macros now take the height that 52% flat
utilization leaves (flow/vd_top/floorplan.tcl). On the synthesized top
(2,928 um2), the tile of record 16 (2,971.0 um2 before fill) and the macros
(5,270 um2) this gives a core of 365.364 x 168.210 um, 2.17:1, with 12.69 um of
logic rows. The specification, section Floorplan, has the derivation.

Two floorplan faults showed on the way to routing:

- pdngen ran before tapcell cut the rows, so the M1 and M2 rails ran through
  the tiles. The tiles sit an odd number of rows above the core's origin, so
  each top rail lay on a tile rail of the other supply. Tapcell now runs first.
- The tiles stood on the 0.054 um site grid but off the top's M4 and M5
  tracks, so pin access warned 2,000 times (DRT-0419) and found no access point
  for pm_hi_in[0] of every tile (DRT-0073). place_macro now puts each macro on
  the tracks, and pin access passes.

Clock tree
----------

flow/vd_top/clock.tcl builds a trunk of BUFx16f buffers from the clk_core pin
along the middle channel to four BUFx12f leaves, one over each column of
tiles. Each branch hangs on its column's leaf through a BUFx6f tap and a delay
line of BUFx2 cells at its root. The branches are 13 bins of ungated flops
(60 x 56 um, each with a buffer and a builder's tree below it), 51 clock gates
(15 of them clones, one a bin, of gates whose registers span several bins),
the 8 tiles' clk_core pins and 15 SRAM clock pins. Four passes set the lines
at SS on placement parasitics; a tile counts its view's clock tree paths and
an SRAM is aimed 60 ps early for its 50 ps hold.

::

    clock: 15 gate clones, 51 gates
    clock: all registers and tiles 325.0 to 465.7 ps (140.8 ps)    lines of one stage
    clock: balance pass 4
    clock: all registers and tiles 435.4 to 487.4 ps (52.0 ps)

==========================================  ===========  ===========  ============
Figure (SS, placement parasitics)           record 3     record 4     this run
==========================================  ===========  ===========  ============
all clk_core registers and tile windows     306 to 903   122 to 562   435 to 487
tile pins, worst neighbor pair              141 ps       30 ps        13 ps
hold endpoints before repair                2,629        2,919        1,873
hold buffers                                5,425, then  5,389, then  4,490, done
                                            RSZ-0060     RSZ-0060
setup WNS after the stage                   .            .            +4.1 ps
cells after the stage                       .            .            27,665
==========================================  ===========  ===========  ============

The stage's legalization undid part of the balance in the north corridor. The
pass-through's east stage fills its region (264 flops in 54 x 4.3 um), and the
builder's buffers, which belong to no region, were pushed to the region's ends
(max displacement 32.7 um)::

    clkbuf_0_clock_bin_5_3 BUFx12f_ASAP7_75t_L at 312.6 169.6 loads 361,165 362,165 360,164
    clkbuf_0_clock_bin_5_2 BUFx12f_ASAP7_75t_L at 360.1 165.5 loads 361,166 360,165 313,169

So leaf buffers stand up to 50 um from their flops, and at FF the corridor's
scan hops miss hold by up to 41.1 ps after the stage (sbw_out_data[186] to
[187], clocks 328.0 and 427.1 ps). The next run gives the corridor's clock
cells a place in the regions, or longer regions, before the lines are set.

Of the hold buffers, about 1,900 sit on scan hops (SI pins) between registers
of different branches, where the 5% derates on the unshared part of the tree
(about 250 ps) take 25 ps. Chains stitched by clock gate first would need
fewer. The trunk costs 240 ps at SS to the leaves (root 31, feed 89, centre
145, west and east 196 ps), so the registers see the edge about 460 ps after
the pin.

Routing
-------

Global routing ends without overflow (wire 567,209 um, M2 37% and M4 36% of
their tracks). On its parasitics the corridor's bins drift further apart: bin
5_2 of the east pass-through stage arrives 92 ps after bin 5_3 on one scan hop
at SS with derates. Hold repair then finds 366 endpoints (worst -75.3 ps, on
sbw_out_data SI pins) and stops after 3 buffers with RSZ-0064 at -38.3 ps,
because the same flops drive the scan_out ports, whose func-mode paths miss
setup by 9.8 ps. The new ECO stage (flow/vd_top/eco.tcl) repairs hold with
-allow_setup_violations and then setup on extracted parasitics, and routes its
changes incrementally.

Detailed routing took 2 h 40 min (64 passes, the last ones about ten minutes
each) and ended with 18 markers, all on M5: 16 shorts and 2 spacing errors. All
lie at y = 103.3 to 103.7 um, the bottom edge of the north tiles, at x = 74,
79.4, 155, 160.4, 165.8, 236, 241.4, 246.8, 322.4, 327.8 and 333.2 um, that is
every 5.4 um, the pitch of the top's M5 straps::

    violation type: Short
        bbox = (154.9920, 103.5240) - (155.0160, 103.6590) on Layer M5
    violation type: Short
        bbox = (160.4640, 103.3330) - (160.4880, 103.3440) on Layer M5

The core grid's M5 straps run through the middle channel up to the tiles'
edge, where the tiles' M5 pins leave on the same layer. Stopping the straps at
the tiles' halo, as the rails already stop, removes the conflict; that needs a
new floorplan and route.

ECO
---

The route stage wrote its database, and the finishing stage of that make run
gave a filled database and a GDS from it. On the extracted parasitics the
misses are far smaller than the global route's estimate showed:

=================================  ===================  ===================
Figure (flow, SS and FF loaded)    after global route   extracted, before ECO
=================================  ===================  ===================
setup WNS                          -9.8 ps              -17.9 ps (scan_out)
hold, worst                        -75.3 ps             -7.1 ps (ld_addr[0])
hold endpoints                     366                  19
=================================  ===================  ===================

The ECO stage repaired them with 16 hold buffers (worst hold +5.5 ps) and two
flavour swaps on the scan_out[16] path, and took the wires off the 39 nets
that changed. Its detailed route then stopped with DRT-1231 on a moved scan
flop's SE pin (u_table.product_high_q[68], on scan_en), so no ECO database was
written. flow/vd_top/eco.tcl now catches that stop and routes every signal
net again on its guides, as a chip of this size needed elsewhere; that path
has not run yet.

Partial sign-off of the routed top
----------------------------------

We ran ``signoff run --only slack,clocks,ir,electrical,power`` on the filled
database and GDS of the route stage (before the ECO). It is no sign-off run.

::

    FAIL  clocks       16 of 17 items passed, 164 s
            fail pending/*: nothing fails under the pending row vd_top:clocks: remove the row
    OPEN  slack        37 of 42 items passed, 60 s
            fail output_setup/func/SS: -0.018178 ns, g_tile[4].u_tile/scan_out[0] to scan_out[16]
            fail hold/func/FF: -0.007099 ns, u_table.product_word_q[0]$_DFF_P_/QN to ld_addr[0]$_DFF_P_/D;
                 9 of 10563 endpoints miss
    OPEN  electrical   7 of 13 items passed, 60 s
            fail slew/func/SS: 3747 pins over; worst u_out.g_entry[2].stored[24]$_DFF_P_/SE 138.1 ns

=================================  ==================================
Figure (sign-off, routed top)      value
=================================  ==================================
clocks check                       passes every item
clock skew                         69.0 ps
port skew                          39.1 ps
clock-pin slew at TT               37.5 ps
mean clock arrival, clk_core       280.8 ps SS, 206.2 TT, 163.8 FF
setup slack, func                  -18.2 ps SS, +134.2 TT, +227.2 FF
hold slack, func                   +0.1 ps SS, -4.4 TT, -7.1 FF
=================================  ==================================

The clocks check passes, so its pending row goes. Three faults of our own
showed, each now fixed in the flow but not yet rebuilt:

- The flow read the functional SDC with scan_en held at 0, so repair never
  buffered its 3,742 pins and the SE pins see 138 ns of slew. The top's SDC now
  leaves scan_en free in the flow (flow_scan_free), as the tile's does.
- Power and IR drop did not run: Yosys refused the final netlist, since our
  bin buffers and their nets shared names (clock_bin_0_0). The trunk's, taps',
  bins' and delay lines' nets now end in _output.
- Hold at FF and the scan_out setup miss are what the ECO stage repaired on the
  flow's timing before its route stopped.

Not done in this run: the top's whole sign-off run, flat timing and skew across the hierarchy on the routed
layouts. Rebalancing the delay lines on global-route parasitics, before hold
repair, is the next change to the clock stage.
