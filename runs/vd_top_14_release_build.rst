Release 1.1 build, second attempt
=================================

Records 45 (tile) and 46 (top). A fresh clone of e91da02, with build/ an
empty link to a cache folder and THREADS = 8, ran ``make signoff`` from 13:27,
uninterrupted. Both levels reached GDS at 16:58, 211 min after the start.

The tile says SIGNOFF PASS in both runs, and its DEF and netlist are
byte-identical to record 43's. The top says SIGNOFF FAIL on one item of the
check clocks: at SS, two of its 675 port registers arrive over 62.5 ps after
the mean clk_core arrival, the worst by 0.125 ps. ``make check-skew`` fails at
SS by 2.0 ps for the same registers. So 1.1 is still not signed off, and 1.0
stays the release.

What changed
------------

Record 44's top failed the same check on the early side (run record "Release
1.1 build"). e91da02 changes three things.

- The ECO stage sets every delay line of the top's tree again on the
  extracted route, before its repairs (flow/vd_top/clock_trim.tcl). On record
  44 the clock stage's estimate, which takes every clock wire as M5, read the
  mean 33.3 ps earlier than the extraction, while the port branches kept their
  arrival. The port registers stood 35.8 ps before the mean on the estimate
  and 72.8 ps before it after route. The global route read the mean 38 ps
  later than the extraction and did not see the tap-net detour of the
  broadcast control gate, so it was no better a basis.
- The clock stage's port advance drops from 55 to 30 ps, so that the ECO
  stage moves the port lines by about one stage.
- The flow repairs every input against a minimum delay of -6 ps, since its
  two-corner session picks a reference register for SS and FF at once
  (4.9 ps later than sign-off's at SS in record 44). Sign-off reads the SDC's 0.

The ECO stage's balance, on record 46's extracted route:

::

    clock trim: register mean 550.8 ps, port registers -62.9 to -53.5 ps from sign-off's mean
    clock trim: 60 delay lines set again
    clock trim: register mean 548.8 ps, port registers -53.2 to -36.2 ps from sign-off's mean

It added 34 stages and took 28 off, on 60 lines. The broadcast control gate's
tap net took no detour in this route, and its line lost one stage.

Stage wall times
----------------

==========================================  ========  ========
Step                                        start     minutes
==========================================  ========  ========
tile synthesis, floorplan, placement        13:27     5.5
tile tree                                   13:33     1
tile route                                  13:34     29
tile extraction, ECO, final, GDS            14:03     2
tile views, three corners                   14:05     4.5
top synthesis and floorplan                 14:09     2
top placement                               14:11     11
top tree                                    14:22     4
top route: global route and repair          14:26     17
top route: detailed route                   14:43     63
top extraction                              15:46     0.2
top ECO: clock balance and repair           15:46     2
top ECO: detailed route                     15:48     68
top final, picture, GDS                     16:56     2
tile sign-off, record run                   14:09     13
tile sign-off, release run                  14:22     13
top sign-off, record run                    16:58     18
top sign-off, release run                   17:16     18
own checks, beside the release run          17:16     14
views, written and read back                17:31     3.5
==========================================  ========  ========

The run took 246 min in all (``signoff: wall time 246 min, FAIL``), 6 min
above the 4 h aim. The top's two detailed routes take 131 of the 211 min to
both GDS, and the sign-off runs, own checks and views after the top's GDS
took 36 min. The two routes took 33 min less than
record 44's.

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS vd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vd_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL vd_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
    fail port_skew/func/SS/clk_core: 0.062625 ns (at most 0.0625), sbw_out_data[165]$_DFF_P_/CLK at 0.5734, mean 0.5108; 2 of 675 port registers over
    pass port_skew/func/TT/clk_core: 0.041673 ns, sbw_out_data[165]$_DFF_P_/CLK
    pass port_skew/func/FF/clk_core: 0.047929 ns, u_passthru.west_data_q[196]$_DFF_P_/CLK
    figures: synth_cells=20806 cell_area_um2=3482.9 wire_length_um=4.8116e+05 power_mw=122 setup_slack_ns=0.015459
      hold_slack_ns=0.002632 timed_endpoints=21955 exceptions=17 excepted_endpoints=1060

The clone's folder had no lock beside it when the tile's sign-off ran, so
both tile runs read the lock check as not applicable. We linked the lock in
at 14:58, before the top's runs, and ran the tile's lock check alone
(``signoff run signoff/vd_tile.toml --only lock``): 3 of 3 items passed. The
top's runs compared the lock.

=====================  ========  ===============================================
Check                  verdict   figures
=====================  ========  ===============================================
check-vd_tile          pass      pin orders, 59.9% sized, 60.6% placed
check-vd_top           pass      pin orders, 51.8% sized
check-timing           pass      loops +155.4 ps setup at SS, +86.6 ps hold;
                                 stall +175.0 ps setup, +135.5 ps hold
check-skew             FAIL      102.0 ps at SS (limit 100), 84.1 ps at FF;
                                 neighbor tiles within 35.9 ps
check-slvt             pass      tile 0.2%, top 0.0%
check-utilization      pass      tile 63.1%, top 52.7% flat
check-passthru         pass      264 bits through exactly 2 registers
check-xprop            pass      no output unknown after reset
check-scan             pass      4 tile chains, 38 chains at the top
check-sources          pass      power.sources match the floorplan
views                  FAIL      written in 151 s; 2 findings at the top's SS
                                 Liberty (below)
=====================  ========  ===============================================

``make views`` finds the top's SS Liberty up to 11.3 ps off the netlist at
one port, on setup and on hold, beyond its 10 ps tolerance. At TT and FF the
ports lie within 8.3 and 6.1 ps, and at every corner the netlists, SPEF and
SDC give sign-off's worst slacks:

::

    FAIL vd_top_SS.lib: sbw_in_data[141] max slack 354.7 ps, netlist 365.8 ps
    FAIL vd_top_SS.lib: sbw_in_data[141] min slack 43.1 ps, netlist 31.9 ps

The view is 11.2 ps optimistic on hold at that input. We have not found the
cause. Record 44's views passed with the same method, and this input's
register sits on a port branch whose new stages stood off their line (section
The late port registers), but no run has tied the two.

The late port registers
-----------------------

The registers over the window are the pass-through's second stage on the
east side, on the branch clock_bin_5_2. The ECO stage gave its line a sixth
stage, timed at 558.6 ps late arrival at SS with the new nets unrouted. After
the ECO's route the branch's registers came at 612.3 ps:

::

    34.9  466.7 ^ clock_delay_clock_bin_5_2_5/Y (BUFx2_ASAP7_75t_L)
    44.3  511.0 ^ clock_delay_clock_bin_5_2_6/Y (BUFx2_ASAP7_75t_L)
    40.6  551.6 ^ clock_bin_5_2/Y (BUFx4_ASAP7_75t_L)
    29.3  580.9 ^ clkbuf_0_clock_bin_5_2_output/Y (BUFx12f_ASAP7_75t_L)
    28.2  609.1 ^ clkbuf_3_2__f_clock_bin_5_2_output/Y (BUFx12f_ASAP7_75t_L)
     3.2  612.3 ^ sbw_out_data[165]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The other stages of that line take 19 to 20 ps. The root, clock_bin_5_2,
stands in the east pass-through region and belongs to its group, but the new
stage did not, and legalization keeps a cell out of any region whose group it
is not in. It stands 24.4 um from the stage before it and 25.9 um from the
bin buffer. The two new nets, which the balance had timed with no wire, then
carry about 50 ps. Freeing the 2,274 locked cells within 3 um of the new
stages, in a probe session on record 46's extracted route, left the stage
where it was; joining it to the root's group brought every new stage within
3.1 um of its neighbours. That change is committed after the build and has
not run in one. The port lines' new stages stand 6 to
9 um from their neighbours, and their branches came about 8 ps later than the
balance read. That is why the pass-through inputs keep only +2.6 ps of hold
at SS in sign-off (sbw_in_data[204] to u_passthru.west_data_q[204]) against
the flow's +10 ps.

The port lines also stopped one stage short. The balance added stages at
19 ps each, the SS figure, in one step, and a stage takes about 10 ps at
FF; the port registers then stood 53.2 ps before the mean at the corner that
binds, beyond the 52 ps aim. Sign-off read them at 47.9 ps at FF after route, inside the
window. A later commit adds the stages one at a time until both corners are
within the aim. We ran that version on record 46's extracted route in a
session of its own: it takes the port lines to 15 stages and the port
registers to 44.3 to 20.2 ps before the mean. It has not run in a build.

The balance still times a new stage's nets with no wire. With the stages
by their lines that error is a few ps, against the 10.5 ps that the port aim
leaves; the next build will show it.

Figures against 1.0
-------------------

======================================  ==================  ==================  ==================
Figure                                  1.0 (record 39)     record 44           record 46
======================================  ==================  ==================  ==================
top sign-off                            SIGNOFF PASS        FAIL, clocks        FAIL, clocks
port skew, clk_core SS                  26.4 ps             71.6 ps (early)     62.6 ps (late)
hold* instances, tree stage             4,510 (record 40)   681                 988
hold* instances, final database         5,639               907                 1,330
top cells (no decaps)                   29,635              24,805              25,177
top standard-cell area                  3,827.2 um2         3,461.5 um2         3,482.9 um2
workload power at TT, with the tiles    122.8 mW            121.9 mW            122.0 mW
top clock, sequential, combinational    not recorded        3.26, 2.34, 4.62    3.22, 2.31, 4.78
power (mW)
top setup, worst (SS)                   +8.8 ps             +79.3 ps            +15.5 ps
top hold, worst                         +8.0 ps (FF)        +4.6 ps (SS),       +2.6 ps (SS),
                                                            +7.2 ps (FF)        +4.2 ps (FF)
clk_core skew at the flops, SS          85.7 ps             159.8 ps            102.0 ps
data slew at SS                         319.4 ps            291.1 ps            309.5 ps at
                                                                                place4581/Y
top IR drop, worst rail                 1.88%               1.87%               1.88% (1.8754%)
wire length                             492,822 um          483,071 um          481,160 um
both levels to GDS                      about 4 h           245 min             211 min
======================================  ==================  ==================  ==================

Hold buffers come from ``make hold-buffers`` on the tree stage and the final
database, power by group from sign-off's power/instances.tsv (cells named
clock_* and clkbuf* and the clock gates; flops; the rest), skew from ``make
check-skew``.

The setup worst is again the input smp_first, now to u_smp_fifo.count_q[8]
(+15.5 ps). The ECO's balance took stages off the FIFO's clock gates (input
gate 4 to 3, read gate 5 to 3), so its registers capture earlier, and the
inputs carry 6 ps more hold delay. We did not read the path further. The worst data slew is on
a placement buffer that the ECO's route moved, after the ECO had repaired
slew with 20% to spare on the route stage's wires.

Hold buffers by class
---------------------

==========================================  =========  =========
Class                                       tree       final
==========================================  =========  =========
scan hop, one clock branch                  124        145
scan hop, across clock branches             138        151
top into tile port                          6          7
tile port into top                          3          3
input sbw_in_* (pass-through) to top        184        368
input smp_* (sample link) to top            180        176
other input to top                          68         71
into SRAM pin                               63         156
register to register (D)                    222        253
hold* instances                             988        1,330
==========================================  =========  =========

The pass-through inputs took 368 buffers, against 17 in record 44, since the
port registers now come 17 ps (FF) to 39 ps (SS) later against the mean and
the inputs carry the 6 ps of margin. The count stays within the target of 2,819.

What failed or went unchecked
-----------------------------

- The top fails sign-off on port skew at SS, and check-skew at SS, both by
  the displaced stage of clock_bin_5_2. The fix (region group) and the
  port-line step ran only in probe sessions on record 46's extracted route.
- Hold at FF is +4.2 ps (target at least +8.0 ps) and data slew at SS
  309.5 ps (target at most 300 ps).
- ``make signoff`` took over 4 h; the ECO's second detailed route (68 min)
  holds it there.
- 1.0's final database was not rebuilt, and its 5,639 hold buffers were not
  classed.
- ``make views`` fails at one pass-through input of the top's SS Liberty,
  cause not found.
- The smp_first path was not read again beyond its slack.
