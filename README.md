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

![routed top](runs/rebuild_7_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_7, picture written by the flow's final report).

## Status

The last full run is rebuild_10, `make signoff SIGNOFF_RECORD=--record` on
a clean clone of 928bd77 (113 min 30 s):

- `brc_lane`: SIGNOFF PASS, 28 checks passed; with `--release`, 29 passed.
- `metope_brc`: SIGNOFF PASS, 29 checks passed; with `--release`, 30 passed.
- Our checks: flat timing in both modes at SS and FF (func SS setup
  +53.7 ps, func FF hold +1.6 ps), divider alignment and clock tree pass.
  `check-utilization` fails twice: the placed top at 47.64% against 52%
  within 3 points (pending, three attempts), and the routed lane at 63.19%
  against its 63.01% limit, new in this run (pending). `make signoff`
  therefore exits non-zero. The design is not fully signed off.
- `make handoff` fails its view comparison on the lane's views: 46 arcs at
  SS and 27 at FF are more than 3 ps optimistic, the largest 4.6 ps, at
  `scan_out` and `ctl_frame` setup (handoff_5; 437 and 551 arcs, up to
  28.7 ps, in handoff_4). The top's views agree within 0.9 ps. Release
  1.0.1 is not made.
- 7342cf6 (clock pin capacitance ranges in the views, views_2) and the
  record commits after it have not been through `make signoff`.
- The RTL is frozen at de47ca7 (`runs/rtl_freeze.rst`).

Records of this work: views_2, rebuild_8, rebuild_9, rebuild_10, handoff_5.
The figures in the tables below are still rebuild_7's unless marked.

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7 |
| bench, coverage and mutants, both levels | pass (bench_3, rebuild_7, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | SIGNOFF PASS (rebuild_7) |
| top: route, GDS with the lanes, seven ECO rounds | SIGNOFF PASS (rebuild_7) |
| whole-design checks on the routed design | pass, but the placed top utilization (rebuild_7) |
| hand-off views (`make handoff`) | built and read back; the lane views' comparison fails (handoff_4) |
| phase markers (design review R12) | settled, see `doc/design_review.rst` and `doc/integration.rst` |

Known weaknesses:

- The lane's Liberty views read some lane outputs up to 28.7 ps better
  than flat timing, where a lane's BUFx2 output buffer drives a long top
  net, and a few inputs up to 5.6 ps (views_1, handoff_4). A trial with
  a top buffer at every lane output halved the output error but broke the
  top's routed utilization and slew (boundary_1).
- Read back in sta, the top's shift hold is +6.2 ps where sign-off gives
  +9.6 ps, because sta counts the lanes' clock pins among the registers
  whose mean arrival the port budgets count from (handoff_4).
- Mutants that survive without a test: top 10, lane 92 and 107, shown
  unobservable at the ports in `tb/README.rst`. At a `--release` run the
  lane's mutants 91 and 96 survive as well, because only the lane-port
  bench catches them and a release does not count it: 16 of the 20 control
  mutants are caught (80%), where 14 (70%) are needed.
- The SRAMs have typical-only views, so their timing, power and IR drop are
  estimates.
- The lane holds 2,395 hold buffers (174.6 um2), 1,519 of them at SRAM
  inputs for the SRAM model's 50 ps hold time and 601 on crossings from
  clk_s, where the divided clocks reach the lane about 38 ps after clk_s at
  FF by design (hold_census_2).

## Releases

A tag does not land with main, so each release is recorded here and in a
run record, with the command that tags it in a checkout.

| release | commit | run | tag command | record |
|---|---|---|---|---|
| 1.0 | 6feb634 | rebuild_6 | `git tag -a v1.0 6feb634 -m "Metope-BRC 1.0, rebuild_6"` | `runs/release_1_0.rst` |

Release 1.0 holds the frozen RTL at TAPS 5, both levels routed to GDS with
their constraints, floorplan, clock trees, power grid and five ECO rounds,
the testbench, our checks and the hand-off targets, with SIGNOFF PASS at
both levels, with and without the release bars. Pending at release:

| item | figure | cause |
|---|---|---|
| top utilization, placed | 47.78% against 52% within 3 points (52.60% routed) | column sized for 52% after routing; two narrower columns failed slew or global route (top_place_4) |

Release 1.0.1 is to give timing views that agree with the routed design
and to mend the hand-off read-back. The read-back is mended and the top's
views agree with flat timing, but 46 lane arcs are still up to 4.6 ps
optimistic (handoff_5), so 1.0.1 is not made.

## Targets and results

Figures are from rebuild_7 (`make signoff` on a clean clone of 22ba626,
carried on from its ECO rounds at 7841357)
unless another run is named. The SRAMs have typical-only views, so every
path through them, and power and IR drop, are estimates with a 10% derate
on their timing. Flat figures combine the top's and four lanes' netlists
with their extracted SPEFs, joined at the lane pins.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_7 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | rebuild_7 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | rebuild_7 |
| lane setup at SS / hold at FF, both modes | not negative | +23.8 / +4.9 ps | rebuild_7 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | +24.0 / +4.9 ps | rebuild_7 |
| flat timing, func SS setup / hold | not negative | +19.2 / +26.3 ps | rebuild_7 |
| flat timing, func FF setup / hold | not negative | +249.6 / +7.0 ps | rebuild_7 |
| flat timing, shift SS / FF hold | not negative | +12.0 / +5.9 ps | rebuild_7 |
| slew, worst pin at SS (lane / top) | at most 320 ps | 283 / 296 ps | rebuild_7 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 65.3, clk_h 74.9, clk_q 89.2 ps | rebuild_7 |
| clock skew per domain (flat, FF) | at most 100 ps | clk_s 72.6, clk_h 44.1, clk_q 85.0 ps | rebuild_7 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 533.4, clk_h 514.7, clk_q 579.7 ps | rebuild_7 |
| divider alignment at crossing registers, SS / FF | at most 100 ps | -79.1 to +88.2 ps / -53.7 to +48.4 ps | rebuild_7 |
| lane utilization, placed / routed | 58% | 57.82% / 63.01% | rebuild_7 |
| top utilization, placed / routed | 52% | 47.76% / 53.16% | rebuild_7 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 8.9% lane, 15.0% top, 9.4% whole design | rebuild_7 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.44% / 1.98% | rebuild_7 |
| DRC, LVS, both levels | clean | pass | rebuild_7 |
| power, lane / whole design (estimate) | none | 15.6 / 64.5 mW | rebuild_7 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,919 cells at TAPS 5 | rebuild_7 |
| top size | planned 11,000 cells | 7,277 cells synthesized | rebuild_7 |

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
check of the lanes' clock pins on the routed top, and the top's seven ECO
rounds (`make top-eco-rounds`: five at SS for slew, setup and the clk_s
port registers, then hold at FF in each mode). The lane's sign-off and scan
shift run beside the top's build, and the top's sign-off beside our own
checks (`make checks`: flat timing, divider alignment, clock skew and
insertion, utilization, SLVT share, four-state run, scan shift through all
20 chains, netlist latency). Each step's log is in `build/signoff_logs/`. It runs outside CI, and it exits non-zero while an item
in `signoff/pending` fails, today the placed top utilization. It has taken
1 h 44 min to 3 h 50 min on machines of this kind: 1 h 54 min for
rebuild_10 (928bd77), 1 h 44 min at 8
threads for the lane and 4 for the top on a clean clone of 01f3e4f
(rebuild_5), 2 h 4 min on 6feb634 with trial runs beside it (rebuild_6),
and 3 h 50 min for dd2314f on another machine of the same kind.

`make handoff` then gathers the hand-off views in `build/handoff/`, reads
each back, and compares every arc of both blocks' views with flat timing
of the routed design (`make handoff-arcs`). It fails on a view arc more
than 3 ps optimistic, and on any other fault of a view. `make hold-census`
sorts every hold buffer of both levels by cause (hold_census_2, handoff_4).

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
