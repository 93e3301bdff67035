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

![placed top](runs/top_place_3.png)

The placed top: four lanes on the west, the top's logic column on the east
(run top_place_3).

## Status

The design is placed at full size at both levels and meets its clocks at
placement. It is not signed off. The lane is routed to GDS with its views,
and its whole sign-off run fails only the record check, which needs a
recorded row (lane_route_3). Its clk_q skew is 103.9 ps at SS, over the
100 ps target. The top's clock tree is built on the routed lane's views
(top_cts_2) and its routing is under way. The whole-design checks ran on
the routed lane and the top's clock tree with estimated top parasitics
(checks_1).

| item | state |
|---|---|
| specification, interface, design review | written (`doc/`) |
| reference model, Farrow check at TAPS 3 to 6 | passes (`make model-check`) |
| RTL, both levels, TAPS 5 | complete, bench passes |
| bench, coverage and mutants, both levels | pass (bench_2); coverage 99.7% of lines and 99.2% of branches at the top, 100% in the lane; mutants 29/30 and 20/20 (control) at the top, 30/30 and 17/20 in the lane |
| lane placed | meets clk_s by +146 ps at SS, ideal clocks (lane_place_3) |
| top placed on a lane abstract | meets every clock (top_place_3), global route without overflow (top_place_2) |
| whole-design checks (flat timing, clock tree, divider alignment, SLVT, four-state) | written; first run on estimated top parasitics misses FF hold, clk_q skew and alignment at SS (checks_1) |
| lane clock tree, routing, GDS, views, sign-off | routed; 27 sign-off checks pass, record fails; clk_s setup +19.4 ps at SS, hold +7.5 ps at FF; IR drop 0.47%; DRC and LVS clean (lane_route_3) |
| top clock tree, routing, GDS, sign-off | tree built (top_cts_2); routing under way, not landed |
| phase-marker timing against a clk_s capture (review case R12) | open, see `doc/design_review.rst` |

## Targets and results

Figures are from the run named beside them. Placed timing uses ideal clocks
at SS with 5% derates and the setup uncertainty. The SRAMs have typical-only
views, so every path through them is an estimate with a 10% derate. The
checks_1 figures are flat figures on the routed lane and the top's clock
tree with placement-estimated parasitics for the top, so they are estimates
too.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle | bench `workload` |
| latency, west port to trigger port | at most 20 clk_s cycles | 18 | bench `latency` |
| latency, west port to acquisition port | at most 24 clk_s cycles | 20 | bench `latency` |
| lane clk_s setup, placed | within 5% of the period (-44 ps) | +146 ps | lane_place_3 |
| lane clk_h / clk_q setup, placed | within 5% | +462 / +499 ps | lane_place_3 |
| top clk_s / clk_h / clk_q / pclk setup, placed | within 5% | +81 / +704 / +669 / +5400 ps | top_place_3 |
| lane utilization | 58% | 57.9% | lane_place_3 |
| top utilization | 52% | 52.1% | top_place_3 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 9.3% (lane) | lane_place_3 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,919 cells at TAPS 5 | lane_place_3 |
| top size | planned 11,000 cells | 7,281 cells | top_floorplan_1 |
| clock skew per domain, SS / FF (estimate) | at most 100 ps | clk_s 80 / 70, clk_h 52 / 26, clk_q 109 / 92 ps | checks_1 |
| insertion delay from the die pin, SS (estimate) | 595 ps clk_s, 714 ps clk_h and clk_q | 526, 503, 594 ps | checks_1 |
| divider alignment at crossings, SS / FF (estimate) | at most 100 ps | 114 / 63 ps | checks_1 |
| flat hold, func and shift at FF (estimate) | not negative | -2.8 ps (func), -16.7 ps (shift) | checks_1 |
| lane static IR drop, DRC, LVS | 1%, clean | 0.47%, 0 markers, LVS passes | lane_route_3 |
| lane clk_q skew at SS | at most 100 ps | 103.9 ps | lane_route_3 |
| top IR drop, DRC, LVS, routed timing | 2%, clean | not measured yet | - |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 (standard library
only). None of them is copied into the repository.

## Test command

    bash .ci/run

`.ci/run` checks that the tools are present, installs missing Debian basics
and runs `make ci`, which takes about 14 minutes on a clean clone on this machine:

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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, implementation notes |
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its checks |
| `tests/cases/` | generated test inputs and expected outputs, with their generator |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table (`runs.csv`) and run records with pictures |
| `mk/` | Make targets of the lane and top flows |

The build folder `build/` is not committed. `make lane-place` and
`make top-place` rebuild the placed databases from the committed files.
