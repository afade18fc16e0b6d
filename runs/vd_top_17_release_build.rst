Release 1.2 build
=================

Records 52 (tile) and 53 (top). A fresh clone, with build/ an empty link to a
cache folder, the lock beside the clone and THREADS = 8. The tile was built
first, from 18:50, with ``make build/vd_tile/final.gds
build/vd_tile/abstract.done`` on 2e93350, whose tile inputs equal those of
every later commit. ``make signoff`` then ran in the same clone and build
folder from 19:46 on 92b9262. It found the tile's stages current and built
the top from its RTL. The top's first sign-off failed, and the clone was
moved on to the swap stage and the crossing entry below. A second ``make
signoff`` from 01:15 on ce82a6b ran only the new swap stage, the final stage
and the sign-off runs, and stopped with the session before the top's
sign-off ended.

In the next session the clone was moved on to 1911144, which changes only
documents, and every stage stamp still matched its inputs, so no stage ran
again. The top's record and ``--release`` runs, check-scan and ``make
views`` then ran on the same build folder. Both levels say SIGNOFF PASS,
with and without ``--release``.

What changed
------------

Commit 1b261a7 changes the top's RTL for findings P1 and P2 of the design
review. The tile is not touched.

- vd_table takes a ring table write while the stall holds a load, where it
  had waited for the load's reads to end. A write taken then may replace the
  stalled read, so the load captures a stale word, but every write marks the
  configuration changed and another load follows before the next sector.
- A reset synchronizer of rst_ring_n on clk_core (u_reset_ring_core) tells
  vd_ring's core side when the ring is in reset. When the ring's reset
  reaches the core while the core is in reset, the core's request
  synchronizer stays cleared until the ring's reset ends.

Both faults have tests that fail on 2e93350's RTL and pass on 1b261a7's. The
run ``test=tablestall`` of the top bench saw 12 wrong words before the mend,
and the bench ``vd_top_reset_tb`` saw 20 of 20 trials wrong in both of its
runs. They stand as further benches in the top's sign-off configuration,
which runs them in its coverage and mutants checks. The held bench's twelve
runs pass on both RTL versions. The change adds five flops to the top.
Synthesis gave 21,075 cells.

First sign-off and the fixes
----------------------------

The first sign-off of the top, on the final database of the ECO stage,
failed two checks:

::

    FAIL  slack        41 of 42 items passed, 145 s
            fail setup/func/SS: -0.005295 ns (at least 0), smp_first to u_smp_fifo.ready_q$_SDFF_PP0_/D; 1 of 10634 endpoints miss, by 0.005295 ns in all
    FAIL  crossings    6 of 7 items passed, 192 s
            fail synchroniser/config_valid: u_ring.request_q to u_ring.u_sync_request.sync_q[0]: logic between stage 1 (u_ring.u_sync_request.sync_q[0]) and u_ring.u_sync_request.sync_q[1] takes u_ring.joint_reset_q (a clear or an enable goes under gated_by)

- Setup. smp_first passes five hold buffers and ten logic cells to the
  FIFO's ready register. The ECO's clock balance took a stage off the
  capture branch (clock_bin_0_1, 4 to 3 stages), which cost the path its
  margin. Rerouting the top takes over two hours on this machine, so we
  added a stage after the ECO that keeps every wire (0c2a3ec,
  flow/vd_top/swap.tcl). It moves the logic cells of each path under 12 ps
  at SS from LVT to SLVT, which has the same layout and pins. Hold buffers,
  registers, clock cells and scan enable paths stay, and a swap that takes
  the worst hold under 3 ps is taken back. On this database it swapped 13
  cells on the one path, from -1.4 ps to +88.0 ps in the stage's own timing.
- Crossings. The clear that holds the core's request synchronizer while the
  resets meet (joint_reset_q) is logic between the synchronizer's stages.
  It is a clear of the receiving clock, made from the ring reset's own
  synchronizer, and the configuration now names it in gated_by (ce82a6b).

::

    swap: 168 endpoints under 12.0 ps, WNS -24.2 ps, worst hold 4.4 ps
    swap: u_smp_fifo.ready_q$_SDFF_PP0_/D from -1.4 ps to 88.0 ps, 13 cells to SLVT
    swap: 13 cells to SLVT, WNS -24.2 ps, worst hold 4.4 ps

The other 167 endpoints under 12 ps are scan enable pins, which the flow
times in its func SDC with scan_en free and sign-off times in shift mode.

Stage wall times
----------------

==========================================  ========  ========
Step                                        start     minutes
==========================================  ========  ========
tile synthesis, floorplan, placement        18:50     6
tile tree                                   18:56     1
tile route                                  18:57     41
tile ECO, final, GDS, views                 19:38     8
top synthesis (beside the tile)             18:56     1
top floorplan                               19:46     1
top placement                               19:47     6
top tree                                    19:53     11
top route: global route and repair          20:04     23
top route: detailed route                   20:27     134
top extraction, ECO balance and repair      22:41     7
top ECO: detailed route                     22:48     137
top final, picture, GDS                     01:05     3
top sign-off, first record run              01:08     7, stopped
top swap stage, final, GDS                  01:15     4
tile sign-off, record and release runs      01:19     25
top sign-off, record run                    01:46     over 38, unfinished
top sign-off, record run, next session      03:56     34
top sign-off, release run, beside it        03:56     61
check-scan and views, beside it             04:31     16
==========================================  ========  ========

This machine routes much more slowly than record 51's. The two detailed
routes of the top took 134 and 137 min, against 74.5 and 59.5 min, with no
other job beside them (the first route's second iteration alone took 47 min
at 7.6 cores busy). Both levels reached GDS after 375 min, against 208 min in
record 51.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS vd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 120 s
            setup/func/SS: 0.084072 ns (at least 0), smp_first to u_smp_fifo.ready_q$_SDFF_PP0_/D
            hold/func/FF: 0.00915 ns (at least 0), u_traceback.g_buffer[2].bits[121]$_DFFE_PP_/QN to u_traceback.g_buffer[2].bits[125]$_DFFE_PP_/SI
    PASS  crossings    7 of 7 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 2031 s
    SIGNOFF PASS vd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record run took 34 min at 8 threads. Its ``--release`` run ran
beside it at 4 threads and took 61 min.

=====================  ========  ===============================================
Check                  verdict   figures
=====================  ========  ===============================================
check-vd_tile          pass      pin orders, 0.0% SLVT placed
check-vd_top           pass      pin orders, 0.0% SLVT placed
check-timing           pass      loops +157.2 ps setup at SS, +88.0 ps hold
                                 at FF; stall +160.9 / +162.4 ps
check-skew             pass      82.3 ps at SS, 76.8 ps at FF over 15,182
                                 flops; neighbor tiles within 39.1 ps
check-slvt             pass      tile 0.2%, top 0.1% (13 cells)
check-utilization      pass      top 52.8% flat
check-passthru         pass      264 bits through exactly 2 registers
check-xprop            pass      no output unknown after reset
check-sources          pass      power.sources match the floorplan
check-scan             pass      tile 4 chains, top 38 chains
make views             pass      read-back 0 findings, worst Liberty port
                                 4.5 ps from the netlist (SS)
=====================  ========  ===============================================

Figures against record 51
-------------------------

======================================  ==================  ==================
Figure                                  record 51           record 53
======================================  ==================  ==================
top setup at SS, worst                  +22.6 ps            +84.1 ps
top hold at FF, worst                   +8.0 ps             +9.2 ps
port skew, clk_core, SS / FF            40.1 / 49.3 ps      39.3 / 45.2 ps
data slew, SS / FF                      288.5 / 240.6 ps    272.2 / 259.5 ps
VSS drop                                1.88%               1.87%
hold* instances, tree stage             978                 869
hold* instances, final database         1,693               1,458
top cells (no decaps)                   25,565              25,564
top standard-cell area                  3,518.3 um2         3,526.4 um2
workload power at TT, with the tiles    122.1 mW            122.0 mW
clk_core skew at the flops, SS / FF     89.4 / 82.6 ps      82.3 / 76.8 ps
earliest flop, SS                       497.2 ps            482.4 ps
latest flop, SS                         586.6 ps            564.7 ps
loops, setup SS / hold FF               +155.4 / +87.9 ps   +157.2 / +88.0 ps
both levels to GDS                      208 min             375 min
======================================  ==================  ==================

The skew falls under 1.0's 85.7 ps again because the latest flops come
22 ps earlier, while the ECO's clock trim left the port registers 47.4 ps
ahead of sign-off's mean (record 51: 49.5 ps). The worst setup path is
still smp_first, now with the 13 SLVT cells of the swap stage on it.

Clean rebuild, record 54
------------------------

To see whether the committed files rebuild release 1.2, a fresh clone of
59656af (RTL, constraints and flow equal to ce82a6b's) ran ``make signoff``
from an empty build folder at 05:00, THREADS = 8. The session had to end
before the top's detailed routes, so it reached only the following:

- The tile reached GDS at 05:50. Its final DEF, netlist, LEF and Liberty
  views are byte for byte those of record 52, and its SPEF differs only in
  the header's date. Its record and ``--release`` runs say SIGNOFF PASS (27
  and 28 checks), and the record run rewrote runs/signoff.csv with the same
  figures.
- The top's synthesis netlist and its floorplan, placement and tree
  databases are byte for byte those of record 53. Its routing stage had not
  ended when the session stopped, so the ECO, swap and final stages and the
  top's sign-off of this rebuild did not run.

What failed or went unchecked
-----------------------------

- The top's first sign-off failed slack and crossings (section First
  sign-off and the fixes). The swap stage and the crossing entry are fixes
  after the ECO's route. A clean rebuild runs them in order, but no clean
  rebuild of the top has run from an empty folder past its tree stage
  (record 54), and no one ``make signoff`` ran from start to end.
- The top is still detail-routed twice, and on this machine that alone
  takes 271 min, so ``make signoff`` cannot meet the 4 h aim here.
- Design review P3 (a core reset that ends before the ring's first reset
  keeps the ring's power-up CONFIG) has no fix in the design and no test.
