vd_top: first clock tree, not closed
====================================

The top's tree must let the tiles' flops and its own see the edge together. A
tile's flops sit behind its own tree, whose insertion delay the tile's Liberty
gives as min and max_clock_tree_path, so the top has to deliver clk_core to each
tile's pin earlier by that much. flow/vd_top/clock.tcl builds the tree with the
tiles as macro sinks, whose insertion delay the tree builder subtracts. The SRAMs'
clock pins (fakeram clk, fakeregfile rclk and wclk) leave the net while the tree
is built and then join the nearest leaf net of the register tree, as the closing
notes advise. Hold is repaired at SS and FF with 10 ps of margin
(flow/lib/cts.tcl).

The trial runs below, on the placement of record 2 at step 4, used tile views
written from the tile's clock tree database in a scratch folder (insertion delay
123 to 154 ps at SS, 78 to 100 ps at FF), because the views of the placed tile
carried no latency in their arcs: the first run, on those, missed hold by up to
606 ps at 4,430 endpoints behind the tile outputs. All figures are estimates on
placement parasitics.

Results
-------

=============================  =====================  =====================
Figure                         builder's balancing    -no_insertion_delay
=============================  =====================  =====================
macro sinks of clk_core        44 (8 tiles, 36 ICGs)  44
delay buffers for balancing    61 (clk_core), 4       none
latency at top flops (SS)      320 to 842 ps          276 to 918 ps
skew at top flops (SS)         522 ps                 642 ps
hold endpoints before repair   2,629                  2,029
worst hold (FF)                -152 ps (SRAM wd_in)   -383 ps (write_dec SI)
hold buffers                   5,425, then RSZ-0060   5,416, then RSZ-0060
=============================  =====================  =====================

Neither tree comes near 100 ps of skew at the flops, so the stage stops in hold
repair and no clock tree database of the top exists yet.

On the placement of record 2 (step 5) with the routed tile's views (insertion
112 to 146 ps at SS), the same tree without repair gives:

=====================================  ==========================================
Figure (SS, placement parasitics)      Value
=====================================  ==========================================
macro sinks, delay buffers             44 (8 tiles, 36 ICGs), 42 + 4 delay buffers
latency at the top's flops             306 to 832 ps
latency at the SRAM clock pins         up to 903 ps (five macros on one leaf net)
arrival at the tiles' clk_core pins    518 to 660 ps
neighbor tiles 0-1, 1-2, 2-3           50, 141, 1 ps
neighbor tiles 3-4, 4-5, 5-6, 6-7      1, 0, 141, 49 ps
=====================================  ==========================================

The tiles' pins are not balanced among themselves either: tiles 2 to 5 sit
together and tiles 1 and 6 141 ps later, against 50 ps between neighbors.

A last trial took the tiles' clock pins off the net as well as the SRAMs'. The
builder still filed the 36 clock gates as macro sinks and added 38 delay buffers,
so the clock gates, not the tiles, start the imbalance.

Diagnosis
---------

- The tree builder files the 36 clock gates of the top under the macro tree,
  beside the tiles. That tree then carries the tiles' insertion delay, and the
  builder balances it against the register tree with a chain of 14 BUFx12f delay
  buffers at the register root (about 280 ps at SS), while the gated branches
  below the clock gates are not balanced against either. Flops behind
  u_survivor.u_gate_write are clocked about 120 ps after the SRAMs that they
  write, flops behind u_best.u_gate_pair about 170 ps after their neighbors.
- The clock pin is on the west edge and the two roots are placed near the
  middle: at FF the pin's own wire reads 27 ps to one root and 159 ps to the other.
- Leaf nets in the south band span a survivor pair or more and read up to 120 ps
  (clkbuf_leaf_43 and the gated leaf of write_dec).

Next
----

The tree needs a structure of its own rather than the builder's balancing: a
root buffer at the west pin, one trunk along the middle channel that feeds the
tiles' pins at the depth that matches their insertion delay, the clock gates
hung on the register tree as the SRAMs are (so that only the tiles are macro
sinks), and leaf clusters no wider than a survivor pair. The closing notes'
recipe for an own trunk (place its buffers, then clock_tree_synthesis -clk_nets
on the tap nets) is the planned next step, with the skew across the hierarchy
read by report_clock_skew -include_internal_latency.

Not run: hold repair to completion, routing, anything after the tree.
