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

**Both levels are signed off.** The tile's whole sign-off run says SIGNOFF
PASS (26 checks, run again on the GDS of commit e439bd0), and so does the
top's (29 checks, record 31, commit e439bd0), in func and shift at every
corner. The project's own checks pass on the same layouts. `signoff/pending`
is empty.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV | 800 MHz | tile: setup +2.5 ps, hold +10.3 ps; top: setup +51.1 ps, hold +3.3 ps at FF; flat: loops +168.4 ps setup, +75.8 ps hold at FF | tile record 16; top record 31, e439bd0 |
| cells | about 191,000 | 8 x 23,453 + 29,235 = 216,859 | tile record 16, top record 31 |
| sector of 34,000 steps | 34,500 cycles | 34,278 | bench `test=workload`, 3eb05cb |
| latency, sample to decided bit | 560 cycles | 527 | bench `test=workload`, 3eb05cb |
| stall run matches unstalled run | bit for bit | all 12 runs match the model | bench, 3eb05cb |
| tile utilization | 60% | 60% at sizing, 63.9% routed | tile record 16 |
| top utilization, flat | 52% | 53.4% on the final layouts, core 365.364 x 168.210 um (tool's figure 79.7%) | `make check-utilization`, top record 31 |
| SLVT share | 28% a level | tile 1.0%, top 0.0% | `make check-slvt`, records 16 and 31 |
| clock skew at the flops | 100 ps, top and tiles | 87.3 ps at SS and 67.1 ps at FF over all 15,177 clk_core flops; neighbor tiles 44.9 ps at worst (limit 50) | `make check-skew`, records 16 and 31 |
| static IR drop | 3% (tile 1%, top 2%) | tile 0.16% on VDD and 0.15% on VSS, top 1.00% on VDD and 1.93% on VSS | tile sign-off on 3f0393a, top record 31 |
| clock-pin slew at TT | 60 ps | tile 43.4 ps; top 50.9 ps | tile record 16, top record 31 |
| mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 of 30, 19 of 20 | `signoff --only mutants`, b3e215e |
| coverage | 90% lines and branches | top 99.7% and 99.4%; tile 100% | `signoff --only coverage`, b3e215e |
| sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS | `runs/signoff.csv`, tile record 16 run on e439bd0, top record 31 |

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
| `make power-sources` | writes both sign-off configurations' supply feed points from the top's floorplan; `make check-sources` fails when they no longer match it |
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
| `flow/` | synthesis, floorplan, placement, clock tree, routing, ECO, closure and finishing scripts, a shared library and one folder per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## RTL freeze

The RTL is frozen at commit 3eb05cb. Later RTL changes need a reason from a
report, a review or a failing test. The outline in the specification, section
Floorplan, is derived on the routed tile of record 16: a core of
365.364 x 168.210 um for 52.0% flat utilization, 2.17:1.

## Open items

- The top's hold at FF passes by 3.3 ps, and the VSS drop (1.93%) leaves
  0.07 point to its 2% budget. Paths through the SRAMs are estimates, since
  their timing views are typical only.
- The top's closure stage routes every net again after its edits, since an
  incremental route left markers (run record "vd_top: closure stage on the
  routed ECO"). Its hold margin of 10 ps covers the drift of that route.
- `make signoff` wall time is not recorded end to end. A clean checkout of
  286f26c built the tile to GDS and views in 35 min. The top takes about
  3 h 15 min from its floorplan to GDS (route stage 70 min, ECO 55 min,
  closure 58 min), and whole sign-off runs about 18 min for the top and 9 min
  for the tile.
- The plan's budget split of the neighbor loop moved 20 ps to the launch tile
  (specification, section Timing budgets).
- Mutant survivors that no port-level test reaches are explained in the run
  record `runs/bench_mutants.rst`: the FIFO's write clock edge, one engine's
  issue flag and one tile best stage enable.
