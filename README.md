# Schladming-VD

Schladming-VD is the joint offset-and-data trellis detector of a TDMR read
channel. It decides one bit per 800 MHz cycle from the equalized samples of two
readers, on a trellis of 8 data states times 8 reader-offset states. It is built
in ASAP7 as one hardened tile per offset state (`vd_tile`), placed eight times
under the top level `vd_top`, which holds the sample FIFO, the response table
and interpolator, the survivor memory with traceback, the output, the
configuration ring and a 264-bit pass-through bus: 216,435 cells and 14
SRAM macros.

![vd_top: the top's cells and M1 to M5 wires beside the tiles and the SRAM macros](runs/vd_top_layout.png)

## Targets

Figures of the clean rebuild (record 35 for the top, 34 for the tile):
one `make signoff` from an empty build folder, started on commit d256460.
The run record `runs/vd_top_10_clean_rebuild.rst` gives the detail.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 800 MHz | tile: setup +1.5 ps, hold +9.0 ps; top: setup +45.2 ps, hold +7.8 ps at FF; flat: loops +153.8 ps setup at SS, +85.3 ps hold at FF | sign-off, records 34 and 35, d256460 |
| cells | about 191,000 | 8 x 23,353 + 29,611 = 216,435 | records 34 and 35 |
| sector of 34,000 steps | 34,500 cycles | 34,278 | bench `test=workload`, 3eb05cb |
| latency, sample to decided bit | 560 cycles | 527 | bench `test=workload`, 3eb05cb |
| stall run matches unstalled run | bit for bit | every run matches the model, on the RTL and on both netlists | bench and gatesim, records 34 and 35 |
| tile utilization | 60% | 60% at sizing, 63.1% routed | `make check-utilization`, record 34 |
| top utilization, flat | 52% | 53.5% on the final layouts (tool's figure 80.2%) | `make check-utilization`, record 35 |
| SLVT share | 28% a level | tile 0.2%, top 0.0% | `make check-slvt`, records 34 and 35 |
| clock skew at the flops | 100 ps, top and tiles | 95.6 ps at SS and 61.5 ps at FF over all 15,177 clk_core flops; neighbor tiles 44.5 ps at worst (limit 50) | `make check-skew`, record 35 |
| port skew, clk_core at SS | 62.5 ps | 32.9 ps | sign-off, record 35 |
| static IR drop | 3% (tile 1%, top 2%) | tile 0.15% on VDD and 0.12% on VSS, top 1.00% on VDD and 1.90% on VSS | sign-off, records 34 and 35 |
| clock-pin slew at TT | 60 ps | tile 41.1 ps; **top 154.0 ps, missed** (55 of 3,684 pins over) | sign-off, records 34 and 35 |
| power on the workload, TT | . | tile 5.94 mW, top 122.9 mW with the tiles | sign-off, records 34 and 35 |
| mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 of 30, 20 of 20 | sign-off, records 34 and 35 |
| coverage | 90% lines and branches | top 99.7% and 99.4%; tile 100% | sign-off, records 34 and 35 |
| die area (locked outline) | top 63,781 to 63,782 um2, tile 4,985 to 4,987 um2 | top **63,582 um2, missed** (die 369.684 x 171.990 um), tile 4,985.9 um2 | sign-off goals, records 34 and 35 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; **top SIGNOFF FAIL** on clocks and goals, both in `signoff/pending` | `runs/signoff.csv`, d256460 |

## Status

Closed:
- Pin orders. Each level's pins stand where its pin order file puts them
  (`constraints/vd_tile.pins`, `constraints/vd_top.pins`), and the floorplan
  check fails on a pin on another edge, layer or out of order. The
  specification, section Pin order, gives the reasons for each group.
- Clock rule. The top's clock stage gives any register with no other register
  of its bin within 20 um a bin of its own; the closure stage names no
  instance. On record 35 the rule selected none.
- Stall-onset tests. `test=ties` ends with 18 stall-onset sectors, which catch
  the tile's mutant 103 and the top's former mutant 6 (run record
  `runs/bench_mutants.rst`).
- Hand-off views. `make views` writes and reads back every view of both
  levels (section Use). On record 35's layouts the netlists, SPEF and SDC give
  sign-off's worst slacks within 0.5 ps, and the Liberty ports lie within
  4.7 ps of the netlists. The top timed on the hand-off tile views holds at
  +5.7 ps at FF (sign-off +7.8 ps), +5.7 ps at the tile pins (sign-off
  +17.0 ps).
- Integration notes in `doc/integration.rst`.
- The tile signs off on the clean rebuild (record 34), and every own check
  but check-sources passes on records 34 and 35.

Open:
- **Top clock-pin slew** (record 35): 154 ps at TT against 60 ps, 55 pins on
  seven leaves below the u_survivor.u_gate_write clock gate, whose drivers the
  tree builder left in the middle channel, 50 to 157 um from their registers
  in the south band. The fix belongs in the clock stage: a gate whose
  registers lie on both sides of a tile row gets a clone for each side.
- **Top die area** (record 35): 63,582 um2 against the locked 63,781 to
  63,782 um2. The top's floorplan sizes the band above the survivor macros
  from the tile's latest cell area, which the new tile brought down by
  13.9 um2. It must take the outline frozen at RTL freeze instead.
- check-sources (record 35): with the tiles 0.54 um lower, the top's M8 straps
  cross the tile's M5 pins at other heights, so the tile's feed points no
  longer match `signoff/vd_tile.toml`. The locked outline restores them.
- All three need one more run of the top from its floorplan, about 3 h 50 min to
  GDS. Release 1.0 waits for it: no release run was made.
- `make signoff` from an empty build folder: 4 h 13 min to the top's GDS and
  297 min in all with both sign-off runs and the own checks (record 35). The
  views were built afterwards.
- Views read-back on record 35: one finding, `vd_top.lef: no obstruction
  over the block on M1 M2 M3`. The top's abstract leaves part of M1 to M3
  open near an edge; on record 31 it passed. Not yet traced.
- The top's flow and sign-off read the flow's tile Liberty, which the hand-off
  view method shows 19 to 46 ps optimistic on hold at the tile's ports. The
  views' read-back times the top on the hand-off tile views as the stand-in
  (on record 31: 9.3 ps hold at the tile pins at FF, against 20.8 ps).
- Thin margins: the tile's setup at SS is +1.5 ps; the flat clk_core skew at
  SS is 95.6 ps of 100. SRAM paths are estimates, since their timing views are
  typical only.
- The closure stage routes every net again after its edits, since an
  incremental route left markers that were not traced.
- The top's hold buffers, many of them on scan hops between clock branches,
  are an area and power recovery job; they were not counted on record 35.
- Mutant survivors that no port-level test reaches: the FIFO's write clock
  edge and one engine's issue flag (`runs/bench_mutants.rst`).

## Release 1.0

Not released. The clean rebuild of record 35 leaves the top's clock-pin
slew and die-area goal open (section Status), so no release commit was tagged
and `signoff run --release` was not run.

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
| `make signoff` | rebuilds both levels, runs `signoff run --record` on each, the project's own checks and `make views`, and prints its wall time |
| `make views` | the hand-off views of both levels under `build/views/vd_tile` and `build/views/vd_top`, read back by `scripts/check_views.py` |
| `make check-vd_tile`, `make check-vd_top` | the placed level against its floorplan, pin order and scan targets |
| `make power-sources` | writes both sign-off configurations' supply feed points from the top's floorplan; `make check-sources` fails when they no longer match it |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases/` |

Build output goes to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.

The hand-off views of each level, in `build/views/LEVEL/`: `LEVEL.gds`,
`LEVEL.def`, `LEVEL.lef`, `LEVEL.v` and `LEVEL.lvs.v` (with the physical cells),
`LEVEL.spef`, Liberty `LEVEL_SS.lib`, `LEVEL_TT.lib` and `LEVEL_FF.lib` (each
with a `_min` twin for the earliest clock to output), standalone SDC
`LEVEL.func.CORNER.sdc` and `LEVEL.shift.CORNER.sdc`, and the pin order file
`LEVEL.pins`. The integration notes (`doc/integration.rst`) describe them.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification, the interface note, the integration notes and the design review table |
| `rtl/`, `macros/` | the RTL, one module per file, and our models of the SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, the channel model, the case generator, its unit tests and the generated cases |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode, and each level's pin order |
| `flow/` | synthesis, floorplan, placement, clock tree, routing, ECO, closure, finishing and view scripts, a shared library and one folder per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## RTL freeze

The RTL is frozen at commit 3eb05cb. Later RTL changes need a reason from a
report, a review or a failing test. The outline in the specification, section
Floorplan, is locked: die 369.684 x 172.530 um for the top and
79.596 x 62.640 um for the tile.
