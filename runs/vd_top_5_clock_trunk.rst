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

Detailed routing reached 25 markers after 30 passes, all on M5 (shorts and
spacing), and the last passes ran ten minutes each.

Not done in this run: the ECO stage, fill and GDS of the top, the top's
sign-off run, flat timing and skew across the hierarchy on the routed
layouts. Rebalancing the delay lines on global-route parasitics, before hold
repair, is the next change to the clock stage.
