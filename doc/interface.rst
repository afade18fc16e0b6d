Schladming-VD interface
=======================

The detector decides one bit per clk_core cycle from the equalized samples of
two readers. This note gives what is seen at the ports of ``vd_top`` and of the
hardened tile ``vd_tile``, the register map of the configuration ring, and the
outcome wherever two requests meet on one resource. The algorithm, the
pipeline and the floorplan are in the Schladming-VD specification.

All ports are sampled and driven on the rising edge of their clock. A transfer
on a valid/ready link happens at an edge where both are high.

Top ports
---------

=================  =====  ===  =========  ==============================================
Port               Width  Dir  Clock      Use
=================  =====  ===  =========  ==============================================
clk_core           1      in   .          core clock, 800 MHz (100 MHz in shift)
clk_ring           1      in   .          ring clock, 100 MHz, asynchronous to clk_core
rst_core_n         1      in   async      core reset, active low
rst_ring_n         1      in   async      ring reset, active low
smp_valid          1      in   clk_core   sample pair offered
smp_data           16     in   clk_core   reader 0 in [7:0], reader 1 in [15:8], two's complement
smp_first          1      in   clk_core   first step of a sector
smp_last           1      in   clk_core   last step of a sector
smp_ready          1      out  clk_core   the detector takes the pair at this edge
ring_si            1      in   clk_ring   ring serial input
ring_shift         1      in   clk_ring   shift the ring frame by one bit
ring_upd           1      in   clk_ring   act on the ring frame
ring_so            1      out  clk_ring   ring serial output
out_valid          1      out  clk_core   decided word offered
out_data           32     out  clk_core   decided bits, bit 0 is the earliest step
out_offset         3      out  clk_core   traced offset state of the word's last valid bit
out_last           1      out  clk_core   the sector's final word
out_count          5      out  clk_core   number of valid bits minus one
out_ready          1      in   clk_core   downstream takes the word at this edge
sbw_in_data        256    in   clk_core   pass-through data, west
sbw_in_ctrl        8      in   clk_core   pass-through control, west
sbw_out_data       256    out  clk_core   pass-through data, east
sbw_out_ctrl       8      out  clk_core   pass-through control, east
test_mode          1      in   static     synchronizer and reset bypass for test
scan_en            1      in   clk_core   scan shift enable, both clocks
scan_in            38     in   both       scan chain inputs
scan_out           38     out  both       scan chain outputs
=================  =====  ===  =========  ==============================================

Scan chain bits 0 to 31 run through the tiles (tile ``t`` has chains
``4t`` to ``4t+3``), bits 32 to 36 are the top's clk_core chains and bit 37 is
the clk_ring chain. In the RTL the scan outputs are tied low; the chains are
stitched after placement.

Sample link
-----------

A pair is taken at each edge where smp_valid and smp_ready are both high. The
link side of the detector is in one of three states.

========  =========================================  ==========================================
State     smp_ready                                  Pair taken
========  =========================================  ==========================================
idle      high once the previous sector is flushed,  with smp_first: starts a sector. Without
          the tiles hold the current configuration   smp_first: dropped, status bit 1 set
          and the sample FIFO is empty. Its words
          may still wait in the output buffer
sector    high while the FIFO has room for a pair    written to the FIFO. smp_last: go to wait.
          and fewer than four sector markers         smp_first: ends the running sector at the
                                                     previous step, status bit 0 set, and
                                                     starts a new one
wait      low                                        none. Goes to idle when smp_ready rises
========  =========================================  ==========================================

A pair with both smp_first and smp_last is a sector of one step. smp_ready is a
register output and is low during a core reset and until the first load after
it has finished.

The FIFO holds 256 pairs. It only fills when the output is stalled, or when a
sector is started by smp_first without the previous one ending, since that new
sector then waits in the FIFO behind the flush and the load. Each pair with
smp_first or smp_last holds one of four sector markers until it is read.

Decided output
--------------

A word is sent on ``out_*`` with out_valid high and is held until out_ready is
high at an edge. Each sector of L steps gives ceil(L/32) words in step order.
Bit ``i`` of out_data is step ``32w + i`` of the sector for word ``w``. Only the
final word of a sector can be partial.

============  =====================================================================
Field         Value
============  =====================================================================
out_data      decided bits a[n]; bits above out_count are 0
out_offset    offset state of the traced state at the word's last valid step
out_last      1 on the sector's final word
out_count     31, or (L - 1) mod 32 on the final word
============  =====================================================================

Words of a sector that was ended by a core reset are never sent, except those
already sent before the reset.

out_ready may stay low for any time. The core then stalls: the output buffer
holds 16 words and the core pipeline stops, in the second cycle after the buffer
reaches 8 words, at a state from which it continues unchanged. The decided bits
never depend on stalls or on gaps in the sample stream.

Register ring
-------------

The ring is an 80-bit shift register on clk_ring. Several devices are chained
from ring_so to ring_si, and the host shifts one frame through each device,
then pulses ring_upd for one clk_ring cycle so that every device acts on its
frame.

=========  ========  ==============================================
Field      Bits      Meaning
=========  ========  ==============================================
op         79:72     0 none, 1 register write, 2 register read, 3 table write; others none
address    71:64     register address, or table word address for op 3
data       63:0      write data, or read data after the update
=========  ========  ==============================================

At an edge with ring_shift high and ring_upd low the frame moves one bit towards
bit 0: ring_si enters bit 79 and ring_so shows bit 0, so the host sends bit 0
first. ring_upd wins over ring_shift at the same edge. A read replaces the data
field at the update and leaves op and address as they were. Any other op leaves
the frame unchanged.

Registers
~~~~~~~~~

=======  ======  ======  ==================  ===================================================
Address  Name    Access  Reset               Fields
=======  ======  ======  ==================  ===================================================
0x00     CONFIG  RW      penalty 16, set 0   [5:0] penalty, [11:8] response set
0x01     STATUS  R, W1C  0                   [0] smp_first inside a sector, [1] pair dropped
                                             while idle, [2] ring update while busy
=======  ======  ======  ==================  ===================================================

Other bits of CONFIG read 0. A read of CONFIG returns the ring's copy, which a
write that is not ignored changes at its update. A response set above 11 is used
as set 11 and reads back as written.

Reads of other addresses return 0. A write to another address starts no
transfer. While a transfer runs, it sets STATUS bit 2 like any update with op 1.

A table write (op 3) stores data in table word ``address``. Set ``s`` occupies
words ``20s`` to ``20s + 19``: word ``20s + 4i + w`` holds calibrated point
``i`` (0 to 4) and word ``w`` (0 to 3). In each word, byte ``2j`` is reader 0
and byte ``2j + 1`` is reader 1 of transition ``4w + j``. Words 240 to 255 are
stored but never read.

Transfer to the core
~~~~~~~~~~~~~~~~~~~~

A CONFIG write, a STATUS write and a table write are handed to clk_core by a
four-phase request and acknowledge through two-flop synchronizers, with the
data held until acknowledged. A transfer ends within 12 clk_ring cycles of the
update unless a sector load reads the table at that time, which delays a table
write by at most 60 clk_core cycles whatever out_ready does. While the stall
holds a load, a table write is taken at once, and the load runs again after it.

An update with op 1 or 3 that comes while the previous transfer has not ended is
ignored and sets STATUS bit 2. A host that shifts whole frames between updates
meets this only around a core reset. The core reset starts the ring's CONFIG
transfer, which stands until the core has left reset and taken it, and ends
within 12 clk_ring cycles after the core leaves reset. Every update with op 1
or 3 before then is ignored and sets STATUS bit 2, and a CONFIG write among them
leaves the ring's copy unchanged.

CONFIG and the table take effect at the next load. Any CONFIG write and any
table write marks the configuration as changed, so the tiles are loaded again
before the next sector starts. A write that ends while a sector runs therefore
affects only the sectors after it. A sector started by smp_first inside a
sector waits for the flush and the load, and uses every write that ended before
that load finished, even one that ended after its first pair was taken.

STATUS bits 0 and 1 are set in the core at the edge that takes the pair, and
reach the ring through two-flop synchronizers, so a read shows them up to 3
clk_ring cycles after they are set.

Loads
-----

A load reads the 20 table words of the response set, interpolates them to the
expected values of every tile and writes the penalty. It takes
4 x NUM_OFFSETS + 8 clk_core cycles (40 at NUM_OFFSETS = 8, 32 at 6) and runs

- after a core reset, once the ring has sent its CONFIG again,
- after the last step of a sector has left the branch-metric stage, and
- whenever the configuration has changed since the last load, while no sector
  runs.

smp_ready stays low until a load with the latest configuration has ended. A
load runs under a stall exactly as the rest of the core pipeline does.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer followed by two further flops. The first rising edge of its clock
after the pin falls still acts normally, so a ring_shift or ring_upd at it is
obeyed and a pair or word can still be transferred at it. The domain's
registers take their reset values at the second edge, and the domain leaves
reset at the fourth rising edge after the pin rises. smp_ready and out_valid
are masked by the domain reset, so they are low from just after the first edge.
In test_mode the pins act on their domains directly.

============  ==========================  ==============================================
Reset         Minimum low time            Effect of this reset alone
============  ==========================  ==============================================
rst_core_n    8 clk_core cycles           Clears the core pipeline, the FIFO, the
                                          output buffer, the sticky bits 0 and 1 and
                                          the core's copy of CONFIG. smp_ready and
                                          out_valid are low while it lasts. The running
                                          sector is dropped. The response table keeps
                                          its contents. The ring then sends its
                                          CONFIG again and the core loads it. Updates
                                          with op 1 or 3 are ignored until that
                                          transfer ends (section Transfer to the
                                          core).
rst_ring_n    8 clk_ring cycles           Clears the ring frame, the ring's CONFIG copy
                                          and STATUS bit 2. Decoding goes on with the
                                          configuration already in the core.
============  ==========================  ==============================================

The ring ignores ring_shift and ring_upd at the first four rising edges of
clk_ring after rst_ring_n rises and obeys them from the fifth, provided the
release does not fall within the synchronizer's setup window of the first edge,
in which case it obeys them from the sixth.

A transfer from the ring to the core that meets a reset of one side is either
completed once or dropped. A core reset during a transfer leaves the request
standing, so the core performs it once after the reset. A ring reset clears the
request at its second clk_ring edge. The core may still perform the transfer
before then, and a write that the core has performed stays done.

rst_ring_n is also synchronized to clk_core, so the core sees the ring's reset
from the first clk_core edge after the pin falls. When it sees it while it is
itself in reset, the core takes no request until the ring's reset has ended.
This happens when rst_ring_n falls while rst_core_n is low, or within two
clk_core cycles after it rises. A transfer still standing is then dropped,
whatever the ring held before, and once both have left reset the ring sends its
CONFIG, which is the reset value.

At power-up the ring holds no written CONFIG until rst_ring_n has acted. A core
reset that ends before the ring's reset begins takes the ring's power-up copy,
and may perform a table write or STATUS clear that the ring's power-up state
requests. The ring reset that follows leaves that CONFIG in the core, as every
ring reset alone does, so the core decodes with a configuration that CONFIG
does not read back. At power-up the SoC therefore resets the ring first or lets
the resets overlap as above, or writes CONFIG after both resets.

The pass-through keeps running during both resets.

Pass-through
------------

sbw_out_data and sbw_out_ctrl equal sbw_in_data and sbw_in_ctrl of two clk_core
edges earlier, through exactly two register stages. They are not held by the
stall and not cleared by either reset.

Scan and test
-------------

============  ============================================================
Mode          Settings
============  ============================================================
func          test_mode 0, scan_en 0
shift         test_mode 1, scan_en 1, clk_core and clk_ring at 100 MHz
============  ============================================================

With scan_en high every flop takes its scan input and every clock gate is
open. ASAP7 scan flops have only an inverting output, so a chain of odd length
shows the complement of its input at scan_out. Chain lengths and order are
written by the layout flow beside each database.

Tile ports
----------

The tile ``vd_tile`` is placed eight times as ``u_tile_0`` to ``u_tile_7``, the
index being the offset state. It has no parameters. All signals are on clk_core.

=============  =====  ===  ================================================================
Port           Width  Dir  Use
=============  =====  ===  ================================================================
clk_core       1      in   clock
rst_n          1      in   synchronous reset, active low
stall          1      in   hold every register at this edge
smp_valid      1      in   a step enters the tile
smp_pair       16     in   reader 0 in [7:0], reader 1 in [15:8]
smp_first      1      in   the step is the sector's first
ld_valid       1      in   load one word of expected values into this tile
ld_addr        2      in   word index w
ld_data        64     in   expected values, bytes as in a table word
penalty        6      in   offset-change penalty, stable while a sector runs
edge_lo        1      in   no lower offset neighbor
edge_hi        1      in   no higher offset neighbor
pm_lo_in       96     in   path metrics of the lower neighbor, state d in [12d+11:12d]
pm_lo_out      96     out  own path metrics, to the lower neighbor
pm_hi_in       96     in   path metrics of the higher neighbor
pm_hi_out      96     out  own path metrics, to the higher neighbor
dec_valid      1      out  dec holds the decisions of a step
dec            24     out  decision p of state d in [3d+2:3d]
best_pm        12     out  lowest path metric of the tile
best_state     3      out  its data state, lower d on a tie
scan_en        1      in   scan shift enable
scan_in        4      in   scan chain inputs
scan_out       4      out  scan chain outputs
=============  =====  ===  ================================================================

Timing at the tile ports, counted in clk_core edges at which stall is low:

- A step with smp_valid high at edge E gives dec_valid and dec after edge E+4,
  and best_pm and best_state of the same step after edge E+6.
- pm_lo_out and pm_hi_out are the path metric registers, which change after
  edge E+4 of each valid step.
- ld_valid at an edge writes word ld_addr. A load must not meet a valid step
  that is still in the tile's branch-metric stages (edges E to E+3).
- At an edge with stall high no register of the tile changes. stall reaches the
  clock-gate enables of the tile, not every flop.
- At an edge with rst_n low the valid pipeline is cleared. The expected values
  and the path metrics keep their state.

Shared resources
----------------

=================================  ================================================================
Requests that meet                 Outcome
=================================  ================================================================
ring table write and sector load   The load reads first, unless the stall holds it. The write
                                   then marks the configuration changed, so another load
                                   follows before the next sector.
CONFIG write during a sector       Stored in the core, used from the next load.
writer and engines on a survivor   Never in one cycle. The writer of step t and the two
bank                               traceback engines always use three different banks. The
                                   flush waits while the other engine reads the bank it needs.
two updates before a transfer      The second is ignored and sets STATUS bit 2.
ends
smp_first inside a sector          The running sector ends at the previous step, STATUS bit 0.
pair without smp_first while idle  Dropped, STATUS bit 1.
sector ended by smp_first at a     The flush decodes the final block only, so no block is sent
block boundary                     twice.
core reset during a ring transfer  The transfer is completed once after the reset, unless the
                                   ring's reset reaches the core while it is in reset.
ring reset during a ring transfer  The transfer is dropped, or stays done if the core
                                   performed it before the ring's second edge.
stall while idle                   No effect on the link, which stays ready.
stall during a load                The load stops with the core and continues unchanged. A
                                   table write during the stall is taken at once, and
                                   another load follows this one.
stall during a sector              Pipeline, survivor access and engines stop together. The
                                   FIFO keeps filling until full.
stall during a flush               As during a sector. smp_ready stays low until the flush and
                                   the load have ended.
=================================  ================================================================
