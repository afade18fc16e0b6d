Own sign-off checks
===================

The signoff command times each level on its own and leaves flat timing, skew
across the hierarchy, the SLVT share, the flat utilization, the pass-through's
register count, a four-state run and the scan shift to the project. Each of these
is a short script behind a make target. All of them read what ``signoff run``
writes under its out folder (``SIGNOFF_OUT``, by default ``build/signoff``): the
final netlist ``LEVEL/layout/final.v``, the database ``LEVEL/layout/final.odb`` and
the parasitics ``LEVEL/parasitics/CORNER.spef``. ``make signoff`` builds both
levels to GDS, runs ``signoff run`` on vd_tile and vd_top, then every target below,
and fails if any step failed. It prints its wall time.

==================  ==========================  ===============================================
Target              Script                      Fails when
==================  ==========================  ===============================================
check-timing        scripts/flat_timing.tcl     a neighbor loop pair or a stall path has
                                                negative setup or hold slack, at SS or FF
check-skew          scripts/clock_skew.tcl      clk_core arrivals at the flops of top and
                                                tiles spread over 100 ps, or two neighbor
                                                tiles over 50 ps, at SS or FF
check-slvt          scripts/slvt_share.py       more than 28% of a level's cells are SLVT
check-utilization   scripts/utilization.tcl     the tile is below 60% or the flat top below 52%
check-passthru      scripts/passthru_stages.py  any sbw_in bit reaches its sbw_out bit through
                                                other than two registers, or reaches anything else
check-xprop         scripts/xprop_tb.sv         smp_ready, out_valid, out_last or ring_so is
                                                unknown after reset, or sbw_out_ctrl after two
                                                cycles
check-scan          scripts/scan_shift.py       a chain of either final netlist does not shift
check-sources       scripts/power_sources.tcl   the feed points of either sign-off configuration
                                                differ from those that the top's floorplan gives
==================  ==========================  ===============================================

A missing file, tool or report section stops each script with an error, and make
fails.

Flat timing and skew
--------------------

scripts/flat_design.tcl loads one corner in an OpenSTA session: the kit's Liberty
and the macros' typical views, both final netlists linked under vd_top, the top's
SPEF and the tile's SPEF once for each of the eight instances (``read_spef
-path``), then the top's functional SDC with propagated clocks and on-chip
variation. It fails if a loaded net is left without parasitics.

- Each neighbor loop is reported in both directions, tile o to o+1 through
  pm_hi_out and back through pm_lo_out. OpenSTA finds no path through two
  hierarchical pins on one net, so the path is taken through the launch tile's
  pins to the capture tile's register inputs.
- The stall paths start at the single stall_q register and end at every clock-gate
  ENA pin (checked at the gate's clock pin) and at the 14 macro enables (ce_in of
  13 SRAMs, ren_in of the FIFO). Each tile and the top must have at least one gate
  reached, and every macro enable.
- Skew is the spread of the late clock arrival at the clock pins of every flop,
  macros aside. The neighbor figure is the larger of the latest arrival in one tile
  against the earliest in the other, both ways.
- A report frees the path ends of earlier searches, and OpenSTA 3.1 aborted when
  the script read one afterwards. The script keeps only slacks and pins between
  reports.

Hold buffers of the top
-----------------------

``make hold-buffers HOLD_ODB=build/vd_top/final.odb`` counts the top's hold
buffers (the instances named hold*, as repair_timing names them) by the path
that each one serves. It is not one of the sign-off checks, and ``make signoff``
does not run it. scripts/hold_buffers.tcl times the database at FF as the
flow's stages do: the functional SDC with scan_en free and the clock tree built,
propagated clocks, and the SPEF beside the database where there is one
(5_route.spef, final.spef), or else placement estimates. The table and one line
per buffer go to ``build/checks/hold_buffers/NAME.rpt``.

- A buffer's output is followed through buffers and inverters, other hold
  buffers among them, to the pins and output ports that it feeds. Each such pin
  is timed once, for the worst hold path to it, or through it where the pin lies
  inside logic. The worst of these paths is the buffer's path.
- A register's clock branch is the first bin buffer (clock_bin_*) or clock
  gate, clone or not, met on the way from its clock pin back to the port. The
  registers of clk_ring, which has no bins, share one branch.
- The reset synchronizer registers are those with an asynchronous set or clear,
  and the registers whose D pin these reach through buffers and inverters alone.
- A scan hop uses the kit's SI pin, and a clock gate is an ICG cell.

The first rule that matches the buffer's path decides its class.

==========================================  ==========================================
Class                                       Start and end of the worst hold path
==========================================  ==========================================
tile port to tile port                      a vd_tile pin to a vd_tile pin
top into tile port                          any start to a vd_tile pin
tile port into top                          a vd_tile pin to any end
into SRAM pin                               any start to a fakeram or fakeregfile pin
SRAM output into top                        such a macro to any end
to output port                              any start to an output port
reset synchronizer or asynchronous pin      a reset synchronizer register to any end,
                                            or any start to an asynchronous pin
input sbw_in_*, input smp_*, other input    that input port to a top register
scan hop, one clock branch                  a register to an SI pin on its own branch
scan hop, across clock branches             a register to an SI pin on another branch
register to register (D)                    a register to a D pin
register to clock gate enable               a register to an ICG pin
==========================================  ==========================================

The script fails on a missing database, Liberty or LEF, and on any buffer whose
output reaches no pin, whose pins have no hold path, or whose path matches no
rule. A database without hold buffers passes, and the script says so.
``HOLD_ARGS=--break`` disconnects the first hold buffer's output before timing,
which must fail.

First run, before the final layouts
-----------------------------------

The run records of records 28 to 31 give the checks' results on those builds'
final layouts. The latest is in the run record "vd_top: closure stage on the
routed ECO", section Own checks, where every check passes. This section, the four-state run and the list of what was
not run record the first run. The list of checks seen to fail still holds.

No final database existed then. We wrote netlists with ``write_verilog`` and
estimated SPEF (``estimate_parasitics -placement``, the same file at both corners)
from the tile's clock tree stage (4_cts.odb, older than its current placement) and
the placed top (3_place.odb, no clock tree), under build/checks/dev, and pointed
``SIGNOFF_OUT`` there. The top's clock is one estimated net without buffers, so
the tiles' flops see the edge between 2.6 and 5.1 ns late. The timing and skew
figures below show that, not the design.

==================  ============================================================
Check               Result
==================  ============================================================
check-timing SS     FAIL, 36 items. Loops: 4 of 14 setup pairs pass, worst
                    -1,308.0 ps (tile 4 to 5). Stall: every tile 93 of 93 gate
                    enables, top 18 of 38, macros 14 of 14; worst setup
                    -3,819.2 ps at u_table.u_gate_result
check-timing FF     FAIL, 32 items, worst loop hold -1,133.3 ps (tile 1 to 2)
check-skew SS       FAIL, clk_core 4,882.2 ps over 15,129 flops; inside one tile
                    19.5 ps; neighbor tiles 170.5 to 946.5 ps
check-skew FF       FAIL, clk_core 3,309.3 ps; neighbor tiles 160.2 to 861.5 ps
check-slvt          pass, tile 0.0% of 22,484 cells, top 0.0% of 22,182
check-utilization   tile 61.5% pass; top 49.5% flat FAIL against 52%, 77.2% by
                    the tool's count (8 tile footprints of 4,883 um2)
check-passthru      pass, 264 bits through exactly two registers
check-xprop         FAIL, see below
check-scan          pass on the placed netlists: tile 4 chains (365, 365, 365,
                    364 flops) in 91 s, top 38 chains (6 own, 32 through the
                    tiles) in 563 s
==================  ============================================================

Each check seen to fail
-----------------------

================  ================================================================
Check             Bad input and what it printed
================  ================================================================
timing, skew      The placed top above (no clock tree): negative slacks and
                  skew, exit 1. With SIGNOFF_OUT pointing to an empty folder the
                  session stops with ``.../layout/final.v is missing``.
slvt              A copy of the tile's netlist with every LVT cell renamed to SLVT:
                  ``FAIL slvt_vd_tile: 99.6% of 22484 cells, at most 28%``
utilization       The placed top, ``FAIL utilization_top 49.5% flat``. A missing
                  database stops it with ``final.odb is missing``.
passthru          A copy of the top's netlist in which the loads of the first
                  stage of sbw_data bit 5 take that flop's D net:
                  ``sbw_in_data[5] reaches {'sbw_out_data[5]': {1}}``, exit 1
xprop             ``XPROP_ARGS=+no_reset``: out_last unknown in 4,044 cycles,
                  ring_so in 502, no word leaves, FAIL
scan              ``--cut`` on the tile (SI of a middle flop of chain 0 tied
                  low): ``chain 0 ... measured no shift: FAIL``, exit 1
sources           The top's configuration with the first feed point moved from
                  x = 28.860 to 128.860 um: ``Files signoff/vd_top.toml and
                  build/checks/sources/signoff/vd_top.toml differ``, exit 2
================  ================================================================

Four-state run
--------------

The run is vd_top's RTL with our macro models (memories start unknown), a model of
the ICG cell, both resets held for their minimum of 8 cycles and released
together, then one sector of 300 random pairs under random out_ready. The table
is never written, so the loaded expected values, metrics and decisions stay
unknown, and only the control outputs are judged.

Icarus 13 rejects the committed RTL. vd_traceback.sv has twelve lines that select
bits of an element of a packed array indexed by a loop variable (lines 198, 214,
268, 284, 285, 289, 301, 370, 371, 373, 395 and 401, for example
``issue_step[e][6:0]``), and elaboration stops on each. The RTL is unchanged, so
check-xprop fails at compilation. We tried a rewrite of the twelve lines with
size casts (``7'(issue_step[e])``, ``3'(current[e] >> 3)``) in a copy:

- yosys (read_slang, equiv_make, equiv_simple and equiv_induct) proved the copy
  equivalent to the original, 1,400 of 1,400 equivalence points.
- The bench under Verilator failed 10 of its runs with the copy (wrong traced
  offsets). A small Verilator test shows that it evaluates a sized cast of a shift
  such as ``24'(read_tiles[e] >> 24 * (current[e] >> 3))`` on the truncated
  operand, so such a rewrite is not neutral across the tools, and is not proposed.

With the copy, the run finds one real fault:

============  =====================  ===============================================
Output        Unknown after reset    Cause
============  =====================  ===============================================
out_last      624 of 653 cycles      the output word register in vd_out has no
                                     reset and stays unknown until the first word
smp_ready     0
out_valid     0
ring_so       0
sbw_out_ctrl  0
============  =====================  ===============================================

A second copy with out_last cleared by core_reset passes. The fix in vd_out and an
Icarus-readable form of the twelve lines belong to the RTL's owners.

Not run in the first run
------------------------

- Every check on the final layouts, which did not exist yet, and ``make signoff``
  itself. The flat timing and skew figures above carry no meaning for the design.
- The scan shift on the final netlists. It used the placed netlists, whose chain
  files were being rewritten by placement runs at the same time.
