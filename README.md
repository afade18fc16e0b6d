# Schladming-VD

Schladming-VD is the joint offset-and-data trellis detector of a TDMR read
channel. It decides one bit per 800 MHz cycle from the equalized samples of two
readers, on a trellis of 8 data states times 8 reader-offset states. It is built
in ASAP7 as one hardened tile per offset state (`vd_tile`), placed eight times
under the top level `vd_top`, which holds the sample FIFO, the response table
and interpolator, the survivor memory with traceback, the output, the
configuration ring and a 264-bit pass-through bus: about 210,000 cells and 14
SRAM macros.

![vd_top placed](runs/vd_top_layout.png)

**The design is not signed off.** The tile is routed and its last sign-off run
ends SIGNOFF OPEN with one item pending, the tap distance, whose flow fix is in
but not yet rebuilt. The top is placed, but its clock tree is not closed, so it
has no routed database yet. Every open item stands in `signoff/pending` with its
figure.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 800 MHz | tile: setup +4.4 ps, hold +10.4 ps; top: placed WNS +35.6 ps | tile sign-off run, record 15; top record 12 |
| cells | about 191,000 | 8 x 23,464 + 22,251 = 209,963 | tile record 15, top record 12 |
| sector of 34,000 steps | 34,500 cycles | 34,278 | bench `test=workload`, 3eb05cb |
| latency, sample to decided bit | 560 cycles | 527 | bench `test=workload`, 3eb05cb |
| stall run matches unstalled run | bit for bit | all 12 runs match the model | bench, 3eb05cb |
| tile utilization | 60% | 60% at sizing, 63.4% routed | tile record 15 |
| top utilization, flat | 52% | 52.5% on the tile of record 10 (tool's figure 79.6%); not yet re-derived for the tile of record 15 | top record 12 |
| SLVT share | 28% a level | tile 1.0%, top 0% | tile record 15, top record 12 |
| clock skew at the flops | 100 ps, top and tiles | tile alone 27 ps; top not built | tile record 15 |
| static IR drop | 3% (tile 1%, top 2%) | tile 0.16%; top not run | tile record 15 |
| clock-pin slew at TT | 60 ps | tile 41.4 ps | tile record 15 |
| mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 of 30, 19 of 20 | `signoff --only mutants`, b3e215e |
| coverage | 90% lines and branches | top 99.7% and 99.4%; tile 100% | `signoff --only coverage`, b3e215e |
| sign-off | SIGNOFF PASS at both levels | tile OPEN (placement: taps); top not run | `signoff/pending`, `runs/signoff.csv` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 kit and
platform files under `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy, and
pytest (Debian's `python3-pytest`), which `.ci/run` installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, sign-off of lock, design, bench, coverage and mutants at both levels, the tile's flow through placement with its checks, early sign-off on both levels, and the floorplan and scan target check |
| `make tile` | the tile from RTL to GDS and its views (LEF, Liberty at SS, TT and FF, netlist) |
| `make top` | the top from RTL to GDS, on the tile's views |
| `make signoff` | rebuilds both levels, runs `signoff run` on each and the project's own checks |
| `python3 -m model.make_cases` | writes the bench's case files in `tests/cases/` |

Build output goes to `build/`, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification, the interface note and the design review table |
| `rtl/`, `macros/` | the RTL, one module per file, and our models of the SRAM macros |
| `model/`, `tests/` | the bit-exact reference model, the channel model, the case generator, its unit tests and the generated cases |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, placement, clock tree, routing, ECO and finishing scripts, a shared library and one folder per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## RTL freeze

The RTL is frozen at commit 3eb05cb. Later RTL changes need a reason from a
report, a review or a failing test. The outline in the specification, section
Floorplan (a core of 358.452 x 162.540 um for 52.5% flat utilization), was
derived on the tile of record 10. The tile of record 15 keeps the RTL's register
polarity, which adds 1,330 inverters and grows its die to 79.596 x 62.640 um, so
the top's outline must be derived again on it before the top is rebuilt.

## Open items

- Top clock tree: the tree builder balances the top's 36 clock gates on the
  tiles' macro tree and spreads the top's flops over 526 ps, and hold repair then
  runs out of buffers (`runs/vd_top_3_clock_tree.rst`). Routing, GDS, the top's
  whole sign-off run, IR drop, flat timing and skew across the hierarchy wait for
  it.
- Tile: 336 cells up to 52.4 um from a tap (limit 30 um) in record 15, because
  the placement step unlocked the taps with the path metric registers. The flow
  now unlocks only the registers and the placed tile passes the tap check, but
  the tile has not been routed and signed off again with the fix.
- Top outline: to be derived again for the larger tile of record 15.
- The plan's budget split of the neighbor loop moved 20 ps to the launch tile
  (specification, section Timing budgets).
- Mutant survivors that no port-level test reaches are explained in the run
  record `runs/bench_mutants.rst`: the FIFO's write clock edge, one engine's issue flag and one tile best
  stage enable.
