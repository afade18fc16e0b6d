vd_top: outline with upright macros
===================================

The plan's outline (core about 326 x 163 um) turned the table and FIFO macros by
90 degrees to keep the macro row 16.7 um tall. A FinFET macro may only be placed
R0, R180, MX or MY, so the row is as tall as its tallest macro, the 256x64 table at
42 um. We placed the top with every macro upright and derived the outline from the
tiles, the macro row and the channels.

Derivation
----------

========================================  ==========================================
Item                                      Size
========================================  ==========================================
tile (die, from its own floorplan)        78.624 x 62.100 um
fakeram7_128x64, fakeram_256x64           16.72 x 21.6 um, 16.72 x 42.0 um
fakeregfile_64x64                         8.36 x 28.0 um
width                                     4.32 west + 4 x 78.624 + 3 x 4.32
                                          channels + 8.64 east = 340.42 um
height                                    42.0 macro row + 2.16 + 2 x 62.1 tile
                                          rows + 6.48 middle channel + 5.40
                                          corridor = 180.24, on rows 180.36 um
core                                      340.42 x 180.36 um = 61,400 um2, 1.89:1
macro row                                 7 pairs facing across 6.48 um access
                                          channels, 2.16 um between pairs: 286 um,
                                          leaving 46 um at the east end for output
========================================  ==========================================

The east margin is twice the west because the 192 neighbor wires from tile 3 to
tile 4 turn there. The channels between tiles are 4.32 um and carry only the
neighbor pins on M4, so they are blocked for cells.

Utilization
-----------

Flat definition: all standard cells of the top and the eight tiles plus the macros,
over the top's core.

=============================  =============
Part                           Area (um2)
=============================  =============
top cells (synthesized, scan)  2,928
8 tiles (placed, record 4)     21,982
14 macros                      5,270
total                          30,180
=============================  =============

That is 49.2% of the core at synthesis, against the target of 52%. The tool's own
figure, counting each tile's footprint, is 77%. Reaching 52% needs a core of
58,040 um2, which at this width leaves 4.3 um of height for the corridor, the middle
channel and the gap above the macro row together, where the corridor's repeaters
and the broadcast registers need about 12 um. With upright macros the target is
therefore not reached by spacing alone. Ways out, for the plan's owner to choose:

- the tall table and FIFO macros at the west end of the south band, beside the
  south tile row, with the front logic in the corner above them: the band then
  drops to the 21.6 um survivor macros and the flat figure rises to about 51%;
- a target of 49% for this structure, with the derivation above.

Placement
---------

The top is placed against the tile's views written from its placed database
(write_abstract_lef, and write_timing_model at SS), so every figure here that
involves a tile is an estimate. The tile channels and rows shorter than 6 um carry
no cells. The first attempt failed check_placement on 2,772 endcaps that tapcell
had put into the 4.32 um channel rows; tapcell now drops rows under 6 um.

===========================  ==========================
Figure                       Value
===========================  ==========================
top cells (placed)           22,182 (3,680 scan flops)
top cell area                3,078 um2
utilization                  49.4% flat, 77.2% by the tool's count
WNS / TNS (SS, ideal)        +63.3 ps / 0
worst hold (ideal)           -143.6 ps, see below
global route overflow        0 (M2 37%, M4 38%, M7 6%)
scan chains                  32 to 36: 700 or 701 flops, 37: 177
===========================  ==========================

The worst hold path starts at a tile output: the placed tile's timing model gives
dec[0] a clock-to-output of -139 ps, which no tile can have. The model is written
from a database without a clock tree, so its early arcs are not usable; the views
must come from the tile after its clock tree (one corner a session) before top
hold means anything.

scripts/check_floorplan.tcl on the placed top passes pin sides, macro orientation
(22 blocks upright), the tile rows, signal and supply layers, the six scan chains and
the SLVT share, and fails the utilization at sizing (49.2% against 52%), as derived
above.
