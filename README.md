# Schladming-VD

Schladming-VD is the joint offset-and-data trellis detector of a TDMR read
channel. It decides one bit per 800 MHz cycle from the equalized samples of two
readers, on a trellis of 8 data states times 8 reader-offset states. It is built
in ASAP7 as one hardened tile per offset state (`vd_tile`), placed eight times
under the top level `vd_top`, which holds the sample FIFO, the response table
and interpolator, the survivor memory with traceback, the output, the
configuration ring and a 264-bit pass-through bus: 212,388 cells and 14
SRAM macros.

![vd_top: the top's cells and M1 to M5 wires beside the tiles and the SRAM macros](runs/vd_top_17_layout.png)

## Targets

Figures of release 1.2 (records 52 for the tile and 53 for the top, commit
ce82a6b), from its build and sign-off runs (section Release 1.2 and run
record `runs/vd_top_17_release_build.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 800 MHz | tile: setup +1.5 ps, hold +9.0 ps; top: setup +84.1 ps at SS, hold +9.2 ps at FF and +18.8 ps at SS; flat: loops +157.2 ps setup at SS, +88.0 ps hold at FF | sign-off and check-timing, records 52 and 53, ce82a6b |
| cells | about 191,000 | 8 x 23,353 + 25,564 = 212,388 | records 52 and 53 |
| sector of 34,000 steps | 34,500 cycles | 34,278 | bench `test=workload`, records 52 and 53 |
| latency, sample to decided bit | 560 cycles | 527 | bench `test=workload`, records 52 and 53 |
| stall run matches unstalled run | bit for bit | every run matches the model, on the RTL and on both netlists | bench and gatesim, records 52 and 53 |
| tile utilization | 60% | 59.9% at sizing, 63.1% routed | `make check-utilization`, record 52 |
| top utilization, flat | 52% | 51.8% at sizing, 52.8% on the final layouts (tool's figure 79.2%) | `make check-utilization`, record 53 |
| SLVT share | 28% a level | tile 0.2%, top 0.1% (13 cells of the swap stage) | `make check-slvt`, records 52 and 53 |
| clock skew at the flops | 100 ps, top and tiles | 82.3 ps at SS and 76.8 ps at FF over all 15,182 clk_core flops; neighbor tiles 39.1 ps at SS and 27.6 ps at FF at worst (limit 50) | `make check-skew`, record 53 |
| port skew, clk_core | 62.5 ps | 39.3 ps at SS, 45.2 ps at FF | sign-off, record 53 |
| static IR drop | 3% (tile 1%, top 2%) | tile 0.15% on VDD and 0.12% on VSS, top 1.00% on VDD and 1.87% on VSS | sign-off, records 52 and 53 |
| clock-pin slew at TT | 60 ps | tile 41.1 ps, top 44.8 ps | sign-off, records 52 and 53 |
| data slew | 320 ps | top 272.2 ps at SS (_28526_/Y), 259.5 ps at FF | sign-off, record 53 |
| power on the workload, TT | . | tile 5.94 mW, top 122.0 mW with the tiles | sign-off, records 52 and 53 |
| mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 of 30, 20 of 20 | sign-off, records 52 and 53 |
| coverage | 90% lines and branches | top 99.7% and 99.4% by the bench alone, 100% and 99.7% with the further benches; tile 100% | sign-off, records 52 and 53 |
| die area (locked outline) | top 63,781 to 63,782 um2, tile 4,985 to 4,987 um2 | top 63,781.6 um2 (369.684 x 172.530 um), tile 4,985.9 um2 | sign-off goals, records 52 and 53 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, and with `--release` | `runs/signoff.csv`, ce82a6b |

## Status

Closed:
- Locked outline. Both floorplans take the die frozen at RTL freeze and stop
  if the design no longer fits it. The top's die is 369.684 x 172.530 um again.
- Pin orders. Each level's pins stand where its pin order file puts it
  (`constraints/vd_tile.pins`, `constraints/vd_top.pins`), and the floorplan
  check fails on a pin on another edge, layer or out of order. The
  specification, section Pin order, gives the reasons for each group.
- Clock rules. The top's clock stage gives any register with no other register
  of its bin within 20 um a bin of its own, and a clock gate's bin of fewer
  than eight registers joins the nearest larger bin within 60 um or gets a
  clone. No stage names an instance. Clock-pin slew at TT is 41.2 ps
  (record 35: 154 ps).
- Stall-onset tests. `test=ties` ends with 18 stall-onset sectors, which catch
  the tile's mutant 103 and the top's former mutant 6 (run record
  `runs/bench_mutants.rst`).
- Hand-off views. `make views` writes and reads back every view of both
  levels (section Use), and the LEF's obstructions now cover the whole
  outline. On record 39 the read-back found nothing: the netlists, SPEF and
  SDC give sign-off's worst slacks within 0.5 ps, the Liberty ports lie within
  6.4 ps of the netlists, and the top timed on the hand-off tile views holds
  at +8.0 ps at FF (sign-off +8.0 ps), +16.6 ps at the tile pins (sign-off
  +23.3 ps). On records 51 and 53 the read-back again found nothing.
- Integration notes in `doc/integration.rst`.
- Release 1.0 (section Release 1.0).
- Release 1.1 (section Release 1.1), commit 91b5c96: both levels SIGNOFF
  PASS, with and without `--release`, in one `make signoff` from an empty
  build folder, every own check passes and `make views` reads back clean
  (records 50 and 51). The ECO stage judges slew at each net's slowest pin
  and splits slow nets of many loads ahead of repair_design, which cured the
  slew at FF of record 48. The top's placement puts every port buffer at its
  pin, which cured the views finding at sbw_in_data[141].

- Release 1.2 (section Release 1.2), built on ce82a6b: table writes under a
  stalled load and both resets meeting a standing ring transfer (design
  review P1 and P2) are mended in 1b261a7, each with a test that fails on
  the RTL before it. Both levels say SIGNOFF PASS, with and without
  `--release` (records 52 and 53). The clk_core skew at SS is back under
  1.0's 85.7 ps (82.3 ps).

Open:
- Release 1.2 was not built in one `make signoff` from an empty build
  folder. Its top was laid out on 92b9262, and the swap stage and the
  crossing entry came after the top's first sign-off (section Release 1.2).
  A rebuild from an empty folder (record 54) gave the tile byte for byte
  again, with SIGNOFF PASS with and without `--release`, and the top's
  databases up to the tree stage byte for byte. The session ended before the
  top's routes, which take about 4.5 h on this machine.
- Thin margins on record 53: the top's hold at FF is +9.2 ps, its VSS drop
  1.87% of 2.0%, the tile's setup +1.5 ps. SRAM paths are estimates, since
  their timing views are typical only.
- `make signoff` took 254 min on record 51, over the 4 h aim. On the
  machine of records 52 and 53 the two detailed routes of the top alone
  took 271 min, so the aim is not met there either.
- The 1.0 layout's final database was not rebuilt, so its 5,639 hold buffers
  and its power split are counted but not classed.
- The top is still detail-routed twice. The router routes again every net
  that keeps a guide, and with the other nets' wires kept and their guides
  cleared its workers still visit every tile, at the full route's pace (run
  record `runs/vd_top_15_release_build.rst`), so the ECO stage routes every
  signal net again (59.5 min in record 51).
- Hold buffers that the tree stage put on the input smp_first stay after the
  ECO's balance made them spare. Removing the 30 spare hold buffers of
  record 51 gained 26.4 ps on smp_first's setup path in a probe, but
  removing buffers inside the ECO's incremental global route stopped with
  GRT-0703 (`runs/vd_top_16_release_build.rst`).
- Mutant survivors that no port-level test reaches: the FIFO's write clock
  edge and one engine's issue flag (`runs/bench_mutants.rst`).
- A core reset that ends before the ring's first reset after power-up takes
  the ring's power-up CONFIG, and the ring reset that follows leaves it in the
  core (design review P3). The held case `test=resets` requires that a ring
  reset alone, also one after a core reset, keeps the core's configuration,
  so the design cannot tell this apart. The interface note, section Resets,
  asks the SoC to reset the ring first, let the resets overlap, or write
  CONFIG after both. No test covers it, since any test of it fails by design.

## Release 1.0

Release 1.0 is commit 03b4638. Its RTL, constraints and flow equal
those of de3399f, on which the build below ran, and it adds that run's
records (`runs/signoff.csv` as the sign-off runs recorded it) and the
documents.

- Build. A fresh clone of 681fc2a, with `build/` an empty link to a cache
  folder and THREADS = 8, ran `make signoff` from 12:26 to 16:53 (records 36
  and 37): both levels from RTL to GDS in 4 h 1 min, then both sign-off runs.
  The tile said SIGNOFF PASS; the top failed electrical on four pins over the
  320 ps slew limit. In the same clone and build folder, the new swap stage
  (930b7d7, then de3399f) ran with the final stage and the GDS, and the
  sign-off runs, own checks and views ran again (records 38 and 39). No
  stage before the swap stage ran again. The last pass took 24 min.
- Verdicts. `signoff run` gives SIGNOFF PASS at both levels (tile 27 checks
  on record 36, top 29 on record 39). With `--release`, the tile gives
  SIGNOFF PASS with 28 checks (run on the checkout of 725f454; no input of the
  tile changed after it) and the top SIGNOFF PASS with 30 checks (on the checkout of de3399f, 1,975 s).
- Own checks, all pass on record 39: check-vd_tile and check-vd_top (pin
  orders), check-timing (loops +161.7 ps setup at SS and +69.8 ps hold at FF;
  stall +279.8 ps and +155.0 ps), check-skew, check-slvt, check-utilization,
  check-passthru, check-xprop, check-scan (38 and 4 chains) and
  check-sources. `make views` wrote every view and its read-back passed.
- Stall check. The bench compares every output word with the model's
  unstalled output. The runs `test=stalls +stalls +bubbles +seed=1`,
  `test=lengths +stalls +bubbles +seed=5` and
  `test=stallload +stalls +dense +seed=4` stall at random, and `test=ties`
  ends with 18 stall-onset sectors. Sign-off's bench runs them on the RTL, and
  its gatesim on the synthesized and the final netlists of both levels, each
  from four initial states (24 of 24 items pass at each level).
- Open items: section Status.

## Release 1.1

Release 1.1 is commit 91b5c96. It recovers most of the top's hold buffers,
takes the swap and closure stages out of the flow, and signs the top off on
the tile's hand-off Liberty. Four builds from an empty build folder ran (run
records `runs/vd_top_13_release_build.rst` to
`runs/vd_top_16_release_build.rst`). The fourth ran `make signoff` on
91b5c96 without a break, and both levels say SIGNOFF PASS, with and without
`--release` (records 50 and 51). Every own check passes and `make views`
reads back clean. `runs/signoff.csv` holds that run's figures, and later
commits change only documents.

| Figure | 1.0 (03b4638, record 39) | first build (record 44) | second build (e91da02, record 46) | third build (ffba6fa, record 48) | 1.1 (91b5c96, record 51) |
|---|---|---|---|---|---|
| top sign-off | SIGNOFF PASS | FAIL, clocks | FAIL, clocks | FAIL, electrical (slew at FF) | SIGNOFF PASS |
| port skew, clk_core SS (limit 62.5 ps) | 26.4 ps | 71.6 ps, early | 62.6 ps, late | 28.0 ps (FF 44.8 ps) | 40.1 ps (FF 49.3 ps) |
| hold buffers, tree stage | 4,510 (record 40) | 681 | 988 | 988 | 978 |
| hold buffers, final database | 5,639 | 907 | 1,330 | 1,836 | 1,693 |
| top cells, no decaps | 29,635 | 24,805 | 25,177 | 25,685 | 25,565 |
| top standard-cell area | 3,827.2 um2 | 3,461.5 um2 | 3,482.9 um2 | 3,520.5 um2 | 3,518.3 um2 |
| workload power at TT, with the tiles | 122.8 mW | 121.9 mW | 122.0 mW | 122.1 mW | 122.1 mW |
| top clock, sequential, combinational power | not recorded | 3.26, 2.34, 4.62 mW | 3.22, 2.31, 4.78 mW | 3.22, 2.30, 4.89 mW | 3.23, 2.31, 4.85 mW |
| top setup at SS, worst | +8.8 ps | +79.3 ps | +15.5 ps | +15.3 ps | +22.6 ps |
| top hold, worst | +8.0 ps at FF | +4.6 ps at SS, +7.2 ps at FF | +2.6 ps at SS, +4.2 ps at FF | +22.7 ps at SS, +9.1 ps at FF | +18.8 ps at SS, +8.0 ps at FF |
| clk_core skew at the flops, SS | 85.7 ps | 159.8 ps | 102.0 ps, `make check-skew` fails (limit 100) | 72.2 ps | 89.4 ps (over 1.0's) |
| data slew at SS | 319.4 ps | 291.1 ps | 309.5 ps | 306.7 ps (FF 326.9 ps, over the limit) | 288.5 ps (FF 240.6 ps) |
| top IR drop, worst rail | 1.88% | 1.87% | 1.88% | 1.88% | 1.88% |
| detailed routes of the top | 3 | 2 | 2 | 2 | 2 |
| both levels to GDS | 241 min | 245 min | 211 min | 165 min | 208 min |
| `make signoff` wall time | 371 min | not one run | 246 min, one run | 208 min, one run | 254 min, one run |
| `make views` | pass | pass | FAIL, sbw_in_data[141] | FAIL, sbw_in_data[141] | pass |

Targets of 1.1 that the release misses: clk_core skew at SS (89.4 ps against
1.0's 85.7 ps) and the 4 h wall time (254 min). The hold buffers of 1.0's
final database are counted, not classed (section Status).

## Release 1.2

Release 1.2 is commit ce82a6b (records 52 and 53, run record
`runs/vd_top_17_release_build.rst`). It mends P1 and P2 of the design
review in the top alone, with the RTL of 1b261a7. The tile's stages and
figures equal record 50's. Both levels say SIGNOFF PASS, with and without
`--release`, every own check passes and `make views` reads back clean.
`runs/signoff.csv` holds the figures of the record runs, and later commits
change only documents and records.

- Build. A fresh clone built the tile from 18:50 and ran `make signoff` from
  19:46 on 92b9262. The top's first sign-off failed setup at SS on one path
  (smp_first to u_smp_fifo.ready_q, -5.3 ps) and the crossings check on the
  new clear of the core's request synchronizer. A stage after the ECO now
  moves the logic cells of such paths to SLVT without touching a wire
  (0c2a3ec, 13 cells), and the crossing entry names the clear (ce82a6b).
  Only the swap stage, the final stage and the sign-off runs ran again. The
  top's sign-off runs and the last own checks ran in the same clone and
  build folder in a later session, with no stage rebuilt.
- Verdicts. The tile says SIGNOFF PASS with 27 checks, and with 28 under
  `--release`. The top says SIGNOFF PASS with 29 checks, and with
  30 under `--release`.
- Own checks on record 53: check-timing (loops +157.2 ps setup at SS and
  +88.0 ps hold at FF, stall +160.9 and +162.4 ps), check-skew (82.3 ps at
  SS), check-slvt, check-utilization (top 52.8% flat), check-passthru,
  check-xprop, check-scan (4 chains in the tile, 38 in the top),
  check-sources, check-vd_tile and check-vd_top pass. `make views` wrote
  every view and its read-back found nothing.
- Hold buffers: 869 after the tree stage and 1,458 on the final database
  (`make hold-buffers`, every one classed), against 978 and 1,693 in
  record 51.
- Wall time. Both levels reached GDS 375 min after the start, against 208
  min on record 51's machine. The two detailed routes of the top took 134
  and 137 min.

| Figure | 1.1 (91b5c96, record 51) | 1.2 (ce82a6b, record 53) |
|---|---|---|
| top sign-off | SIGNOFF PASS | SIGNOFF PASS |
| top setup at SS, worst | +22.6 ps | +84.1 ps |
| top hold, worst | +18.8 ps at SS, +8.0 ps at FF | +18.8 ps at SS, +9.2 ps at FF |
| port skew, clk_core, SS and FF | 40.1 and 49.3 ps | 39.3 and 45.2 ps |
| clk_core skew at the flops, SS | 89.4 ps | 82.3 ps |
| data slew, SS and FF | 288.5 and 240.6 ps | 272.2 and 259.5 ps |
| top IR drop, VSS | 1.88% | 1.87% |
| hold buffers, tree stage and final | 978 and 1,693 | 869 and 1,458 |
| top cells, no decaps | 25,565 | 25,564 |
| top standard-cell area | 3,518.3 um2 | 3,526.4 um2 |
| workload power at TT, with the tiles | 122.1 mW | 122.0 mW |
| top clock, sequential, combinational power | 3.23, 2.31, 4.85 mW | 3.23, 2.37, 4.75 mW |
| both levels to GDS | 208 min | 375 min, another machine |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 kit and
platform files under `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy, and
pytest (Debian's `python3-pytest`), which `.ci/run` installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, sign-off of lock, design, bench, coverage and mutants at both levels, the tile's flow through placement with its checks, early sign-off on both levels, and the floorplan, pin order and scan target check |
| `make tile` | the tile from RTL to GDS and the views that the top reads |
| `make top` | the top from RTL to GDS, on the tile's views |
| `make signoff` | rebuilds both levels, runs `signoff run --record` and then `signoff run --release` on each (the tile's beside the top's layout), the project's own checks and `make views`, and prints its wall time |
| `make views` | the hand-off views of both levels under `build/views/vd_tile` and `build/views/vd_top`, read back by `scripts/check_views.py` |
| `make check-vd_tile`, `make check-vd_top` | the placed level against its floorplan, pin order and scan targets |
| `make hold-buffers HOLD_ODB=build/vd_top/final.odb` | counts the top's hold buffers by the path that each serves (no sign-off target) |
| `make power-sources` | writes both sign-off configurations' supply feed points from the top's floorplan; `make check-sources` fails when they no longer match it |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases/` |

The bench's twelve runs stand in `designs/vd_top.json`. Two further benches
stand in `signoff/vd_top.toml` as `[[extra_bench]]`: the run
`test=tablestall` of the same bench (table writes while the stall holds a
load), and `tb/vd_top_reset_tb.sv` (both resets meeting a standing ring
transfer, 20 phases of the ring reset's fall). Sign-off runs them in its
coverage and mutants checks, so `make ci` fails when one fails, but not in
its bench check, and a `--release` run leaves them out.

Build output goes to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.

The hand-off views of each level, in `build/views/LEVEL/`: `LEVEL.gds`,
`LEVEL.def`, `LEVEL.lef`, `LEVEL.v` and `LEVEL.lvs.v` (with the physical cells),
`LEVEL.spef`, Liberty `LEVEL_SS.lib`, `LEVEL_TT.lib` and `LEVEL_FF.lib` (each
clocked output with a late and an early timing group), standalone SDC
`LEVEL.func.CORNER.sdc` and `LEVEL.shift.CORNER.sdc`, and the pin order file
`LEVEL.pins`. The integration notes (`doc/integration.rst`) describe them.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification, the interface note, the integration notes and the design review table |
| `rtl/`, `macros/` | the RTL, one module per file, and our models of the SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, the channel model, the case generator, its unit tests and the generated cases |
| `tb/` | the self-checking top-level testbench and the bench of both resets |
| `constraints/` | SDC by level and mode, and each level's pin order |
| `flow/` | synthesis, floorplan, placement, clock tree, routing, ECO, finishing and view scripts, a shared library and one folder per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## RTL freeze

The RTL is frozen at commit 3eb05cb. Later RTL changes need a reason from a
report, a review or a failing test. The last one, 1b261a7, mends findings P1
and P2 of the design review, each with a test that fails on the RTL before
it. The outline in the specification, section
Floorplan, is locked: die 369.684 x 172.530 um for the top and
79.596 x 62.640 um for the tile.
