Schladming-VD design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. A second reading of the plan gave cases
S1 to S6. Each finding below has its failing case, its severity, the fix now in
the specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs, as in the bench's design file.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A table load after smp_first leaves about 50 pairs in the FIFO for the
       whole sector, so the first bit of each block waits about 576 cycles
       against 560, and back-to-back sectors about 780.
     - serious
     - Tiles are loaded before a sector's first pair is taken. smp_ready stays
       low from the taken smp_last until the flush and the load have ended.
     - ``test=workload`` prints the largest latency over every bit;
       ``test=backtoback``.
   * - R2
     - With L a multiple of 128 the regular traceback and the flush both decode
       one block, and with L = 100 the flush decodes block -1.
     - serious
     - No regular traceback for a block whose last step is L-1. The flush
       decodes block m, and m-1 only when m >= 1.
     - ``test=lengths`` (1, 100, 127, 128, 129, 255, 256, 257, 384 and 34,048
       steps) against the model; the model's unit tests on word counts.
   * - R3
     - The flush holds blocks m-1 and m while the other engine still holds
       m-2, but two 128-bit buffers hold 256 bits.
     - serious
     - Three block buffers.
     - ``test=lengths``; an RTL assertion that no buffer bit is rewritten
       before its word has left; the bench's bound of 300 cycles from a
       sector's last pair to its last word.
   * - R4
     - Interpolation end points need w0 = 256, which Q0.8 cannot hold, and
       k = N-1 reads a sixth point.
     - serious
     - value = E[i] + ((w1 (E[i+1] - E[i]) + 128) >>> 8); the last state copies
       E[4].
     - Model unit tests for N = 6, 7 and 8 with values at -128 and 127;
       ``test=config`` with such tables through the RTL.
   * - R5
     - A penalty written mid-sector takes effect at a step set by clock phase
       and stalls, so no model can predict the output.
     - serious
     - Penalty and response set take effect only at a load, between sectors.
     - ``test=stalls`` writes the penalty mid-sector under random stalls and
       bubbles and matches the model.
   * - R6
     - A sector without smp_last never flushes, and a core reset mid-sector has
       no defined outcome.
     - serious
     - smp_first inside a sector ends it at the previous step; a pair without
       smp_first while idle is dropped; both set sticky status bits. A core
       reset drops the running sector.
     - ``test=framing``; ``test=resets`` (core reset at step 500 with the
       upstream still sending).
   * - R7
     - A bank is busy 511 + g cycles per rotation against the writer's return
       after 512, so an engine that starts late meets the writer.
     - minor
     - The engine reads first in the cycle after the last write of its block;
       a traceback reads 255 steps.
     - RTL assertion that no two accesses meet on one bank, active in every
       bench run, including ``test=workload`` (266 blocks at full rate) and
       ``test=sweep`` under long output holds.
   * - R8
     - The ring has no ready output, so shifts right after rst_ring_n rises are
       lost silently.
     - minor
     - The interface note states that the ring ignores the first four clk_ring
       edges after release.
     - ``test=ring``: an update at each edge after release, checked by read
       back.
   * - R9
     - At the first outline the flat utilization is 44 to 45%, not 52%.
     - serious
     - The outline is derived from measured areas. The flat definition stands;
       the utilization script reports both figures.
     - Utilization script on the placed top.
   * - R10
     - The neighbor loop budget left 3.5 ps for derate and skew, and the tile 3
       to tile 4 route turns in the east margin.
     - serious
     - Loop split 120 + 100 + 850 ps, neighbor-tile skew at most 50 ps.
     - Flat timing at SS and FF of the seven neighbor pairs.
   * - R11
     - The stall budget ignored the clock-gate enable setup and the early clock
       at the gate.
     - minor
     - Stall split 350 ps in the top and 450 ps in the tile, checked at the
       gate's clock pin.
     - Flat timing at SS and FF from stall_q to every clock-gate enable and
       macro ce pin.
   * - S1
     - A load that meets a stall loses ld words, because the load sequencer,
       table read and ld bus were not held.
     - serious
     - The load is held by stall_q like the rest of the core pipeline.
     - ``test=stallload`` changes the response set between sectors under dense
       stalls.
   * - S2
     - Rewriting the selected response set while idle did not count as a
       configuration change, so the next sector used the old responses.
     - serious
     - Every table write and every CONFIG write marks the configuration changed
       and forces a load before the next sector.
     - ``test=config`` recalibrates the selected set between sectors.
   * - S3
     - A sector ended by smp_first at a block boundary after a gap sends block
       m-1 twice.
     - serious
     - The flush decodes block m-1 only if no regular traceback started on it.
     - ``test=framing`` (steps 0 to 255, a gap of 1,000 cycles, then
       smp_first); model unit test.
   * - S4
     - A core reset alone clears the core's configuration while the ring keeps
       it, so the next sector uses the defaults.
     - serious
     - After each core reset the ring sends its CONFIG again, and smp_ready
       stays low until a load with it has ended.
     - ``test=resets`` programs a configuration, pulses rst_core_n alone and
       decodes a sector against the model.
   * - S5
     - The asynchronously asserted reset reaches synchronous-reset flops at
       different times around an edge and can corrupt a table write.
     - serious
     - Each synchronizer's output passes two ordinary flops, whose output is
       the domain's synchronous reset. The minimum lengths include them.
     - Crossing check of the sign-off command; ``test=resets`` at minimum
       length.
   * - S6
     - The plan turns the table and FIFO macros by 90 degrees, which the FinFET
       process does not allow.
     - serious
     - Macros are placed at R0, R180, MX or MY only, which the floorplan
       script checks. The south band and the outline are derived again with
       both macros upright.
     - Floorplan check script in CI.

Findings of the hold buffer recovery
------------------------------------

The classification of 1.0's hold buffers (run record "Hold buffer recovery at
the top") gave these faults in the top's implementation plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - Every input counts from the mean clk_core arrival with a minimum delay
       of 0, and at FF the derates on the clock path, the hold uncertainty and
       the repair margin need about 60 ps of input path. The pass-through's
       first stage took 1,886 hold buffers at the tree stage.
     - minor
     - The clock stage clocks such port registers ahead of the rest, and the
       ECO stage sets their lines within sign-off's window and the skew target
       (Schladming-VD specification, section Clock tree of the top).
     - ``make hold-buffers`` on the tree stage (records 40 and 41); sign-off
       check clocks; check-skew.
   * - H2
     - The chains are stitched by location before the clock branches exist,
       so most hops cross between branches. 2,282 hold buffers stood at such
       hops on 1.0's tree stage.
     - minor
     - The clock stage stitches the top's chains again by branch, port
       branches last.
     - ``make hold-buffers`` (records 40 and 41); check-scan.
   * - H3
     - One trunk leaf a column carried every tap of the west column and
       delayed tiles 0 and 7 by about 50 ps after routing, which the clock
       stage, on placement estimates, did not see.
     - serious
     - Two leaves a column, north and south of the middle channel.
     - check-skew, neighbor tiles (record 42).
   * - H4
     - The clock stage aims the port branches 55 ps ahead of its own middle
       of the other branches, on placement parasitics, while sign-off measures
       them against the mean clk_core arrival of the routed top. Record 44's
       port branches came 71.6 ps ahead at SS, beyond the 62.5 ps window, and
       the inputs that they capture kept only +4.6 ps of hold at SS, which
       the flow's two-corner session read as +9.5 ps: its input reference
       pin, picked for SS and FF at once, arrives 4.9 ps after the one that
       sign-off picks at SS.
     - serious
     - The ECO stage sets the port lines on the extracted route, against
       sign-off's mean as sign-off reads it, with 10.5 ps of the window to
       spare. The flow repairs every input against a minimum delay of -6 ps,
       for the reference register that its two-corner session picks
       (Schladming-VD specification, sections Timing budgets and Clock tree
       of the top).
     - Sign-off check clocks, port_skew, and hold at SS and FF (records 44
       and 46).
   * - H5
     - The delay lines are set on placement estimates. In record 44 the
       route stage routed the 27 um tap net of the broadcast unit's control
       gate far longer than its span (33.5 fF, 2.19 kohm), and that branch came 59 ps
       late. With the port registers early, clk_core spread over 159.8 ps of
       the 100 ps allowed.
     - serious
     - The ECO stage sets every delay line again on the extracted route. The
       global route had not seen the detour, so it is no place for the
       lines.
     - check-skew (records 44 and 46).
   * - H6
     - The ECO stage's balance created its new delay stages outside the
       region groups of the pass-through, and legalization keeps a cell out
       of any region whose group it is not in. In record 46 a new stage of
       clock_bin_5_2 stood 24.4 um and 25.9 um from its neighbours, its two
       nets, which the balance had timed with no wire, took about 50 ps, and
       that branch's registers came 62.6 ps after sign-off's mean at SS. The
       port lines' new stages stood 6 to 9 um off and came about 8 ps late,
       which left the pass-through inputs +2.6 ps of hold at SS.
     - serious
     - A new stage joins its root's region group. On record 46's extracted
       route, in a session of its own, no new stage then stands more than
       3.1 um from its neighbours. In record 48 the port registers stand
       28.0 ps (SS) and 44.8 ps (FF) from the mean, and check-skew reads
       72.2 ps at SS.
     - Sign-off check clocks, port_skew at SS, and check-skew (records 46
       and 48).
   * - H7
     - The ECO stage repairs slew on the extracted parasitics, but
       repair_design times the nets that it edits on wire load models, with
       no wire, and leaves the rest as it found them. On record 46's route it
       left 39 data drivers above 80% of the slew limit, among them
       place4581/Y at 276.7 ps, which the ECO's route took to 309.5 ps. A
       driver's own pin also hides its far loads: on record 48's route
       _16924_ read 239.5 ps at its BUFx2 and 304.0 ps at a load 97 um away,
       and sign-off read 306.7 ps there at SS.
     - minor
     - After repair_design, and again after the setup repair, the ECO stage
       judges each data net by its slowest standard-cell pin at SS or FF.
       A driver whose net stands above 256 ps takes the smallest larger
       master of its family that brings the net under, or else the fastest.
       Registers keep their masters. In record 51, 39 drivers took a larger
       master and three nets stayed above 256 ps, and sign-off's worst data
       slew is 288.5 ps at SS (ld_data[43] D) and 240.6 ps at FF.
     - Sign-off check electrical, max slew at SS and FF (records 48 and 51).
   * - H8
     - The placer is free to put an input's port buffer anywhere between the
       pin and the register, and put that of sbw_in_data[141] 84 um from its
       pin. A Liberty view sees such a pin as one lumped capacitance, so the
       top's SS view came 11.3 ps (record 46) and 10.6 ps (record 48)
       optimistic on hold there against the netlist, beyond the 10 ps that
       ``make views`` allows. The SoC's driver also sees the wire.
     - minor
     - The top's placement puts every port buffer at its pin before
       legalization (place_port_buffers_at_pins). In a session of the
       placement stage on record 46's floorplan, two port nets (the clock
       inputs) stayed over 20 um, against 73, with the same worst setup
       (+8.9 ps) and no global-route overflow. In record 51 it moved 673
       port buffers, and ``make views`` read back with no finding.
     - ``make views`` (records 46, 48 and 51).
   * - H9
     - Hold buffers placed by the tree and route stages stay when the ECO
       stage's balance moves the clocks that made them needed. On record
       46's final database 132 of the 1,330 hold buffers carry 30 ps or more
       of hold slack. The input smp_first passes nine in series, ahead of its
       fan-out, and keeps +50.2 ps of hold at FF, while its setup path to the
       sample FIFO's count is the top's worst (+15.5 ps at SS).
     - minor
     - None yet. The ECO stage could take off the hold buffers whose paths
       keep the margin without them, before its own repair. In a probe,
       remove_buffers inside the ECO's incremental global route stopped with
       GRT-0703. Without the incremental route, in a probe session on record
       51's route, removing the 30 hold buffers with 46 ps or more of hold
       slack after the balance took smp_first from +17.3 to +43.7 ps of
       setup at SS in the stage's own timing, and the stage ended with 25
       hold buffers fewer. The route of those edits is the open part.
     - ``make hold-buffers``; sign-off check slack, setup at SS.
   * - H10
     - On record 48's route net6398, a BUFx24 driving 93 scan enable
       loads, read 312.6 ps at FF. The ECO stage's repair_design, timing
       without wire, took 13 of its loads off and left the other 80 behind
       a new BUFx24 (net8432, 25.6 um). After the ECO's route 12 of those
       pins came to 326.9 ps at FF, over the 320 ps limit.
     - serious
     - Ahead of repair_design the ECO stage splits every data net of more
       than 24 standard-cell loads whose slowest pin stands above 256 ps.
       Its loads are halved across the longer side of their box until no
       group has more than 24, and each group gets a BUFx12f at its centre.
       In record 51 this split six nets behind 20 buffers, among them
       net6398 at 341.4 ps, and the top passes sign-off's slew check at FF.
       A stage after the ECO's route that buffered the slow loads and kept
       the neighbours' wires did not route clean (record 49).
     - Sign-off check electrical, max slew at FF (records 48, 49 and 51).

Findings of the port-level tests
--------------------------------

Port-level tests against the interface and integration notes gave these
faults of the top's RTL after release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test
   * - P1
     - With out_ready low from the first pair of a sector of 750 to 774
       steps, the stall holds the load after the sector while it reads the
       table. A table write then waited for the whole stall, the next two
       whole-frame updates were ignored with STATUS bit 2, and the next
       sector was decoded without them.
     - serious
     - A table write is also taken while the stall holds the load. It may
       replace a stalled read, and the write marks the configuration
       changed, so another load follows before the next sector.
     - Extra bench run ``test=tablestall``.
   * - P2
     - Both resets at their minimum lengths, together or the core's 2.5 ns
       ahead, with a CONFIG request standing in the ring. The core left
       reset before the ring cleared its request at its second clk_ring
       edge, and took a configuration that CONFIG does not read back.
     - serious
     - rst_ring_n has a synchronizer on clk_core. When the ring's reset
       reaches the core while the core is in reset, the core's request
       synchronizer stays cleared until the ring's reset ends.
     - Extra bench ``vd_top_reset_tb``.
   * - P3
     - At power-up a core reset that ends before the ring's first reset
       takes the ring's power-up CONFIG. The ring reset that follows keeps
       it in the core, so the core decodes with a configuration that nobody
       wrote and CONFIG does not read back.
     - serious
     - None in the design. ``test=resets`` requires that a core reset alone
       keeps the written configuration (the core takes the ring's copy) and
       that a ring reset alone, and a ring reset after a core reset, keep the
       core's. The core cannot tell a power-up copy from a written one, so
       no design meets both. The interface note asks the SoC to reset the
       ring first, let the resets overlap, or write CONFIG after both.
     - None. The limit is stated in the interface note, section Resets.
