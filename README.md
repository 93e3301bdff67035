# Metope-BRC

Metope-BRC is the four-band aperture-correcting recombiner of an oscilloscope
acquisition ASIC, on ASAP7 at a 1.125 GHz sample clock. Four hardened lane
partitions (`brc_lane`, one per band converter) correct their 12-bit samples
with a three-branch Farrow filter and multiply them by four recombination
weights. The top (`metope_brc`) adds the lanes' partial products into four
output samples per clk_s cycle (4.5 GS/s), rounds and saturates them, and
packs them for the trigger port (clk_h, eight samples a word) and the
acquisition port (clk_q, sixteen samples a word). Each lane holds a 64 x 256
coefficient SRAM (64 sets, switched at frame boundaries over APB) and a
256 x 64 capture SRAM.

![routed top](runs/rebuild_6_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_6, picture written by the flow's final report).

## Status

Both levels sign off, and release 1.0 is tagged (`v1.0`, on 6feb634).
`make signoff` ran as one command on a clean clone of 6feb634 (run
rebuild_6): the lane to GDS and its views, the top on them to GDS with its
five ECO rounds, the sign-off command at both levels, and our own checks on
the routed design. The sign-off command then ran with the release bars at
both levels on the same build.

- `brc_lane`: SIGNOFF PASS, 28 checks passed; with `--release`, 29 passed
  (rebuild_6).
- `metope_brc`: SIGNOFF PASS, 29 checks passed; with `--release`,
  30 passed (rebuild_6).
- Our checks on the same build: flat timing in both modes at SS and FF,
  divider alignment and clock skew and insertion at SS and FF, scan through
  all 20 chains, netlist latency, the four-state run, the SLVT share and the
  lane's utilization pass.
- One miss is left, and three attempts have not cleared it: the placed top
  is at 47.78% utilization against 52% within 3 points (52.60% routed). It
  stands in `signoff/pending` with its figure and cause. By the
  specification's definition, which asks for every one of our checks to
  pass, the design is therefore not fully signed off.
- The commits after 6feb634 change only documents and run records
  (`README.md`, `doc/`, `runs/`, `signoff/pending`).
- The RTL is frozen at de47ca7 (`runs/rtl_freeze.rst`).

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7 |
| bench, coverage and mutants, both levels | pass (bench_3, rebuild_6, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | SIGNOFF PASS (rebuild_6) |
| top: route, GDS with the lanes, five ECO rounds | SIGNOFF PASS (rebuild_6) |
| whole-design checks on the routed design | pass, but the placed top utilization (rebuild_6) |
| hand-off views (`make handoff`) | built and read back from rebuild_6 (handoff_3) |
| phase markers (design review R12) | settled, see `doc/design_review.rst` and `doc/integration.rst` |

Known weaknesses:

- Mutants that survive without a test: top 10, lane 92 and 107, shown
  unobservable at the ports in `tb/README.rst`. At a `--release` run the
  lane's mutants 91 and 96 survive as well (16 of 20 control mutants, at
  least 14 needed), because only the lane-port bench catches them and a
  release does not count it.
- The SRAMs have typical-only views, so their timing, power and IR drop are
  estimates.
- The lane holds 2,395 hold buffers (174.6 um2), 1,519 of them at SRAM
  inputs for the SRAM model's 50 ps hold time and 601 on crossings from
  clk_s, where the divided clocks reach the lane about 38 ps after clk_s at
  FF by design (hold_census_2, handoff_3).
- The top's ECO rounds time the lanes by their Liberty views, which read
  the lanes' inputs about 44 ps better than flat timing (rebuild_5). The
  50 ps setup margin of the rounds covers that, with little to spare.

## Release 1.0

`v1.0` is 6feb634: the frozen RTL at TAPS 5, both levels routed to GDS with
their constraints, floorplan, clock trees, power grid and five ECO rounds,
the testbench, our checks and the hand-off targets. It rests on rebuild_6,
`make signoff` from a clean clone of that commit, with SIGNOFF PASS at both
levels, with and without the release bars. Pending at release:

| item | figure | cause |
|---|---|---|
| top utilization, placed | 47.78% against 52% within 3 points (52.60% routed) | column sized for 52% after routing; two narrower columns failed slew or global route (top_place_4) |

## Targets and results

Figures are from rebuild_6 (`make signoff` on a clean clone of 6feb634)
unless another run is named. The SRAMs have typical-only views, so every
path through them, and power and IR drop, are estimates with a 10% derate
on their timing. Flat figures combine the top's and four lanes' netlists
with their extracted SPEFs, joined at the lane pins.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_6 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | rebuild_6 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | rebuild_6 |
| lane setup at SS / hold at FF, both modes | not negative | +23.8 / +4.9 ps | rebuild_6 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | +53.1 / +4.2 ps | rebuild_6 |
| flat timing, func SS setup / hold | not negative | +7.4 / +26.4 ps | rebuild_6 |
| flat timing, func FF setup / hold | not negative | +195.9 / +5.3 ps | rebuild_6 |
| flat timing, shift SS / FF hold | not negative | +26.4 / +2.7 ps | rebuild_6 |
| slew, worst pin at SS (lane / top) | at most 320 ps | 283 / 316 ps | rebuild_6 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 67.8, clk_h 67.0, clk_q 87.6 ps | rebuild_6 |
| clock skew per domain (flat, FF) | at most 100 ps | clk_s 79.8, clk_h 38.5, clk_q 84.8 ps | rebuild_6 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 538.4, clk_h 509.8, clk_q 582.0 ps | rebuild_6 |
| divider alignment at crossing registers, SS / FF | at most 100 ps | -76.5 to +85.7 ps / -51.2 to +45.9 ps | rebuild_6 |
| lane utilization, placed / routed | 58% | 57.82% / 63.01% | rebuild_6 |
| top utilization, placed / routed | 52% | 47.78% / 52.60% | rebuild_6 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 8.9% lane, 15.2% top, 9.4% whole design | rebuild_6 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.44% / 1.98% | rebuild_6 |
| DRC, LVS, both levels | clean | pass | rebuild_6 |
| power, lane / whole design (estimate) | none | 15.6 / 64.5 mW | rebuild_6 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,919 cells at TAPS 5 | rebuild_6 |
| top size | planned 11,000 cells | 7,277 cells synthesized | rebuild_6 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library
only). None of them is copied into the repository.

## Test command

    bash .ci/run

`.ci/run` checks that the tools are present, installs missing Debian basics
and runs `make ci`, which takes about 11 minutes on a clean clone on this
machine:

- `make model-check`: the model's own cases and the Farrow symmetry check
  against direct convolution at TAPS 3, 4, 5 and 6;
- `make cases-check`: the committed test cases equal a fresh run of their
  generator;
- `make bench`: `signoff run --only lock,design,bench,coverage,mutants` at both
  levels (the lane is tested where it stands, as `dut.u_lane0`);
- `make lane-ci`: the lane flow through global placement, its constraint,
  macro and supply checks, the floorplan rules and the early sign-off;
- `make top-early`: the top's synthesis and the early sign-off of its
  constraints.

## Full rebuild

`make signoff` rebuilds both levels from a clean checkout: the lane to GDS
and its views, the lane's clock-pin window, the top on them to GDS, the
check of the lanes' clock pins on the routed top, and the top's five ECO
rounds (`make top-eco-rounds`: three at SS for slew, setup and the clk_s
port registers, then hold at FF in each mode). It then runs the sign-off
command at both levels, the lane's scan shift, and our own checks
(`make checks`: flat timing, divider alignment, clock skew and insertion,
utilization, SLVT share, four-state run, scan shift through all 20 chains,
netlist latency). It runs outside CI. On a clean clone of 01f3e4f it took
1 h 44 min at 8 threads for the lane and 4 for the top (rebuild_5), and on
6feb634 2 h 4 min with trial runs beside it (rebuild_6).

`make handoff` then gathers the hand-off views in `build/handoff/` and reads
each back: the lane's LEF, Liberty for SS, TT and FF, GDS, netlist and SPEF,
and the top's GDS, netlist, SPEF, SDC by mode, and its own LEF and Liberty
for the three corners. `make handoff-compare` sets the top's SS Liberty
beside the routed top's own timing (handoff_3). `make hold-census` sorts
every hold buffer of both levels by cause (hold_census_2, handoff_3).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, implementation notes, own checks |
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its checks |
| `tests/cases/` | generated test inputs and expected outputs, with their generator |
| `tb/` | self-checking top-level testbench and the lane-port bench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts and the top's ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table (`runs.csv`), sign-off record and run records with pictures |
| `mk/` | Make targets of the flows, the checks and the full rebuild |

The build folder `build/` is not committed.
