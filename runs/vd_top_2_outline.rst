vd_top: outline for 52% with a west macro column
================================================

Record 1 placed the top with every macro upright in one south row. The 42 um
table macro made the whole band that tall, and the flat utilization stayed at
49.2% against the specification's 52%. We moved the table and the FIFO macro out
of the survivor row into a column at the west end, beside the survivor row and the
south tiles. The south band is now only as tall as the survivor macros and the
rows of logic above them, and the core shrinks to the area that 52% asks for.
Steps 2 to 4 below used the placed tile's views (78.624 x 62.1 um); step 5 uses
the routed tile's LEF and Liberty (77.868 x 61.29 um). Every timing figure rests
on the SRAMs' typical views and is an estimate.

Floorplan
---------

- Tiles in two rows of four. The north row runs west to east (tiles 0 to 3, R0),
  the south row east to west (tiles 4 to 7, R180), so tile 3 stands above tile 4.
  Neighbor pins of a row face each other across a 4.32 um channel, which has no
  cell rows. The 192 wires from tile 3 to tile 4 turn in the 8.64 um east margin.
- West column: the table (MY) stands in the south-west corner, the FIFO (MY) above
  it. Both face an 8.64 um access channel beside the south tiles. The link, ring,
  clock, reset and test pins enter the west edge just above the FIFO, in the south
  half of the edge, and the front logic fills the west margin above the column.
- South band: the twelve survivor macros in bank order, in six pairs whose pins
  face each other across 8.64 um access channels, the left macro of a pair
  mirrored. The channels keep cell rows (8.64 less two 1.08 um halos), so the
  SRAMs' hold buffers can stand beside their pins. The output logic takes the
  east end of the band, beside the out_* pins.
- North corridor (4.32 um): the pass-through's first stage is held in a region at
  the west end, its second stage in a region at the east end, with their pins on
  the north ends of the west and east edges. The bus crosses the north tiles on M6
  and M7.
- Middle channel (4.32 um): broadcast registers and the ld bus. Every tile pin
  that is not a neighbor pin faces it.
- Supply: M1 and M2 rails, M5 straps every 5.4 um, M8 straps of 0.8 um and M9
  straps of 1.6 um every 10.8 um. The tiles' M5 pins and the macros' M4 pins
  (through M5 straps over each macro) join M8 by stacked vias with a cut pitch of
  0.078 um, so that the V6 cuts keep their spacing, and M8 joins M9 at 0.114 um.

Derivation of the outline
-------------------------

==========================  =====================================================
Item                        Size (um)
==========================  =====================================================
tile (its routed die)       77.868 x 61.290
fakeram7_128x64             16.72 x 21.6
fakeram_256x64              16.72 x 42.0
fakeregfile_64x64           8.36 x 28.0
core width                  16.72 column + 8.64 access channel + 4 x 77.868
                            tiles + 3 x 4.32 channels + 8.64 east margin
                            = 358.432, on the 0.054 site grid 358.452
core height                 21.6 survivor macros + 9.72 logic rows + 2 x 61.29
                            tiles + 4.32 middle channel + 4.32 corridor
                            = 162.54 (602 rows)
core                        358.452 x 162.540 = 58,263 um2, 2.21:1
die                         core + 2.16 on every side = 362.772 x 166.860
survivor row                6 pairs of 2 x 16.72 + 8.64, 2.16 between pairs,
                            263.28 long from the west edge of the tiles
==========================  =====================================================

The width is fixed by the tiles, the column and the channels, and the height by
the tiles, the survivor macros and two strips of 4.32 um. Only the logic rows
above the survivor macros are free, and they were chosen for 52%. The ratio of
2.21:1 is as close to 2:1 as the eight tiles allow: at 2:1 the same area would be
341 um wide, less than four tiles and the west column need (358 um).

Flat utilization counts all standard cells of the top and of the eight tiles and
the macros, over the top's core. The tool's figure counts each tile's whole
footprint (4,772.5 um2).

==============================  ============  ===========================
Part                            Area (um2)    Source
==============================  ============  ===========================
top cells                       2,928         synthesized netlist with scan
8 tiles                         8 x 2,801.1   routed tile, before fill
14 macros                       5,270         LEF sizes
total                           30,606
==============================  ============  ===========================

That is 52.5% of the core, and 79.6% by the tool's count. The floorplan check,
which takes the tile as placed (2,714.8 um2), reads 51.3%.

Attempts
--------

=====  ===========================================  =========  ===============
Step   Change                                       Flat       Global route
=====  ===========================================  =========  ===============
1      record 1: macros in one row, band 42 um      49.2%      no overflow
2      west column, 5.40 um of logic rows, 5.40     51.6%      overflow over
       um middle channel and corridor, M8 1.6 um               the band
3      5.40 middle channel; gpl diverged while the  .          .
       tile channels were placement blockages
4      7.56 um of logic rows, 4.32 um middle        51.6%      1,694 after 5
       channel and corridor, M8 0.8 um, M6 and M7              rounds
       derated 0.10 in place of 0.25
5      9.72 um of logic rows, routed tile views,    52.5%      423 after 5
                                                                rounds, none
                                                                after 100
       no region for the output logic, M2 to M5
       derated 0.20
=====  ===========================================  =========  ===============

- The channels between tiles first carried placement blockages. The global
  placer counts every blockage as a fixed cell inside each region, so the two
  pass-through regions read -6.6% utilization and the placement diverged
  (GPL-0307). The channels lose their rows anyway (4.32 um less the halos is
  under the 6 um that tapcell keeps), so the blockages went.
- At step 2 the global route overflowed across the south band, about 8,400
  horizontal overflows, most of them on the survivor read data (768 bits from
  twelve macros meeting at the traceback's bank select) and on the output buffer.
  Over the macros and the tiles only M6 runs horizontally, and the via stacks
  under each M8 strap cut its tracks wherever an M5 strap crosses, so M8 went
  back to 0.8 um and the logic rows grew at the expense of the middle channel and
  the corridor.
- A region that held the output flops at the east end of the band packed them
  tight enough to overflow next to the out_* pins; the pins alone draw the logic
  there.
- At step 5 the south band is clear. The 423 overflows left after five rounds
  lie in the 4.32 um middle channel and the corridor (all horizontal), where the
  tiles' broadcast, ld and decision pins and the pass-through buffers meet. With
  up to 100 rounds, as flow/lib/route.tcl runs it, the global route of the placed
  top ends without overflow (4.5 minutes, no GRT-0115). That is before the clock
  tree and its repair buffers, so it shows the floorplan can be routed, not that
  the final top will be.

Placement
---------

==============================  ==================  ==================
Figure                          record 1            step 5
==============================  ==================  ==================
core                            340.42 x 180.36 um  358.45 x 162.54 um
top cells                       22,182              22,251
top cell area                   3,078 um2           3,068 um2
flat utilization, placed        49.4%               52.8%
tool's utilization              77.2%               79.8%
WNS / TNS (SS, ideal clocks)    +63.3 ps / 0        +35.6 ps / 0
worst hold (ideal clocks)       -143.6 ps           +16.2 ps
global route overflow           0                   423 after 5 rounds,
                                                    0 after up to 100
==============================  ==================  ==================

The flat figure as placed counts the routed tile (2,801.1 um2). The hold figure
of record 1 came from the placed tile's views; the routed tile's views give the
tile outputs their real clock-to-output. scripts/check_floorplan.tcl passes all
nine checks on the placed top (utilization at sizing 51.3% and placed 51.6% with
the tile as placed, every pin on its edge, 22 macros upright, the serpentine
rows, layers, six chains of at most 701 flops, no SLVT). With the table macro
turned R90 in a copy of the database, it fails macro_orientation ("1 turned,
first u_table.u_sram.u_macro R90"), and floorplan.tcl stops on such a macro
(FLW-0011) before it writes a database.

``signoff run --early`` on the placed top gives SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed (21,927 endpoints timed,
17 exceptions).

Not checked here: detailed routing, the clock tree (record 3), and any figure
after placement.
