# Schladming-VD

Schladming-VD is the joint offset-and-data trellis detector of a TDMR read
channel. It decides one bit per 800 MHz cycle from the equalized samples of two
readers, on a trellis of 8 data states times 8 reader-offset states. It is built
in ASAP7 as one hardened tile per offset state (`vd_tile`), placed eight times
under the top level `vd_top`, which holds the sample FIFO, the response table
and interpolator, the survivor memory with traceback, the output, the
configuration ring and a 264-bit pass-through bus: about 210,000 cells and 14
SRAM macros.

![vd_top routed](runs/vd_top_layout.png)

**The design is not signed off.** The tile passes its whole sign-off run
(SIGNOFF PASS, record 16). The top now has its own clock tree and a first
routed layout with fill and GDS, on which a partial sign-off run (slack, clocks,
electrical, power, IR drop) passes the clocks check. Its ECO stage stopped in
detailed routing, and three faults of that layout are fixed in the flow but not
yet rebuilt, so the top has no whole sign-off run. Every open item stands in `signoff/pending`
with its figure.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 800 MHz | tile: setup +2.5 ps, hold +10.3 ps (sign-off); top routed, before its ECO: setup -18.2 ps (one scan_out path), hold -7.1 ps at FF (9 endpoints), partial sign-off run | tile record 16; top record 19 |
| cells | about 191,000 | 8 x 23,453 + 27,665 = 215,289 | tile record 16, top record 18 (after the tree) |
| sector of 34,000 steps | 34,500 cycles | 34,278 | bench `test=workload`, 3eb05cb |
| latency, sample to decided bit | 560 cycles | 527 | bench `test=workload`, 3eb05cb |
| stall run matches unstalled run | bit for bit | all 12 runs match the model | bench, 3eb05cb |
| tile utilization | 60% | 60% at sizing, 63.9% routed | tile record 16 |
| top utilization, flat | 52% | 52.0% on the tile of record 16, core 365.364 x 168.210 um (tool's figure 78.2%) | floorplan, 6d8fbfd |
| SLVT share | 28% a level | tile 1.0%, top 0% | tile record 16, top record 18 |
| clock skew at the flops | 100 ps, top and tiles | tile alone 27.1 ps; top 69.0 ps by sign-off's clocks check on the routed top (tiles by their views), 52 ps at SS with the tiles' insertion on placement parasitics; flat skew across the hierarchy not run | tile record 16, top records 18, 19 |
| static IR drop | 3% (tile 1%, top 2%) | tile 0.19%; top not run | tile record 16 |
| clock-pin slew at TT | 60 ps | tile 43.4 ps, top 37.5 ps | tile record 16, top record 19 |
| mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 of 30, 19 of 20 | `signoff --only mutants`, b3e215e |
| coverage | 90% lines and branches | top 99.7% and 99.4%; tile 100% | `signoff --only coverage`, b3e215e |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top not run | `runs/signoff.csv`, `signoff/pending` |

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
Floorplan, is derived on the routed tile of record 16: a core of
365.364 x 168.210 um for 52.0% flat utilization, 2.17:1.

## Open items

- Top layout (record 19): the first detailed route took 2 h 40 min and ended
  with 18 M5 markers where the top's M5 straps meet the north tiles' M5 pins.
  The ECO stage repaired hold and setup on the flow's timing but its detailed
  route stopped with DRT-1231; its retry path is written but has not run.
- Top faults fixed in the flow, not yet rebuilt: scan_en unbuffered (138 ns of
  slew at 3,747 SE pins), and clock nets named like their buffers (sign-off's
  power and IR drop could not read the netlist).
- Top faults still open: legalization pushes the corridor's tree buffers to the
  ends of the pass-through regions (hold at FF); the delay lines are set on
  placement parasitics only; the core's M5 straps run up to the tiles' M5 pins.
- Top timing: one scan_out path in func mode misses setup by 18.2 ps, because a
  chain ends on the far side of the die from its pin.
- Own checks on final layouts (flat timing, hierarchy skew, utilization,
  pass-through, scan shift through the top) wait for the top's sign-off run.
- `make signoff` from a clean checkout of f1cbf54 built the tile to GDS and views
  in 44 minutes and the top to its clock tree in 52, and was stopped in the
  top's detailed route after 2 h 20 min, so its wall time is not recorded.
- The plan's budget split of the neighbor loop moved 20 ps to the launch tile
  (specification, section Timing budgets).
- Mutant survivors that no port-level test reaches are explained in the run
  record `runs/bench_mutants.rst`: the FIFO's write clock edge, one engine's issue flag and one tile best
  stage enable.
