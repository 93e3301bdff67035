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

![routed top](runs/rebuild_3_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_3, picture written by the flow's final report).

## Status

The design is not signed off. Both levels are routed to GDS at full size,
and `make signoff` has run as one command from a clean checkout
(rebuild_3, at d40d615): the lane to GDS and its views, the top on them to
GDS with its ECO rounds, the sign-off command at both levels in both modes,
and our own checks on the routed design.

- The lane signs off: SIGNOFF PASS with 26 checks (rebuild_3). The lane at
  this commit is the same.
- The top at this commit (variant `eco4`, run top_eco_5) passes setup and
  hold in both modes at SS, TT and FF, DRC, LVS, IR drop and every other
  check of the sign-off command but slew: SIGNOFF OPEN, with four slew pins
  over 320 ps pending. The clean rebuild's top (rebuild_3) missed
  shift-mode hold and had the `test_mode` slew, which this commit mends.
- Whole-design checks on rebuild_3: divider alignment passes at SS and FF,
  as do scan, latency, the four-state run, the SLVT share, utilization and
  insertion delay; flat timing (hold at FF) and clk_q skew miss. On
  top_eco_5 divider alignment and utilization miss as well. Both trace to
  the top's clock root nets, one of which routed at twice its length in
  each run; see `signoff/pending`.
- The RTL is frozen at de47ca7 (`runs/rtl_freeze.rst`).

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7 |
| bench, coverage and mutants, both levels | pass (bench_2, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | done; SIGNOFF PASS (rebuild_3) |
| top: route, GDS with the lanes, four ECO rounds | done; SIGNOFF OPEN, slew pending (top_eco_5) |
| whole-design checks on the routed design | run (rebuild_3, top_eco_5); flat timing and clk_q skew miss |
| scan shift through all 20 chains, netlist latency | pass (rebuild_3) |
| `make signoff` from a clean checkout | run as one command (rebuild_3, 114 min) |
| phase-marker timing against a clk_s capture (review case R12) | open, see `doc/design_review.rst` |

Known weaknesses, besides the pending misses:

- Mutants that survive without a test: top 10, lane 92, 96 and 107. The
  lane's three change registers whose effect no bench run brings to a port.
- The SRAMs have typical-only views, so their timing, power and IR drop are
  estimates.
- The top's clock root nets are routed without a check against the tree's
  estimate, and one of them (clk_s in rebuild_3, clk_q in top_eco_5) came
  out at 268 to 308 um for a 130 um span. The divided clocks' lag at the
  lane pins, which the lanes are built for, then moves by up to 76 ps.
- Every figure of the top at this commit comes from top_eco_5, which
  reran the top from its tree stage on the build of rebuild_3's lane, and
  not from a clean `make signoff` of this commit.

## Targets and results

Figures are from the run named beside them. The SRAMs have typical-only
views, so every path through them, and power and IR drop, are estimates
with a 10% derate on their timing. Flat figures combine the top's and four
lanes' netlists with both extracted SPEFs.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_3 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | bench `latency` / rebuild_3 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | bench `latency` / rebuild_3 |
| lane setup at SS / hold at FF, both modes | not negative | +40.5 / +7.5 ps | rebuild_3 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | +19.2 / +3.5 ps | top_eco_5 |
| flat timing, func SS setup | not negative | -19.7 ps (rebuild_3), -45.2 ps (top_eco_5) | rebuild_3, top_eco_5 |
| flat timing, hold, func FF / shift FF | not negative | -42.3 / -51.9 ps (rebuild_3), -82.3 / -70.5 ps (top_eco_5) | rebuild_3, top_eco_5 |
| slew, top at SS | at most 320 ps | 4 pins over, worst 693 ps | top_eco_5 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 73.4, clk_h 48.9, clk_q 129.3 ps (rebuild_3); clk_q 185.8 ps (top_eco_5) | rebuild_3, top_eco_5 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 575.2, clk_h 488.4, clk_q 580.8 ps (rebuild_3); 512.2, 471.7, 661.9 ps (top_eco_5) | rebuild_3, top_eco_5 |
| divider alignment at crossings, SS / FF | at most 100 ps | SS -79.8 to +82.9 ps, FF -74.0 to +94.6 ps (rebuild_3); SS -166.5 to +174.6 ps (top_eco_5) | rebuild_3, top_eco_5 |
| lane clk_q skew at SS (lane alone) | at most 100 ps | 82.9 ps | lane_route_7 |
| lane utilization | 58% | 57.9% placed, 62.3% routed | lane_place_3, rebuild_3 |
| top utilization | 52% | 52.1% placed; 52.2% routed (rebuild_3), 56.8% (top_eco_5) | top_place_3, rebuild_3, top_eco_5 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 9.1% lane, 15.5% top, 9.6% whole design | rebuild_3 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.44% / 1.98% | rebuild_3 |
| DRC, LVS, both levels | clean | pass | rebuild_3, top_eco_5 |
| power, lane / whole design (estimate) | none | 15.6 / 64.4 mW | rebuild_3 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,919 cells at TAPS 5 | lane_place_3 |
| top size | planned 11,000 cells | 7,277 cells synthesized | rebuild_3 |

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
and its views, the top on them to GDS with its four ECO rounds
(`make top-eco-rounds`), then the sign-off command at both levels and our
own checks (`make checks`: flat timing, divider alignment, clock skew and
insertion, utilization, SLVT share, four-state run, scan shift through all
20 chains, netlist latency). It runs outside CI. On a clean clone of
d40d615 it took 114 minutes at 8 threads for the lane and 4 for the top
(rebuild_3). `make handoff` then gathers the hand-off views in
`build/handoff/`: the lane's LEF, Liberty for three corners, GDS, netlist
and SPEF, and the top's GDS, netlist, SPEF and constraints by mode.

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
