vd_tile: first clock tree
=========================

A first clock tree stage on the placed tile of record 4, to see how the budgets
hold with real latencies: flow/lib/cts.tcl with the tile's flow/vd_tile/clock.tcl
(clock wires estimated on M5, BUFx12f root, BUFx4 to BUFx8 branches, sink
clustering), then the SDC read again with the tree built so that the port delays
count from the register nearest the mean clock arrival, setup repair, hold repair
with 10 ps of margin at the slow and fast corners, and detailed placement.

Results
-------

===========================  ===================  ===================
Figure                       placed (record 4)    clock tree
===========================  ===================  ===================
cells                        21,679               22,484
cell area                    2,748 um2            2,877 um2
WNS (SS and FF corners)      -3.8 ps (ideal)      -17.3 ps
TNS                          -38.8 ps             -463.5 ps
worst hold                   +5.4 ps (ideal)      +8.6 ps
hold buffers                 .                    406
===========================  ===================  ===================

Flops sit about 223 ps behind clk_core (three buffer levels, the RTL's clock
gate and two more levels), the clock gates' own clock pins about 121 ps, so the
gates see the edge about 100 ps early, not 60 ps as the stall budget assumed.

Worst paths
-----------

- penalty[0] to u_acs.g_state[5].u_acs.g_add[0].branch[6]: -17.3 ps. The penalty
  enters the add of branch metric and penalty through 10 cells after the port
  buffer (375 ps from the pin), against the 40% share of a registered broadcast
  input. The penalty is stable while a sector runs, so a register at the tile's
  input costs nothing; otherwise the input needs a larger share.
- pm_hi_out[47] and the other neighbor outputs: -16.4 ps, the same wire across the
  tile as in records 1 to 4.

The tree itself is not tuned yet (no skew target, no useful skew), and the hold
repair adds 406 buffers. Both wait for routing to be judged.
