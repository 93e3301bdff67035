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

![routed top](runs/rebuild_5_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_5, picture written by the flow's final report).

## Status

Both levels sign off. `make signoff` ran as one command on a clean clone of
01f3e4f (run rebuild_5): the lane to GDS and its views, the top on them to
GDS with its five ECO rounds, the sign-off command at both levels, and our
own checks on the routed design.

- `brc_lane`: SIGNOFF PASS, 28 checks passed (rebuild_5).
- `metope_brc`: SIGNOFF PASS, 29 checks passed (rebuild_5).
- Our checks on the same build: scan through all 20 chains, netlist
  latency, four-state run, SLVT share, divider alignment at SS and FF,
  clock skew and insertion at SS and FF, and flat timing in shift mode at
  SS and FF and in functional mode at FF pass. Flat setup in functional mode
  at SS misses by 16.5 ps on two endpoints, and utilization misses at both
  levels (see below and `signoff/pending`).
- The design is therefore not yet signed off by the specification's own
  definition, which also asks for every one of our checks to pass.
- The flat checks ran on rebuild_5's build a second time, with the
  annotation rule of 2f08a63: in the first pass they stopped on two clock
  buffers that drive nothing (run record rebuild_5).
- The RTL is frozen at de47ca7 (`runs/rtl_freeze.rst`).

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7 |
| bench, coverage and mutants, both levels | pass (bench_3, rebuild_5, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | SIGNOFF PASS (rebuild_5) |
| top: route, GDS with the lanes, five ECO rounds | SIGNOFF PASS (rebuild_5) |
| whole-design checks on the routed design | pass but flat func SS setup and utilization (rebuild_5) |
| hand-off views (`make handoff`) | built and read back from rebuild_5 (handoff_2) |
| phase markers (design review R12) | settled, see `doc/design_review.rst` and `doc/integration.rst` |

Open items, each with its figure in `signoff/pending`:

- Flat setup, func SS: -16.5 ps at lane 0's tap clock gate enable from the
  top's `ctl_frame` register. The top reads the path through the lane's
  Liberty view about 44 ps better than flat timing does. The slow ECO rounds
  now repair setup with a 50 ps margin (top_eco_6), which no clean
  `make signoff` has run yet.
- Utilization: the placed top is at 47.78% against 52% within 3 points
  (routed 52.13%), a miss that three column widths have not cleared. The
  routed lane, at 63.01%, was over the routed limit of 62.6% of that
  commit. It routed with no violations and signs off, which by the rule
  makes 63.01% the new limit (run record rebuild_5).

Known weaknesses:

- Mutants that survive without a test: top 10, lane 92 and 107, shown
  unobservable at the ports in `tb/README.rst`. At a `--release` run the lane's
  mutants 91 and 96 survive as well, because only the lane-port bench
  catches them and a release does not count it.
- The SRAMs have typical-only views, so their timing, power and IR drop are
  estimates.
- The lane holds 2,395 hold buffers (174.6 um2), 1,519 of them at SRAM
  inputs for the SRAM model's 50 ps hold time and 601 on crossings from
  clk_s, where the divided clocks reach the lane 38 ps after clk_s at FF
  by design (hold_census_2).

## Targets and results

Figures are from rebuild_5 (`make signoff` on a clean clone of 01f3e4f)
unless another run is named. The SRAMs have typical-only views, so every
path through them, and power and IR drop, are estimates with a 10% derate
on their timing. Flat figures combine the top's and four lanes' netlists
with their extracted SPEFs, joined at the lane pins.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_5 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | rebuild_5 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | rebuild_5 |
| lane setup at SS / hold at FF, both modes | not negative | +23.8 / +4.9 ps | rebuild_5 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | +27.8 / +5.0 ps | rebuild_5 |
| flat timing, func SS setup / hold | not negative | -16.5 ps (2 endpoints) / +20.6 ps | rebuild_5 |
| flat timing, func FF setup / hold | not negative | +208.2 / +4.8 ps | rebuild_5 |
| flat timing, shift SS / FF hold | not negative | +20.6 / +2.5 ps | rebuild_5 |
| slew, worst pin at SS (lane / top) | at most 320 ps | 283 / 318 ps | rebuild_5 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 76.1, clk_h 67.0, clk_q 85.0 ps | rebuild_5 |
| clock skew per domain (flat, FF) | at most 100 ps | clk_s 84.8, clk_h 38.3, clk_q 82.3 ps | rebuild_5 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 540.8, clk_h 509.5, clk_q 578.6 ps | rebuild_5 |
| divider alignment at crossing registers, SS / FF | at most 100 ps | -76.0 to +85.2 ps / -50.9 to +45.6 ps | rebuild_5 |
| lane utilization, placed / routed | 58% | 57.82% / 63.01% | rebuild_5 |
| top utilization, placed / routed | 52% | 47.78% / 52.13% | rebuild_5 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 8.9% lane, 15.4% top, 9.4% whole design | rebuild_5 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.44% / 1.98% | rebuild_5 |
| DRC, LVS, both levels | clean | pass | rebuild_5 |
| power, lane / whole design (estimate) | none | 15.6 / 64.5 mW | rebuild_5 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,919 cells at TAPS 5 | rebuild_5 |
| top size | planned 11,000 cells | 7,277 cells synthesized | rebuild_5 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library
only). None of them is copied into the repository.

## Test command

    bash .ci/run

`.ci/run` checks that the tools are present, installs missing Debian basics
and runs `make ci`, which takes about 10 minutes on a clean clone on this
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
1 h 44 min at 8 threads for the lane and 4 for the top (rebuild_5).

`make handoff` then gathers the hand-off views in `build/handoff/` and reads
each back: the lane's LEF, Liberty for SS, TT and FF, GDS, netlist and SPEF,
and the top's GDS, netlist, SPEF, SDC by mode, and its own LEF and Liberty
for the three corners. `make handoff-compare` sets the top's SS Liberty
beside the routed top's own timing (handoff_2). `make hold-census` sorts
every hold buffer of both levels by cause (hold_census_2).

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
