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

![routed top](runs/rebuild_15_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_15, last ECO round, picture written by the flow's final report).

## Status

The last full run is rebuild_15, `make signoff SIGNOFF_RECORD=--record` on
a clean clone of f0fb303. Its build steps and both sign-off runs finished;
its own checks were stopped by mistake and the rest of them were run by hand
on the same databases (`runs/rebuild_15.rst`). The design is not signed
off:

- `brc_lane`: SIGNOFF PASS, 28 checks passed; with `--release`, 29 passed.
- `metope_brc`: 28 checks pass and `slack` fails. One path misses setup at
  SS by 7.9 ps, from the reset generator to lane 1's `rst_s_n` over a
  126 um wire along the column that routed longer once clk_q's lane pins
  took a tree of their own there. It is listed in `signoff/pending`.
- Our checks: flat timing fails at SS in functional mode by 8.4 ps, on
  four tap registers of lane 1 behind the same `rst_s_n` net, and passes
  at FF and in shift mode. Clock skew and insertion, utilization at both
  levels, SLVT share, four-state and scan pass; netlist latency
  passes (18 and 20 clk_s cycles).
- clk_q's lane pins have an SLVT tree of their own, so that clk_q's lag at
  the pins is as short as its divider allows. With it every register row
  of the divider alignment is within 100 ps at SS and FF (-70.9 to
  +85.9 ps at SS, -58.7 to +60.4 ps at FF). The tap clock gates' row at
  SS, -147.6 ps, is still pending.
- `make handoff` was not run on rebuild_15. On rebuild_13 it failed its view
  comparison on the lane's views (25 arcs at SS and 20 at FF more than
  3 ps optimistic, the largest 4.3 ps at `scan_out[3]` setup); the lane of
  rebuild_15 is the same.
- The RTL was frozen at de47ca7 (`runs/rtl_freeze.rst`) and changed once
  since, at 045912a, so that a transfer waiting across `rst_n` ends with
  PSLVERR only when nothing was written (`runs/reset_writes_1.rst`).
- Every ECO of this layout is one of the scripted rounds of
  `make top-eco-rounds`, which ran again on it. No hand patch or metal
  change of an earlier layout is kept.

Records of this work: rebuild_13, rebuild_14, rebuild_15.

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7, one change at 045912a |
| bench, coverage and mutants, both levels | pass (rebuild_15, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | SIGNOFF PASS (rebuild_15) |
| top: route, GDS with the lanes, seven ECO rounds | one setup miss of 7.9 ps, pending (rebuild_15) |
| whole-design checks on the routed design | flat setup at SS and the divider alignment's gate row fail (rebuild_15) |
| hand-off views (`make handoff`) | built and read back; the lane views' comparison fails (rebuild_13, not run on rebuild_15) |
| phase markers (design review R12) | settled, see `doc/design_review.rst` and `doc/integration.rst` |

Known weaknesses:

- The top's setup miss on lane 1's `rst_s_n`, above. The slow ECO round
  finds no buffering for it, so it needs a repeater between the two lane
  pins or a driver for each lane in a new run.
- The divider alignment at SS on the tap clock gates, above. The gate's
  clock pin sits above the leaf stage of its 90 registers, and meeting the
  limit needs the gate cloned down to the leaves or the crossing moved to a
  clk_s register.
- The lanes' clk_q trees are only about 27 ps shorter than their clk_s
  trees at SS, not the 90 ps of divider delay that the lanes' constraints
  take, so the crossing rows rest on the top keeping clk_q's lag short.
- The lane's Liberty views read 25 arcs at SS and 20 at FF between 3 and
  4.3 ps better than flat timing, at `scan_out` and a few inputs
  (rebuild_13).
- Read back in sta, the top's shift hold differs from sign-off, because sta
  counts the lanes' clock pins among the registers whose mean arrival the
  port budgets count from (handoff_4).
- Mutants that survive without a test: top 11, lane 93 and 108, shown
  unobservable at the ports in `tb/README.rst`. At a `--release` run the
  lane's mutants 92 and 97 survive as well, because only the extra benches
  catch them and a release does not count them: 16 of the 20 control
  mutants are caught (80%), where 14 (70%) are needed.
- The wait-state and ready-level bounds of the interface are derived with
  one late synchronizer resolution, which no simulation makes.
- The SRAMs have typical-only views, so their timing, power and IR drop are
  estimates.
- The lane holds over 2,000 hold buffers, most at SRAM inputs for the SRAM
  model's 50 ps hold time and on crossings from clk_s (hold_census_2).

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
views agree with flat timing, but 25 lane arcs are still up to 4.3 ps
optimistic (rebuild_13), so 1.0.1 is not made.

## Targets and results

Figures are from rebuild_15 (`make signoff` on a clean clone of f0fb303,
its last checks run by hand) unless another run is named. The SRAMs have
typical-only views, so every path through them, and power and IR drop, are estimates with a 10% derate
on their timing. Flat figures combine the top's and four lanes' netlists
with their extracted SPEFs, joined at the lane pins.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_15 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | rebuild_15 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | rebuild_15 |
| lane setup at SS / hold at FF, both modes | not negative | +5.0 / +4.1 ps | rebuild_15 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | -7.9 (pending) / +10.1 ps | rebuild_15 |
| flat timing, func SS setup / hold | not negative | -8.4 (pending) / +27.7 ps | rebuild_15 |
| flat timing, func FF setup / hold | not negative | +236.9 / +7.8 ps | rebuild_15 |
| flat timing, shift SS / FF hold | not negative | +28.2 / +7.8 ps | rebuild_15 |
| slew, worst pin at SS (lane / top) | at most 320 ps | 308 / 301 ps | rebuild_13 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 83.6, clk_h 62.8, clk_q 85.3 ps | rebuild_15 |
| clock skew per domain (flat, FF) | at most 100 ps | clk_s 80.5, clk_h 32.0, clk_q 92.4 ps | rebuild_15 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 519.5, clk_h 509.2, clk_q 567.9 ps | rebuild_15 |
| divider alignment at crossing registers and clock gates, SS | at most 100 ps | registers -70.9 to +85.9 ps, gates -147.6 ps (fail, pending) | rebuild_15 |
| divider alignment at crossing registers and clock gates, FF | at most 100 ps | registers -58.7 to +60.4 ps, gates -67.6 ps | rebuild_15 |
| lane utilization, placed / routed | 58% | 57.86% / 62.98% | rebuild_15 |
| top utilization, placed / routed | 52% | 49.52% / 54.72% | rebuild_15 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 5.9% lane, 14.1% top, 6.6% whole design | rebuild_15 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.46% / 1.98% | rebuild_15 |
| DRC, LVS, both levels | clean | pass | rebuild_15 |
| power, lane / whole design (estimate) | none | 15.6 / 64.5 mW | rebuild_15 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,808 cells at TAPS 5 | rebuild_13 |
| top size | planned 11,000 cells | 7,670 cells synthesized | rebuild_13 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library
only). None of them is copied into the repository.

## Test command

    bash .ci/run

`.ci/run` checks that the tools are present, installs missing Debian basics
and runs `make ci`, which takes about 13 minutes on a clean clone on this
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
in `signoff/pending` fails, today the divider alignment at SS. It has taken
1 h 44 min to 3 h 50 min on machines of this kind: 2 h 32 min for
rebuild_13 (6840b88), 1 h 54 min for rebuild_10 (928bd77), 1 h 44 min at 8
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
| `tb/` | self-checking testbenches of the top and the lane ports, and the reset benches of both |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts and the top's ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table (`runs.csv`), sign-off record and run records with pictures |
| `mk/` | Make targets of the flows, the checks and the full rebuild |

The build folder `build/` is not committed.
