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

![routed top](runs/top_eco_3_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
top_eco_3, picture written by the flow's final report).

## Status

The design is not signed off. Both levels are routed to GDS at full size,
and the first full pass has run: the whole sign-off at both levels in both
modes, and our own checks on the routed design.

- The lane signs off: SIGNOFF PASS with 27 checks (lane_signoff_4, routed
  database lane_route_3). Its clk_q skew of 103.9 ps at SS is over the
  100 ps target; the lane clock scripts at this commit bring it to 82.2 ps
  (lane_route_5), a lane that the top has not been rebuilt on yet.
- The top is routed on lane_route_3's views (top_route_2) and then repaired
  by three ECO rounds on the routed database (variant `eco3`). Its misses
  stand in `signoff/pending` with their figures (top_eco_3).
- Whole-design checks on the routed design: see the table below
  (checks_4).
- The RTL is frozen at de47ca7 (`runs/rtl_freeze.rst`).

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7 |
| bench, coverage and mutants, both levels | pass (bench_2, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | done; SIGNOFF PASS (lane_signoff_4) |
| top: route, GDS with the lanes, three ECO rounds | done; 28 checks pass, slew fails and is pending (top_eco_3) |
| whole-design checks on the routed design | run (checks_4); flat timing, divider alignment, skew and top utilization miss |
| scan shift through all 20 chains, netlist latency | pass (checks_4) |
| `make signoff` from a clean checkout | written; its steps were run one by one in this pass, not as one command |
| phase-marker timing against a clk_s capture (review case R12) | open, see `doc/design_review.rst` |

Known weaknesses, besides the pending misses:

- Mutants that survive without a test: top 10, lane 92, 96 and 107. The
  lane's three change registers whose effect no bench run brings to a port.
- The signed-off lane was built by the lane clock scripts of fb6c5a1; this
  commit's scripts build lane_route_5, whose views the top has not been
  built on, so `make signoff` would now rebuild the lane that way.
- The SRAMs have typical-only views, so their timing, power and IR drop are
  estimates.
- Sign-off reads no slew limit on the lanes' input pins, so the top's
  `ctl_frame` broadcast, with over 1 ns of slew there, passes sign-off and
  shows only in flat timing.

## Targets and results

Figures are from the run named beside them. The SRAMs have typical-only
views, so every path through them, and power and IR drop, are estimates
with a 10% derate on their timing. Flat figures combine the top's and four
lanes' netlists with both extracted SPEFs.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | top_eco_3 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | bench `latency` / checks_4 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | bench `latency` / checks_4 |
| lane setup at SS / hold at FF, both modes | not negative | +19.4 / +7.5 ps | lane_signoff_4 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | +6.5 / +5.4 ps | top_eco_3 |
| flat timing, func SS setup | not negative | -115.4 ps (84 endpoints, `ctl_frame` into the lanes) | checks_4 |
| flat timing, hold, func SS / func FF / shift FF | not negative | -1.3 / -8.0 / -1.3 ps (lane 0 scan paths into clk_q) | checks_4 |
| slew, top at SS | at most 320 ps | 13 pins over, worst 648 ps | top_eco_3 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 103.6, clk_h 68.0, clk_q 123.8 ps | checks_4 |
| insertion delay from the die pin (flat, SS) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 535.7, clk_h 527.9, clk_q 617.9 ps (late arrival) | checks_4 |
| divider alignment at crossings, SS | at most 100 ps | +116.2 / -107.2 ps | checks_4 |
| lane clk_q skew at SS | at most 100 ps | 103.9 ps (82.2 ps with this commit's lane scripts) | lane_route_3 (lane_route_5) |
| lane utilization | 58% | 57.9% placed, 62.6% routed | lane_place_3, checks_4 |
| top utilization | 52% | 52.1% placed, 56.7% routed | top_place_3, checks_4 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 9.0% lane, 15.6% top, 9.5% whole design | checks_4 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.47% / 1.98% (VDD), 1.50% (VSS) | lane_signoff_4 / top_eco_3 |
| DRC, LVS, both levels | clean | pass | lane_signoff_4, top_eco_3 |
| power, lane / whole design (estimate) | none | 15.6 / 64.5 mW | lane_signoff_4 / top_eco_3 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,919 cells at TAPS 5 | lane_place_3 |
| top size | planned 11,000 cells | 7,277 cells synthesized | top_eco_3 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library
only). None of them is copied into the repository.

## Test command

    bash .ci/run

`.ci/run` checks that the tools are present, installs missing Debian basics
and runs `make ci`, which takes about 16 minutes on a clean clone on this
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
and its views, the top on them to GDS with its three ECO rounds
(`make top-eco-rounds`), then the sign-off command at both levels and our
own checks (`make checks`: flat timing, divider alignment, clock skew and
insertion, utilization, SLVT share, four-state run, scan shift through all
20 chains, netlist latency). It takes some hours and runs outside CI.
`make handoff` then gathers the hand-off views in `build/handoff/`: the
lane's LEF, Liberty for three corners, GDS, netlist and SPEF, and the top's
GDS, netlist, SPEF and constraints by mode. In this pass the steps of
`make signoff` were run one by one, as named in the run records, and not
as one command.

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
