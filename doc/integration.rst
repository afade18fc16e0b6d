Schladming-VD integration notes
===============================

``vd_top`` is the joint offset-and-data trellis detector of a TDMR read channel,
hardened in ASAP7 as one partition. It holds eight instances of the hardened
tile ``vd_tile`` (``g_tile[0].u_tile`` to ``g_tile[7].u_tile``, one per offset state) beside the
sample FIFO, the response table, the survivor memory with traceback, the output,
the register ring and a 264-bit pass-through bus. It runs clk_core at 800 MHz
and decides one bit per cycle. On the release rebuild (records 36 and 39)
both levels say SIGNOFF PASS, with ``--release`` too.

The ports, the ring's registers and every reset and handshake rule are in the
Schladming-VD interface note. The algorithm, the floorplan and the clock tree
are in the Schladming-VD specification. This note adds what the SoC needs to
place, feed, clock, reset and test the block.

A record number is the run's row in the table of runs (runs/runs.csv), and its
run record in runs/ gives the detail. Every figure of the layout below names its
run and stands in a table, so that it can be renewed after the next clean
rebuild.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases, under build/views/vd_tile and build/views/vd_top. ``make signoff``
builds them too, and a read-back script checks them. Each level gets:

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 the routed layout. The tile's GDS is merged into the top's.
                    The SRAM macros stay empty cells (the kit has no layout
                    for them)
LEF abstract        outline, pins, supply pins and blockages of every layer the
                    level occupies
Liberty             one file each at SS, TT and FF, each written in a session
                    with that corner alone loaded. With several corners loaded
                    every view takes the slow clock-to-output. The clock
                    port's driving cell is left out, and the scan arcs are kept.
                    Each clocked output has two timing groups, the latest
                    arrival in mode arrival "latest" and the earliest in mode
                    "earliest". Neither mode value has a condition, so the
                    tool takes the early group for hold and the late one for
                    setup. The tile's files are those that the top's flow and
                    sign-off read
Netlist             the final netlist
LVS netlist         the final netlist with taps, decap and fill cells and the
                    supply pins of every cell
SPEF                the extracted parasitics. ASAP7 has one set of RC rules, so
                    sign-off reads the same file at every corner
SDC                 func and shift, standalone: each constraint written with its
                    objects by name. Port delays, which count from the mean
                    clock arrival at the registers, become numbers, so each file
                    holds for the corner that it names
Pin order           the level's pin order file (section Outline and pins)
==================  ==========================================================

Sign-off times every mode at three corners, taken from the kit's Liberty:

======  =====================  ================================================
Corner  Conditions             Checks besides setup, hold, port skew, slew and
                               capacitance
======  =====================  ================================================
SS      0.63 V, 100 C          .
TT      0.70 V, 25 C           power on the workload, static IR drop, clock-pin
                               slew
FF      0.77 V, 0 C            .
======  =====================  ================================================

Every corner has 5% early and late derates on cells and nets, and 10% on the
SRAM macros, whose views are typical only.

Figures of the signed-off layouts:

===========================  ==================  ==================  ============
Figure                       vd_tile             vd_top              Records
===========================  ==================  ==================  ============
die (um)                     79.596 x 62.640     369.684 x 172.530   50, 51
core (um)                    77.436 x 60.480     365.364 x 168.210   50, 51
cells, own level             23,353              25,565              50, 51
utilization                  63.1% of its core   52.8% flat          50, 51
worst setup, func SS         +1.5 ps             +22.6 ps            50, 51
worst hold, func FF          +9.0 ps             +8.0 ps             50, 51
clock-pin slew at TT         41.1 ps (limit 60)  48.6 ps (limit 60)  50, 51
power, workload at TT        5.94 mW             122.1 mW, tiles     50, 51
                                                 included
===========================  ==================  ==================  ============

Outline and pins
----------------

Both outlines are fixed: the die of ``vd_top`` is 369.684 x 172.530 um and
that of ``vd_tile`` 79.596 x 62.640 um, held as goals by the locked limits.
Both floorplans take these figures and stop if the design no longer fits. The
floorplan is in the Schladming-VD specification, section Floorplan.

Every pin stands where its level's pin order file puts it
(constraints/vd_top.pins, constraints/vd_tile.pins). Each line gives an edge, a
layer, the first pin's position, a step and the ports in order. A first
position of ``+`` continues one step after the line before on the same edge and
layer. Positions below are pin centres in um along the edge, from its south end
on the west and east edges and from its west end on the south edge. They are
computed from the pin files with the floorplan's own placement procedure.

The layouts of records 36 and 39 place every pin as below.

``vd_top``, no pins on the north and south edges:

=====  ==========================================  =====  ==================  ==============
Edge   Ports, in order                             Layer  Span                Step
=====  ==========================================  =====  ==================  ==============
west   test_mode, scan_en                          M6     75.600 to 75.728    0.128
west   scan_in[0] to scan_in[37], each             M6     75.856 to 85.456    0.256 a chain
       scan_out[k] 0.128 above scan_in[k]
west   clk_ring, rst_ring_n, ring_shift,           M4     79.308 to 79.788    0.096
       ring_upd, ring_si, ring_so
west   rst_core_n, clk_core                        M4     83.196 to 83.292    0.096
west   smp_valid, smp_ready, smp_first, smp_last,  M4     83.388 to 85.212    0.096
       smp_data[0] to smp_data[15]
west   sbw_in_ctrl[0] to [7], then                 M4     127.548 to 152.796  0.096
       sbw_in_data[0] to [255]
east   out_valid, out_ready, out_last,             M4     49.980 to 50.940    0.096
       out_offset[0] to [2], out_count[0] to [4]
east   out_data[0] to out_data[31]                 M4     51.036 to 54.012    0.096
east   sbw_out_ctrl[0] to [7], then                M4     127.548 to 152.796  0.096
       sbw_out_data[0] to [255]
=====  ==========================================  =====  ==================  ==============

Bit k of the pass-through leaves the east edge at the height where it enters the
west edge.

``vd_tile`` in its own orientation (R0). The south row of tiles stands at R180
in the top, so its pins run the other way there.

=====  ==========================================  =====  ==================  ==============
Edge   Ports, in order                             Layer  Span                Step
=====  ==========================================  =====  ==================  ==============
west   pm_lo_in[0] to pm_lo_in[95]                 M4     1.500 to 19.740     0.192
west   pm_lo_out[0] to pm_lo_out[95]               M4     1.596 to 19.836     0.192
east   pm_hi_out[0] to pm_hi_out[95]               M4     1.500 to 19.740     0.192
east   pm_hi_in[0] to pm_hi_in[95]                 M4     1.596 to 19.836     0.192
south  scan_en, scan_in[0] to [3],                 M5     33.036 to 33.804    0.096
       scan_out[0] to [3]
south  rst_n, stall, smp_valid, smp_first,         M5     33.900 to 36.300    0.096, past
       smp_pair[0] to [15]                                                    one strap pair
south  penalty[0] to [5]                           M5     36.396 to 36.876    0.096
south  clk_core                                    M5     36.972              .
south  ld_valid, ld_addr[0] to [1],                M5     37.068 to 45.132    0.096, past
       ld_data[0] to [63]                                                     three pairs
south  edge_lo, edge_hi                            M5     45.228 to 45.324    0.096
south  dec_valid, dec[0] to [23],                  M5     45.420 to 49.740    0.096, past
       best_state[0] to [2], best_pm[0] to [11]                               one pair
=====  ==========================================  =====  ==================  ==============

A south pin within 0.1 um of an M5 supply strap moves on to the next free
track, so each strap pair that a group crosses adds 0.576 um to its span. Bit k
of each neighbor input faces bit k of the neighbor's output. The broadcast and
load groups lie about the tile's mid-width, so that both tiles of a column
bring them out over nearly the same span of the middle channel. The edge ties
and the decisions, which are the tile's own, take the east end.

Layers and power
----------------

=========  ==========================================  ==============================================
Layer      ``vd_tile``                                 ``vd_top``
=========  ==========================================  ==============================================
M1, M2     cell rails, M2 signals                      cell rails, M2 signals
M3, M4     signals, neighbor pins on M4                signals, pins on M4
M5         signals, south pins, supply pins: straps    signals, straps 0.12 um every 5.4 um
           0.12 um, a VSS and VDD pair every 2.976 um  (2.16 um over the macros), stopping 0.8 um
           over the whole height                       short of the tiles
M6, M7     free, used by the top                       signals, the crossings over the tiles and
                                                       the pass-through bus, scan pins on M6
M8         free, used by the top                       supply only: horizontal straps 0.49 um,
                                                       0.13 um spacing, a pair every 1.24 um
M9         free, used by the top                       supply only, and the level's supply pins:
                                                       vertical straps 0.49 um, 0.05 um spacing,
                                                       a pair every 1.08 um
=========  ==========================================  ==============================================

No layer is left free for SoC signals over ``vd_top``. M1 to M7 carry its
signals, and M8 and M9 cover the whole die with its grid. The top's M8 straps
reach the tiles' M5 pins and the macros' M4 pins through stacked vias.

The SoC connects its flip-chip bumps to the M9 straps. Sign-off feeds the grid
as follows, and the IR figures hold only for this feed:

- Bumps on a 50 um grid for each rail, VDD from (25, 25) um and VSS from
  (50, 50) um of the block's origin, each with a 16 um pad.
- A pad feeds every M9 strap of its rail that runs under it, modelled as
  1.6 um squares across the strap at three heights 6 um apart: 909 VDD and
  900 VSS feed points at the top.
- The tile is fed where the top's M8 straps cross its M5 pins, at tile 0's
  heights in the top: 1,352 points a rail. The two static drops therefore add.
- The SRAM macros count at 2 mW (128x64) and 3 mW (256x64 and 64x64) each.

``make power-sources`` writes the feed points of both levels from the top's
floorplan, and ``make check-sources`` fails when they no longer match it.

The 3% static drop is shared out between the levels:

=========  ======  ========  ========  ============================================
Level      Share   VDD       VSS       Run
=========  ======  ========  ========  ============================================
vd_tile    1.0%    0.15%     0.12%     record 52
vd_top     2.0%    1.00%     1.87%     record 53
sum        3.0%    1.15%     1.99%     .
=========  ======  ========  ========  ============================================

Clocks
------

Both clocks enter the west edge and are asynchronous to each other in both
modes. The SDC gives each 35 ps of setup and 10 ps of hold uncertainty.

The port budgets count from each clock's mean arrival at the registers behind
the ports, which sign-off measures at every corner:

=============  ========  =====  =====================  =======================  =======  =========
Clock          func      shift  Mean arrival,          Port registers from the  Limit,   Run
                                SS / TT / FF (ps)      mean, SS / TT / FF (ps)  func
=============  ========  =====  =====================  =======================  =======  =========
clk_core       1,250 ps  10 ns  491.2 / 374.8 / 308.2  39.3 / 41.7 / 45.2       62.5 ps  record 53
clk_ring       10 ns     10 ns  147.1 / 108.4 / 86.6   8.7 / 5.7 / 4.1          500 ps   record 53
tile clk_core  1,250 ps  10 ns  148.6 / 109.5 / 87.5   10.6 / 8.5 / 8.3         62.5 ps  record 36
=============  ========  =====  =====================  =======================  =======  =========

Sign-off takes the mean at the port register nearest to it and counts a max
budget from that register's late arrival and a min budget from its early one.
In the standalone SDC of record 53 at SS these are 526.4 and 456.1 ps for
clk_core and 160.2 and 134.0 ps for clk_ring.

The SoC must deliver the edge to its own interface registers at the mean
arrival of the corner. Any skew that it adds between its registers and that
time comes out of its own share of the port budget (section Port budgets), and
for hold its data must not change before that time.

Of the 100 ps limit across the hierarchy, the clk_core flops of the top and the
tiles take 82.3 ps at SS (482.4 to 564.7 ps after the clk_core pin) and 76.8 ps
at FF (check-skew, record 53). With 17.7 ps left at SS, the SoC cannot count
its own interface registers under the same limit.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer and two further flops in their own domain. Inside, the
path from each pin is bounded by one period of its domain in func (1,250 ps
and 10 ns), with no hold check.

============  ==================  ============================================================
Reset         Minimum low time    Release
============  ==================  ============================================================
rst_core_n    8 clk_core cycles   The core leaves reset at the fourth clk_core edge after the
                                  pin rises. smp_ready stays low until the ring has sent its
                                  CONFIG again and a load with it has ended
rst_ring_n    8 clk_ring cycles   The ring obeys ring_shift and ring_upd from the fifth
                                  clk_ring edge after the pin rises, or the sixth when the
                                  release falls in the setup window of the first
============  ==================  ============================================================

Once the ring has been reset after power-up, the resets need no order. Either
may be pulsed alone at any time, or both together. A ring transfer that meets a
reset of one side is completed once or dropped, and when the ring's reset meets
the core's, a standing transfer is dropped (Schladming-VD interface note,
section Resets). At power-up the SoC resets the ring first or lets the resets
overlap, or writes CONFIG after both, because a core reset that ends before the
ring's first reset takes the ring's power-up CONFIG and keeps it. The
pass-through keeps running during both resets. In test_mode the synchronizers
are bypassed and the pins act on their domains directly. The bench tests each
reset at its minimum length, alone, together, in mid-traffic and in each cycle
of a ring transfer.

Port budgets
------------

Every budget counts from the mean arrival of its clock (section Clocks). It is
the part of the period outside the block, max for setup and min for hold.
Every input is driven by BUFx4_ASAP7_75t_L and every output sees 5 fF.

===============  ===========================================  ==========  ==============  ==============
Interface        Ports                                        Clock       func, max/min   shift, max/min
===============  ===========================================  ==========  ==============  ==============
sample link      in: smp_valid, smp_data, smp_first,          clk_core    500 / 0 ps      4,000 / 0 ps
                 smp_last. Out: smp_ready
decided output   out: out_valid, out_data, out_offset,        clk_core    560 / 0 ps      4,000 / 0 ps
                 out_last, out_count. In: out_ready
pass-through     in: sbw_in_data, sbw_in_ctrl. Out:           clk_core    625 / 0 ps      4,000 / 0 ps
                 sbw_out_data, sbw_out_ctrl
register ring    in: ring_si, ring_shift, ring_upd. Out:      clk_ring    4,000 / 0 ps    4,000 / 0 ps
                 ring_so
scan chains      scan_in[0:36], scan_out[0:36]                clk_core    500 / 0 ps      4,000 / 0 ps
scan chain 37    scan_in[37], scan_out[37]                    clk_ring    4,000 / 0 ps    4,000 / 0 ps
scan_en          .                                            .           held at 0       held at 1
test_mode        .                                            .           held at 0       held at 1
resets           rst_core_n, rst_ring_n                       async       section Resets  section Resets
===============  ===========================================  ==========  ==============  ==============

All port paths pass in every mode and corner of record 53. The top's worst
setup path, +84.1 ps at func SS, is one of them: smp_first to the FIFO's
ready register.

scan_en is held by case analysis in both modes, so no sign-off mode times it.
It changes only around a shift at 100 MHz. The flow buffers its net so that it
reaches the 3,733 SE pins of the top and the tiles' scan_en pins within one
1,250 ps period, and the SoC should allow it that period before the first
clock edge after it changes.

Pass-through
------------

sbw_out_data and sbw_out_ctrl equal sbw_in_data and sbw_in_ctrl of two clk_core
edges earlier, through exactly two register stages: the first at the west end
of the north corridor, the second at the east end. check-passthru on record
31's netlist finds all 264 bits through exactly two registers. The stages are
neither held by the stall nor cleared by either reset, so their outputs are
unknown after power-up until two clk_core edges have passed.

Stall and latency
-----------------

out_ready may stay low for any time. The stall is taken from the output buffer
of 16 words, not from out_ready. When the buffer holds 8 or more, stall_q is set
at the next edge and holds the core pipeline at the edge after, from which it
continues unchanged. The FIFO write side, the output handshake, the ring and the
pass-through keep running, and a table write is taken even while the stall
holds a load. The sample FIFO holds 256 pairs, and smp_ready falls when it is
full or holds four sector markers.

The latency bound of 560 cycles holds for a sector begun from idle, with no
stall and no gap between its pairs or before the pair that ends it. A gap
delays the decisions of the block before it, and a sector started by smp_first
waits behind the flush and load of the one before.

=====================================  ==================  ========  ==================================
Figure                                 Value               Limit     Run
=====================================  ==================  ========  ==================================
latency, pair taken to decided bit,    527 cycles          560       bench ``test=workload``, 3eb05cb
sector begun from idle, no stalls or
gaps
sector of 34,000 steps, first pair to  34,278 cycles       34,500    bench ``test=workload``, 3eb05cb
last word
last word after the smp_last edge      278 to 281 cycles   300       bench, Schladming-VD specification,
                                                                     section Traceback
output under random stalls and gaps    equal to the model  bit for   bench ``test=stalls``, 3eb05cb
                                                           bit
stall_q to the 93 gate enables of      +160.9 ps setup SS  0         check-timing, record 53
each tile, 37 top gates and the 14     +162.4 ps hold FF
macro enables, flat
=====================================  ==================  ========  ==================================

Scan
----

Full scan at both levels, 38 chains at the top ports. Chains run per clock
domain and are stitched by location after placement, so their length and order
are written by the layout flow beside each database.

==========================  ===============  ========  ==========================  ===========
Chains                      scan_in and      Clock     Flops                       Inverting
                            scan_out bits
==========================  ===============  ========  ==========================  ===========
tile t, its chains 0 to 3   4t to 4t+3       clk_core  365, 365, 365, 364          yes, yes,
                                                                                   yes, no
top                         32 to 36         clk_core  700, 701, 701, 700, 701     no, yes,
                                                                                   yes, no, yes
top                         37               clk_ring  177                         yes
==========================  ===============  ========  ==========================  ===========

The lengths are those of record 36 (tile) and record 39 (top), and
check-scan shifts every chain of both final netlists of those records. ASAP7 scan
flops have only an inverting output, so a chain of odd length shows the
complement of its input at scan_out.

=====  =========  =======  ===============================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  ===============================================
func   0          0        clk_core 800 MHz, clk_ring 100 MHz
shift  1          1        both 100 MHz, every clock gate open
=====  =========  =======  ===============================================

- The six flops of the three reset synchronizers (rst_core_n on clk_core,
  rst_ring_n on clk_ring and on clk_core) have an asynchronous reset and no scan
  twin in the kit, so they are on no chain.
- Sign-off times only these two modes. A capture cycle (test_mode high,
  scan_en low) is timed in neither.

Two detectors on alternate sectors
----------------------------------

The SoC carries two detectors and gives them alternate sectors to cover the
1.5 Gb/s media rate. A detector takes a new sector only when the previous one
has been flushed and its tiles hold the current configuration. Between two
sectors on one detector the SoC must:

- End each sector with smp_last. A sector ended by smp_first instead waits in
  the FIFO behind the flush and the load, and the 300-cycle bound on its last
  word does not hold.
- Write the next sector's CONFIG (penalty, response set) and any table words
  over the ring before offering its first pair. Any write marks the
  configuration changed, and the tiles are loaded again (Schladming-VD
  interface note, section Loads) before smp_ready rises. A write that ends during a sector affects only later
  sectors.
- Offer the next first pair with smp_first and wait for smp_ready. A pair
  without smp_first while the detector is idle is dropped and sets STATUS
  bit 1. The SoC must not count on a fixed gap after smp_last.
- Take every word up to the one with out_last. With out_ready high it leaves
  within 300 clk_core cycles of the edge that takes smp_last.

One sector of 34,000 steps takes 34,278 cycles on one detector, so each
detector has a sector's time for its flush, load and configuration while the
other decodes.

Known limits
------------

- The kit gives the SRAM macros one typical timing view and no layout. Every
  figure that rests on them (paths through the SRAMs, their hold at FF, the
  macros' share of the power and of the IR drop) is an estimate. The GDS holds
  them as empty cells, and DRC and LVS take them as their LEF pins, so the
  SoC's own DRC and LVS must supply their layouts.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
  pins and extracted no device. The DRC deck ran on 134 of the top's 666
  windows, as sign-off samples them, and the kit has no antenna rules.

Thin margins:

===========================  ===========  ========  ==========
Margin                       Figure       Limit     Run
===========================  ===========  ========  ==========
top hold, func FF            +9.2 ps      0         record 53
top VSS drop                 1.87%        2.0%      record 53
tile setup, func SS          +1.5 ps      0         record 52
top port skew, clk_core FF   45.2 ps      62.5 ps   record 53
clk_core skew, SS            82.3 ps      100 ps    record 53
data slew, _28526_ Y         272.2 ps     320 ps    record 53
===========================  ===========  ========  ==========

Open items:

- The figures above are release 1.2's (run record "Release 1.2 build").
  Against 1.1 the top takes ring table writes while the stall holds a load,
  holds the core's request synchronizer cleared while both resets meet, and
  a stage after the ECO moves the logic cells of setup paths under 12 ps at
  SS to SLVT without touching a wire (13 cells in record 53).
- From an empty build folder the layouts took 208 min to the top's GDS and
  ``make signoff`` 254 min on the machine of record 51. On the machine of
  record 53 the layouts took 375 min. Each level's sign-off takes 12 to 61
  min a run, and a release needs two runs a level.
- The top's flow and sign-off read the tile's hand-off Liberty, the same
  views that the SoC gets.
- The neighbor loop's budget split moved 20 ps to the launch tile
  (Schladming-VD specification, section Timing budgets). The loop's total is
  unchanged.
- Two mutants survive that no port-level test reaches: the FIFO's write clock
  edge and one engine's issue flag.
