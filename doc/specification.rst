Schladming-VD specification
===========================

Schladming-VD is the joint offset-and-data trellis detector of a TDMR read
channel. It takes one equalized sample from each of two readers per bit period
and decides one bit per 800 MHz clk_core cycle on a 64-state trellis: 8 data
states of a 4-tap two-dimensional target times ``NUM_OFFSETS`` quantized
reader-offset states. It is built in ASAP7 as one hardened tile per offset
state, ``vd_tile``, placed eight times under the top level ``vd_top``. The top
holds the sample FIFO, the response table and its interpolator, the survivor
memory with best-state search and traceback, the output, the configuration ring
and a pass-through bus for the LDPC decoder.

The ports, the ring's registers and the outcome of every meeting of requests
are in the Schladming-VD interface note. The reference model in ``model/``
follows this text bit for bit.

Parameters
----------

===========  =====  ================================================================
Name         Value  Meaning
===========  =====  ================================================================
NUM_OFFSETS  8      offset states and tiles; 6 to 8 are supported by the model and RTL
===========  =====  ================================================================

Trellis
-------

The data state is ``d = (a[n-1], a[n-2], a[n-3])`` with ``a[n-1]`` in bit 2. A
transition is the pattern ``t = (a[n], a[n-1], a[n-2], a[n-3])`` with ``a[n]``
in bit 3, so a transition from state ``d`` with new bit ``a[n]`` ends in state
``d' = t >> 1`` and its oldest bit is ``b = t & 1``. The offset state ``o``
moves by at most one per step.

Branch metrics
~~~~~~~~~~~~~~

Tile ``o`` keeps expected values ``e0[t]`` and ``e1[t]`` (8-bit two's
complement) for both readers and every transition, and computes for the
sample pair ``(y0, y1)``::

    BM[t] = min(127, ((y0 - e0[t])^2 + (y1 - e1[t])^2) >> 6)

The largest sum is 2 x 255^2 = 130,050, so the shifted sum needs 11 bits
before saturation. The metric of a transition into offset ``o`` uses tile
``o``'s expected values.

Add, compare and select
~~~~~~~~~~~~~~~~~~~~~~~

The state ``(d', o)`` has six candidates with index ``p = 2k + b``, where
``k = 0, 1, 2`` selects the offset predecessor ``o - 1``, ``o``, ``o + 1`` and
``b`` is the oldest data bit of the predecessor. The predecessor data state is
``((d' & 3) << 1) | b``. Each candidate is::

    C[p] = PM[pred] + BM[(d' << 1) | b] + (k == 1 ? 0 : penalty)   (mod 4096)

where ``PM[pred]`` is the path metric of the predecessor before this step. The
smallest candidate wins, where ``x < y`` when bit 11 of ``(x - y) mod 4096`` is
set. Ties go to the lower ``p``. The new path metric is the winning candidate
and the decision is ``p`` (3 bits). Tile 0 has no candidates with ``k = 0`` and
tile ``NUM_OFFSETS - 1`` none with ``k = 2``.

On the first step of a sector every ``PM[pred]`` is taken as 0.

The modulo compare holds while the path metrics of all 64 states lie within
2,048 of each other. Any state reaches any other within 7 steps at a cost of at
most 127 + 63 per step, so their spread stays below 7 x 190 = 1,330 and the
candidates of one state below 1,330 + 190 = 1,520.

Best state
~~~~~~~~~~

The best state of a step is the lowest path metric over all 64 states, by the
modulo compare, with ties to the lower index ``8o + d``. Within the spread
above the modulo compare is a total order, so a tree of two-way compares that
keeps the lower index on a tie gives the same state.

Response table and interpolation
--------------------------------

The table holds 12 response sets, one per head and zone. Set ``s`` holds five
calibrated points ``E[0]`` to ``E[4]`` of 32 values each, at word addresses
given in the interface note.

At a load, offset state ``k`` of ``N = NUM_OFFSETS`` sits at position
``4k / (N - 1)`` between the points: at point ``i`` with fraction ``f``. Its
weight is ``w1 = round(256 f)`` in Q0.8, with halves rounded up, and each of
its expected values is::

    value = E[i] + ((w1 x (E[i+1] - E[i]) + 128) >>> 8)

with an arithmetic shift. State ``N - 1`` copies ``E[4]``. The result lies
between ``E[i]`` and ``E[i+1]`` and always fits in 8 bits. The weights are
constants of the design.

===  ===========================  ===========================  ===========================
k    N = 8 (i, w1)                N = 7 (i, w1)                N = 6 (i, w1)
===  ===========================  ===========================  ===========================
0    0, 0                         0, 0                         0, 0
1    0, 146                       0, 171                       0, 205
2    1, 37                        1, 85                        1, 154
3    1, 183                       2, 0                         2, 102
4    2, 73                        2, 171                       3, 51
5    2, 219                       3, 85                        E[4]
6    3, 110                       E[4]
7    E[4]
===  ===========================  ===========================  ===========================

Sectors
-------

Steps count from 0 at a sector's first pair. A sector of ``L`` steps ends with
the pair that carries smp_last, or at the step before a pair that carries
smp_first inside the sector.

At the start of a sector the tiles hold the expected values and the penalty of
the last load, which used the configuration in force when it began. Any ring
write that ends before the sector's first pair is taken is in that load,
because a write marks the configuration changed and smp_ready stays low until
the tiles are loaded again. A sector started by smp_first inside a sector waits
for the flush and the load, and uses every write that ended before that load
finished, even one that ended after its first pair was taken.

A table write that comes while a load reads the table waits for the load's
reads, unless the stall holds the load. Then the write is taken at once and may
replace a read that the stall held, so the load captures a stale word. The
write marks the configuration changed as every write does, so another load
follows before the next sector.

Traceback
---------

The decided bits depend only on where each traceback starts, so the schedule
below fixes them.

The state at step ``s`` is the state ``S[s] = (d', o)`` after that step's
transition. Reading the decisions of step ``s`` at ``S[s]`` gives the
predecessor ``S[s-1]``: for decision ``p = 2k + b`` it is
``(((d' & 3) << 1) | b, o + k - 1)``. The decided bit of step ``s`` is
``a[s] = d'[2]`` of ``S[s]``.

Block ``b`` holds steps ``128b`` to ``128b + 127``. Let ``m`` be the block of
the last step ``L - 1``.

- Regular traceback. When block ``b + 1`` is complete and its last step is not
  known to be the sector's last at that time, block ``b`` is decoded from the
  best state at step ``128b + 255``, reading steps ``128b + 255`` down to
  ``128b + 1``. The first 127 reads only merge.
- Flush. At the sector's end, block ``m`` is decoded from the best state at
  step ``L - 1``. Block ``m - 1`` is decoded in the same traceback when
  ``m >= 1`` and no regular traceback has started on it.

A regular traceback on block ``m - 1`` has started exactly when block ``m`` was
complete before the sector ended, which happens only when a sector is ended by
smp_first at a block boundary after a gap (review case S3 in the design review
note). Then the flush decodes block ``m`` alone and every block is decoded once.

With out_ready high, the final word of a sector that began while the link was
idle leaves within 300 clk_core cycles of the edge that takes its smp_last pair.
Counting from that edge, the last step's decisions are written in cycle 13 and
the flush reads first in cycle 14. With ``L - 1 = 128m + q`` it makes ``q + 1``
reads in block ``m`` and 127 in block ``m - 1``, and waits for bank
``m - 1`` while the engine of block ``m - 2`` reads it until cycle
``140 - q``. Its last read therefore comes by ``max(142 + q, 267 - q)``, at
most cycle 270, and the eight words of blocks ``m - 1`` and ``m`` follow within
about 13 cycles. The bench measures 278 to 281. A sector started by smp_first
inside a sector waits in the FIFO behind the flush and the load, so the bound
does not apply to it.

Bits leave in step order, 32 to a word. The traced offset of a word is
``o`` of ``S[s]`` at the word's last valid step ``s``.

Survivor memory
~~~~~~~~~~~~~~~

Step ``t`` is written as one 192-bit word, tile ``o`` in bits ``24o + 23`` to
``24o``, to bank ``t mod 512 >> 7`` at address ``t mod 128``. Each bank is
three ``vd_sram_128x64`` macros, macro ``j`` holding bits ``64j + 63`` to
``64j``. The writer and the two traceback engines always use three different
banks. A bank is busy from the first write of block ``b`` to the last read of
block ``b``, 511 cycles at full rate against the writer's return after 512, so
a regular engine issues its first read in the cycle after the last write of
its block, and a flush waits while the other engine reads the bank it needs.

Block buffers
~~~~~~~~~~~~~

Three 128-bit block buffers hold decoded blocks until their words have left.
The flush needs two (blocks ``m - 1`` and ``m``) while the other engine's
buffer may still hold block ``m - 2``. Blocks leave in block order.

Stall
-----

The output buffer holds 16 words. When it holds 8 or more, ``stall_q`` is set
at the next edge and holds every register of the core pipeline at the edge
after: the tiles, the FIFO read side, the broadcast, the load sequencer, table
read, interpolator and ld bus, survivor writes and reads (macro ``ce`` low),
the engines, the best search and the block buffers' writes. The FIFO write
side, the output port handshake, the moves from the block buffers to the output
buffer, the ring and the pass-through keep running.

Words move from a finished block buffer to the output buffer, one per cycle in
block order, while it has room, so no word is lost. The stall keeps the engines
from needing a block buffer that has not been emptied. An engine that needs a
free block buffer for its first decoded bit waits for one.

In the tiles, ``stall`` and the step-valid bit drive clock-gate enables, so the
stall net has about one hundred gate loads per tile rather than every flop.

Pipeline
--------

One step in the ideal case, with no stalls or gaps, counted in clk_core
cycles from the cycle in which the pair is taken on the link:

======  ==================================================================
Cycle   Stage
======  ==================================================================
0       pair taken into the link register
1       pair written to the FIFO and its read issued
2       FIFO read
3       pair selected from its word
4       broadcast register in the top
5       tile input register
6       32 differences
7       squares
8       sums, shift, saturation, branch metric plus penalty
9       add, compare and select: path metrics and 24 decisions per tile
10, 11  local best in the tile, decisions registered in the top
12, 13  best over the tiles in the top, decisions written to the survivor bank
======  ==================================================================

A gap in the sample stream travels as an invalid step. The data registers of a
stage load only for a valid step, while the valid bits move on every cycle
without a stall.

The tiles are loaded before a sector's first pair is taken, so no pair ever
waits in the FIFO behind a load. The first bit of a block waits for the block
after it to be written (255 cycles after its own write), then for 255
traceback reads, so its latency is about 10 + 255 + 4 + 255 + 3 = 527 cycles
against the 560 allowed. The bound holds for a sector begun from idle, with no
stall and no gap between its pairs or before the pair that ends it. A 4 KiB
sector of 34,000 steps takes about 34,300 cycles from its first pair to its last
word, against the goal of 34,500.

Clocks and crossings
--------------------

==========  ==========  ==========  ==================================================
Clock       func        shift       Domain
==========  ==========  ==========  ==================================================
clk_core    1,250 ps    10,000 ps   tiles, FIFO, table, survivor, traceback, output,
                                    pass-through
clk_ring    10,000 ps   10,000 ps   register ring
==========  ==========  ==========  ==================================================

The two clocks are asynchronous in both modes. The ring hands CONFIG, STATUS
clears and table writes to clk_core with a four-phase request and acknowledge
through two-flop synchronizers, with the data held stable until acknowledged.
The core's sticky status bits and its configuration-valid flag go back through
two-flop synchronizers. No other signal crosses.

Each reset is synchronized in its own domain and passes two further flops, so
no flop but the synchronizers' sees the asynchronous assertion. rst_ring_n also
has a synchronizer on clk_core (u_reset_ring_core). When the ring's reset
reaches the core while the core is in reset, the core's request synchronizer
stays cleared until the ring's reset ends, because the ring clears its request
register only at the second clk_ring edge after its pin falls. Every other
flop has a synchronous reset or none, because ASAP7 scan flops have no
asynchronous reset. The effects and minimum lengths of the resets are in the
interface note.

Test
----

Full scan at both levels, with chains per clock domain of at most about 1,000
flops: four chains per tile, five clk_core chains and one clk_ring chain in
the top. Clock gates are ICG cells with their test enable on scan_en. In
test_mode the reset synchronizers are bypassed.

Both sign-off modes hold scan_en by case analysis, so no mode times it. The
implementation flow leaves it free, so that its net is buffered and the shift
paths get hold repair. Since scan_en changes only around a shift at 100 MHz,
the flow's top gives it no part of the period outside the port.

Macros
------

=================  ==========================  =====  ===============================
Macro              Use                         Count  Size (um)
=================  ==========================  =====  ===============================
fakeregfile_64x64  sample FIFO, 1R1W           1      8.36 x 28.0
fakeram_256x64     response table, 1RW         1      16.72 x 42.0
fakeram7_128x64    survivor banks, 1RW         12     16.72 x 21.6
=================  ==========================  =====  ===============================

The kit gives one typical timing view (clock to output 218 ps, setup and hold
50 ps), which is timed with a 10% derate, and no usable simulation model, so
the project writes its own. Our models assume that a macro's read data holds
while its ce is low, which the engines rely on under a stall. Every figure
that rests on these views is an estimate.

Timing budgets
--------------

=========================  =====================================================
Path                       Budget at SS with 5% derates, 1,250 ps period
=========================  =====================================================
neighbor loop              1,070 ps of data path: launch tile 140 ps to its
                           pm_*_out pins, channel 100 ps, capture tile 830 ps
                           from its pm_*_in pins. Neighbor-tile clock skew at
                           most 50 ps
stall                      top register to tile pin 350 ps, tile pin to
                           clock-gate enables 450 ps, checked at the gate's
                           clock pin
broadcast, ld, decisions   one cycle, registered at both ends: 60% in the top,
                           40% in the tile
edge ties                  constants in the top, still timed: 20% for the tie
                           cell and its wire, 80% in the tile, where each tie
                           reaches about 34 compare cells and then a path metric
                           register
clock skew                 100 ps at every flop, top and tiles together
=========================  =====================================================

The plan's first split of the loop (120, 100 and 850 ps) left the launch tile
16 ps short after the first clock tree, because each path metric register
drives pins on both the west and the east edge, while the capture side kept
35 ps. The split was moved by 20 ps. The loop's total is unchanged.

Every port counts from the mean clk_core or clk_ring arrival, with a minimum
delay of 0 in sign-off. The flow times SS and FF in one session, where the
reference register that stands for the mean is picked for both corners at
once, while sign-off picks one at each corner. In record 44 the flow's
reference came 4.9 ps after sign-off's at SS, and the pass-through inputs kept
+4.6 ps of hold in sign-off where the flow read +9.5 ps. The flow therefore
repairs the inputs against a minimum delay of -6 ps.

Data slew is limited to 320 ps at every corner, and the top aims at 300 ps at
SS. The top's ECO stage repairs every data net to 256 ps at its slowest
standard-cell pin, at SS and FF, on the extracted route, since its own route
moves the wires again. A net of more than 24 loads over 256 ps is split into
groups of at most 24 by location, each behind its own buffer, before any
other repair, because repair_design times the nets that it edits without
wire (review findings H7 and H10).

Floorplan
---------

The outline is fixed at RTL freeze from the measured areas. Every macro stands
upright (R0, R180, MX or MY), because the fins and gates of a FinFET process run
in one direction, so the 42 um table macro cannot share the 21.6 um survivor
row without making the whole south band 42 um tall.

- Tiles in two rows of four. The north row runs west to east (tiles 0 to 3, R0),
  the south row east to west (tiles 4 to 7, R180), so tile 3 stands above tile 4
  and every neighbor pair faces across one channel. Row channels are 4.32 um and
  carry only neighbor wires. The 192 wires from tile 3 to tile 4 turn in the
  8.64 um east margin.
- West column: the table macro in the south-west corner and the FIFO macro
  above it, both MY, facing an 8.64 um access channel. The link, ring, clock,
  reset and test pins enter the west edge above the FIFO.
- South band: the twelve survivor macros in bank order, six pairs with their
  pins facing across 8.64 um channels, and 10.53 um of logic rows above them for
  the best search, traceback and output. out_* leave the east edge.
- Middle channel (6.48 um): the broadcast registers, the ld bus and the clock
  trunk. Every tile pin that is not a neighbor pin faces it. At 4.32 um it had
  no horizontal track left for the trunk (record 28).
- North corridor (4.32 um): the pass-through's first stage at the west end, its
  second stage at the east end, the bus on M6 and M7 over the north tiles.
- Layers: tiles M1 to M5 with supply pins on M5; top signals up to M7; M8 and
  M9 carry power only and reach the tiles' M5 pins and the macros' M4 pins
  through stacked vias.

=========================  ==================================================
Item                       Size (um)
=========================  ==================================================
tile die                   79.596 x 62.640, 60% of its core at synthesis
core width                 16.72 column + 8.64 channel + 4 x 79.596 tiles +
                           3 x 4.32 channels + 8.64 east margin = 365.344,
                           365.364 on the 0.054 um site grid
core height                21.6 macros + 10.53 logic rows + 2 x 62.64 tiles +
                           6.48 middle channel + 4.32 corridor = 168.21
core                       365.364 x 168.210 = 61,458 um2, 2.17:1
die                        369.684 x 172.530
=========================  ==================================================

The flat utilization counts all standard cells of the top and of the eight
tiles plus the macros, over the top's core. The outline was sized at RTL freeze
so that the logic rows above the survivor macros took the height that 52% left,
at least 9.72 um. On the synthesized top and the routed tile of record 16
(2,971.0 um2 before fill) this gave 2,928 + 8 x 2,971.0 + 5,270 = 31,966 um2,
or 52.0%. Both floorplans now take the die from these frozen figures and only
report the utilization, since a tile that came out 13.9 um2 smaller made the
top's die 0.54 um lower in record 35. The tile's floorplan stops if the
synthesized cells fill more than 60% of its core, the top's if the tiles,
macros and spaces do not fill its width or leave less than 9.72 um of rows. The placement tool's
figure, which counts each tile's whole footprint, is 78.2%. The width is set by
the four tiles and the west column, so 2.17:1 is as close to 2:1 as this
structure allows.

Place_macro puts every macro on the top's routing tracks, which moves it by
less than one track from these figures. The tiles' pins then lie on the M4
and M5 tracks, mirrored or not.

Pin order
---------

Every pin of both levels stands where the level's pin order file puts it
(constraints/vd_tile.pins, constraints/vd_top.pins). Each line gives an edge, a
layer, the first pin's position along the edge from its south or west end, a
step and the ports in order. A first position of ``+`` continues one step after
the line before it on the same edge and layer. The floorplan places every pin
from the file, snapped to its layer's tracks, and the floorplan check fails on a
pin on another edge or layer, out of order, or off its step.

- Tile, west and east: bit k of each neighbor input faces bit k of the
  neighbor's output, every second M4 track from 1.500 um up.
- Tile, south (M5, one pin every 0.096 um from 33.036 um): scan, the
  broadcast group (rst_n, stall, smp_valid, smp_first, smp_pair, penalty),
  clk_core, the load group (ld_valid, ld_addr, ld_data), the edge ties
  (edge_lo, edge_hi) and the decision group (dec_valid, dec, best_state,
  best_pm). A pin within 0.1 um of an M5 strap moves on to the next free track.
  The broadcast and load groups, which both tiles of a column take from the
  same registers in the middle channel, lie about the tile's mid-width, so that
  the R180 tile below brings them out over nearly the same span of the channel.
  The tile's own inputs and outputs take the east end. Each edge tie reaches
  about 34 compare cells spread from 27 to 70 um, and with the ties at 37.2 um
  the first clean rebuild missed setup at SS by 13.9 ps on edge_lo paths; at
  45.2 um they stand beside the middle of that logic.
- Top, west: scan on M6 from 75.600 um (test_mode, scan_en, then scan_in[k]
  beside scan_out[k]); on M4 the ring from 79.308 um, rst_core_n and clk_core
  at 83.196 um and the sample link after them.
- Top, east: the decided output on M4 from 49.980 um.
- Top, pass-through: sbw_in_ctrl[0:7] then sbw_in_data[0:255] on M4 from
  127.548 um, one every 0.096 um, and sbw_out in the same order at the same
  heights on the east edge.

Clock tree of the top
---------------------

The tree builder, given the whole of clk_core, balanced the tiles and the
clock gates on one macro tree and spread the top's flops over 526 ps. We build
the tree's upper part ourselves (flow/vd_top/clock.tcl) and leave only the
trees below its branches to the builder.

- Trunk: BUFx16f buffers from a root at the clk_core pin along the middle
  channel to eight BUFx12f leaves, two over each column of tiles, one for the
  branches north of the channel and one for those south of it. Repeaters
  stand at most 48 um apart on the way to the centre, and each leg from the
  centre to a column pair has one halfway. In record 38 the west column's
  single leaf carried 45.7 fF on its routed wires and took 90.9 ps at SS,
  against 38.8 ps for the next leaf with 11.4 fF, and tiles 0 and 7 took the
  clock about 50 ps late.
- Branches: the ungated flops in bins of 60 x 56 um, each bin with a buffer and
  a tree below it; every clock gate with the tree below it; the eight tiles'
  clk_core pins; the SRAMs' clock pins. A gate whose registers lie in several
  bins is cloned, one gate a bin, each clone with the original's enable and
  test enable. A bin of fewer than eight of a gate's registers joins the
  nearest bin of eight or more whose centroid lies within 60 um, and gets a
  clone of its own otherwise. When such bins joined the largest, one
  middle-channel register hung on a south-band tree in record 35, and seven
  leaves stood 50 to 157 um from their registers (154 ps of slew at TT).
- Every branch hangs on the leaf of its column and side through a BUFx6f tap
  and a delay line of BUFx2 cells at its root. The tap keeps a change in one
  line from moving the other branches.
- Port registers. A register whose D pin sees a data input with less than
  40 ps of hold slack at FF, with the clock still ideal, and which has more
  than 200 ps of setup slack on every path, gets bins (and gate clones) of its
  own, clocked 30 ps ahead of the other branches at SS on the clock stage's
  estimate. Their taps hang on
  the trunk buffer nearest to them, since the leaves come too late. A
  register stays with the rest if it drives a macro or tile pin, or if a
  functional path that it starts has less than 80 ps of hold slack with the
  clock ideal, since its early launch would then need the hold buffers
  further on. With the first rule alone, the sample FIFO's write data took
  448 hold buffers at the register file's inputs. On the placement of
  1.0 the rule selects the pass-through's first stage, 264 registers.
  The reason is the input budget. Each input counts from the mean clk_core
  arrival with a minimum delay of 0, so at FF the input launches at the
  early arrival of the mean register and the port register captures at its
  own late arrival. The 5% derates on about 340 ps of clock path, the 10 ps
  of hold uncertainty and the repair margin then took about seven hold
  buffers a bit on the pass-through bus in record 39. The offset must stay
  within sign-off's window for registers on port paths (5% of the period,
  62.5 ps, from the mean) and within the 100 ps of skew across the hierarchy.
- The clock stage sets the lines at SS on placement parasitics, so that the
  middle of each branch's window lands on the latest branch's middle. A
  register branch's window spans its flops' arrivals. A tile's window is its
  pin's arrival plus its view's clock tree paths (112 to 150 ps at SS).
- The ECO stage sets every line again on the extracted route, before its
  repairs. Each branch whose middle lies more than half a stage (9.5 ps) from
  the registers' weighted mean takes the stages that bring it there, and keeps
  at least one. The port lines then take the fewest stages that bring their
  earliest register within 52 ps of sign-off's mean at SS and at FF, read as
  sign-off reads it. That leaves 10.5 ps of the window for the ECO's route and
  for TT. In record 44 the clock stage's estimate, with the clock wires taken
  as M5, read the mean 33.3 ps earlier than the extraction, while the port
  branches, with little wire of their own, kept their arrival. The port
  registers then stood 72.8 ps before the mean after route, against 35.8 ps on
  the estimate, and failed the window. The same route took the 27 um tap net
  of the broadcast unit's control gate 157 um round the middle channel, which
  the global route had not seen, and that branch came 59 ps late.
- An SRAM samples its inputs with 50 ps of hold at every corner, so its clock
  pin is aimed 60 ps before the registers' edge.
- clk_ring, 26 flops and two gates at the west edge, is left to the builder.
- A register with no other register of its bin within 20 um gets a bin of its
  own, and so a buffer, a tap and a delay line. The builder had hung such a
  register on a cluster of the rest of its bin, and in record 30 the router took
  that leaf 168 um round the middle channel, to 145 ps of slew at its clock pin
  at TT. On the placement of record 31 the rule selects one register,
  tile_rst_n$_DFF_P_, 34.0 um from the rest of bin 0_1, and on that of record
  35 none. The clock stage's log names every register it selects.
- Scan chains by branch. Once the branches are built, the clock stage stitches
  the top's chains again. Each chain keeps its area, and its walk stays on one
  branch while that branch has flops left in the area, so that a chain crosses
  between branches as seldom as its area allows. The port registers' branches
  come last in a chain, since a hop from one of them into a later branch would
  need the offset as hold delay. The chains grow from 6,738 to 9,455 um of
  estimated wire (the five clk_core chains), and the buffers that placement's
  repair had put on the old hops are removed.

Power grid of the top
---------------------

The SoC's flip-chip bumps stand over the partition on a 50 um grid for each
rail, VDD from (25, 25) um and VSS from (50, 50) um, each with a 16 um pad. A
pad feeds the M9 straps of its rail that run under it. The tile is fed where
the top's M8 straps cross its M5 supply pins, so the two static drops add. The
3% budget is split into 1.0% for the tile and 2.0% for the top.

==================  ===========================================================
Layer               Straps
==================  ===========================================================
M1, M2              rails on every row
M5                  0.12 um, VDD and VSS every 5.4 um, stopping 0.8 um short of
                    the tiles; every 2.16 um over the macros
M8 (horizontal)     0.49 um with 0.13 um spacing, a VDD and VSS pair every 1.24 um
M9 (vertical)       0.49 um with 0.05 um spacing, a pair every 1.08 um, the pins
stacks M5 to M8     at most 2 x 3 cuts, so their M6 and M7 pads are 0.13 um tall
==================  ===========================================================

- The VSS bump rows lie at y = 50, 100 and 150 um, so the south band with the
  survivor macros, the table and the FIFO lies 15 to 50 um from them. The VSS
  drop is set by the metal that M8 and M9 give this current.
- An M8 or M9 strap of 0.5 um or more needs 0.5 um spacing along a long run,
  and 1.0 um from 1.0 um on. Below 0.5 um the spacing is 0.04 um, so narrow
  straps give each layer the most metal. The M6 pads under M8 must also stay
  within 0.64 um (M6.W.2), and M9 may be at most 2.0 um wide (M9.W.5). On
  record 28's routed cells, M9 straps of 2.0 um with 1.0 um spacing read 2.03%
  of VSS drop and the narrow straps 1.86% (run record "vd_top: middle channel,
  trunk repeaters and narrow top straps", section Grid trials).
- The via stacks from M5 to M8 block M6 tracks. With two rows of cuts their
  pads are 0.13 um tall, against 0.21 um with three rows in record 28, where the
  stacks took about 40% of the M6 tracks.
- The core's M5 straps stop 0.8 um short of the tiles. Run up to a tile's edge
  they shorted to the north tiles' pins, and at 1.08 um they missed the top
  rows of the middle channel and the corridor.

make power-sources writes the feed points of both sign-off configurations from
the floorplan, and make check-sources fails when they no longer match it.
