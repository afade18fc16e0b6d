vd_top: clock gates, tiles and SRAMs tapped off the register tree, not closed
=============================================================================

Record 3 left the top without a clock tree: the tree builder filed the 36 clock
gates beside the tiles under its macro tree, and hold repair ran out of buffers.
We tried the structure that record 3 proposed. The gates, the tiles' clk_core
pins and the SRAMs' clock pins leave clk_core, the builder makes the register
tree of the 961 ungated flops, and each of those sinks then gets a buffer of its
own, fed from the tree net whose arrival matches the one that the sink needs.
The tree does not close, and flow/vd_top/clock.tcl stays as in record 3.

All runs used the placement of record 2 (step 5), the routed tile's views, both
corners loaded, clock wires estimated on M5 and placement parasitics. Latencies
are at SS.

Method
------

- One clock_tree_synthesis call with -clk_nets listing clk_core, clk_ring and
  the 36 gated nets, while the gates' CLK pins are off the net, builds the
  register tree and a tree below each gate. A second call in the same session
  stops with CTS-0065, and a Tcl list of escaped net names reaches the builder
  with its braces (CTS-0056), so the names are joined with spaces.
- With the default -delay_buffer_derate the builder still balanced the listed
  nets against an unnamed clock and put 23 delay buffers into clk_core, so the
  runs below use -delay_buffer_derate 0.
- Targets at SS: a gate's CLK pin at the register flops' mean arrival less its
  own branch's delay (102 to 202 ps, measured with the gate on its nearest leaf
  net), a tile pin 130 ps earlier than the flops (the middle of its 112 to 146
  ps Liberty insertion), an SRAM clock pin 30 ps earlier.
- Each sink gets a BUFx12f tap buffer. Its input joins the tree net above the
  leaves whose driver's arrival, plus the measured buffer and wire delay, is
  nearest the target. Three correction passes follow, each measuring the tap's
  own delay again.

Results
-------

=====================================  ============  =============  =============
Figure (SS, placement parasitics)      record 3      taps at the    taps midway
                                                     tree driver    to the sink
=====================================  ============  =============  =============
register tree alone (961 flops)        .             237 to 403 ps  237 to 403 ps
register flops after the taps          .             288 to 454 ps  356 to 526 ps
all clk_core sinks                     306 to 903    129 to 492 ps  122 to 562 ps
tile clk_core pins                     518 to 660    127 to 315 ps  335 to 402 ps
worst neighbor-tile difference         141 ps        188 ps (0-1)   30 ps (5-6)
clk_ring sinks                         .             43 to 194 ps   .
worst hold before repair               -152 ps       -153 ps        -260 ps
hold endpoints before repair           2,629         2,504          2,919
hold buffers, then RSZ-0060            5,425         5,389          5,389
worst hold after repair                .             -60 ps         -243 ps
=====================================  ============  =============  =============

No variant comes near 100 ps at the flops. Taps midway to the sink bring the
tiles' pins within 30 ps of their neighbors, but their long wires load the
upper tree nets and delay every register below them by about 100 ps, so the
targets move away from the taps. Three correction passes do not settle,
because the tree's levels sit about 40 ps apart and every move changes the
load on the level above.

The register tree alone already misses the limit. With the gates, the tiles
and the SRAMs all off the net:

=============================================================  ==============
Builder options (BUFx12f root, BUFx4 to BUFx8)                 961 flops (SS)
=============================================================  ==============
no clustering options                                          344 to 447 ps
clusters of 12, 20 um                                          304 to 427 ps
clusters of 24, 30 um (record 3), buffers every 80 um          237 to 403 ps
=============================================================  ==============

The root buffer stands near the middle of the die, about 180 um from the clock
pin on the west edge, and its net arrives at 129 ps. The worst hold paths after
repair are scan shifts (SI pins of config_penalty and u_table.base_q) from the
table's gated lanes, which sit behind the gates tapped earliest.

Next
----

- Build the register tree as a trunk of our own: a root buffer at the west pin
  and placed buffers along the middle channel and the south band, with the leaf
  clusters hung on them by clock_tree_synthesis -clk_nets. It has to come under
  about 60 ps alone before the tiles and gates can share the rest of the budget.
- Give the taps of the tiles and gates their own branch of that trunk, so that
  they load no net that also clocks registers.
- The tiles' pins can be matched among themselves (30 ps here), so the
  neighbor-tile limit is not the hard part.

Not run: hold repair to completion, routing, anything after the tree.
