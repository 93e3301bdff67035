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

![routed top](runs/rebuild_23_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_23, last ECO round, picture written by the flow's final report).

## Status

The design is not signed off. The last complete full run is rebuild_23,
`make signoff SIGNOFF_RECORD=--record` on a clean clone of 644fe89, whose
ECO rounds, top sign-off and checks ran again on the same build after
b3d9b99 (`runs/rebuild_23.rst`):

- `brc_lane`: SIGNOFF PASS, 28 checks passed.
- `metope_brc`: SIGNOFF FAIL on slew (129 pins over 320 ps at SS, worst
  963 ps) and setup at SS (-23.0 ps), both on the net that feeds the four
  `rst_s_n` registers and both listed in `signoff/pending`. drc, lvs,
  routing, grid and IR drop pass.
- Divider alignment: every row within 100 ps at SS and FF. The tap clock
  gates, which sit at the leaves of their branch, read -72.9 ps at SS and
  -15.8 ps at FF.
- Our checks: flat timing fails at func SS (setup -22.3 ps on the same net)
  and passes at FF and in shift mode. Clock skew and insertion, SLVT share,
  four-state, scan and netlist latency (18 and 20 clk_s cycles) pass.
  Utilization fails after routing (lane 63.044% against 63.04%, top 58.93%
  against 56.82%), and the layout rules fail (below).
- The ECO rounds route the whole top again from a new global route, and
  each detailed route ends clean in about ten minutes. Each new route also
  moves the long nets that an earlier round repaired, so the slow rounds do
  not converge on slew and the top grows by about 20 um2 a round.
- rebuild_16 (e27a2fe) signed off both levels, but its layout breaks the
  manual's via enclosure and short-edge rules outside the windows that
  sign-off reads (`runs/layout_rules_1.rst`), so it is not handed over.
- Every ECO of the layout is one of the scripted rounds of
  `make top-eco-rounds`. No ECO script or metal change of an earlier layout
  is kept outside them. The rounds' incremental route, which the rounds of
  rebuild_16 used, runs at 1816346.
- The RTL was frozen at de47ca7 (`runs/rtl_freeze.rst`) and changed twice
  since: at 045912a, so that a transfer waiting across `rst_n` ends with
  PSLVERR only when nothing was written (`runs/reset_writes_1.rst`), and at
  e27a2fe, which gives each lane its own `rst_s_n` register
  (`runs/rebuild_16.rst`).

Layout rules. Sign-off's DRC runs the flow's deck on a fifth of the top's
10 um windows, and the deck measures some of the manual's rules in part.
Our check `make check-layout-rules` measures via enclosure and short-edge
spacing over the whole GDS (`doc/checks.rst`, "Layout rules"). Markers in
the lane GDS and in the top GDS with its lanes:

| rule | rebuild_16 layout (layout_rules_1), lane / top | rebuild_23, lane / top | cause |
|---|---|---|---|
| V7.M7.EN.1 | 0 / 4 | 0 / 0 | pdngen trimmed the strip's VSS straps 3 nm past their last V7 cut; `flow/scripts/top_pdn_ends.tcl` extends them |
| V6.M7.EN.2 | 0 / 210 | 0 / 0 | V6 bars flush with M7 strap ends; mended by the same script |
| M3.S.1-6 (tip to side) | 515 / 2,165 | 1 / 4 | supply stack pads 34 nm long beside M3 wires, mended by `flow/scripts/pdn_m3_pads.tcl`; one signal V3 enclosure in each lane stops 24 nm from a 38 nm pad, against 25 nm |
| M4.S.3, M5.S.3, M6.S.3 (tip to tip, adjacent tracks) | 16 / 80 | 12 / 74 | not given to the router; closest 5 nm against 40 nm |

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7, changed at 045912a and e27a2fe |
| bench, coverage and mutants, both levels | pass (rebuild_23, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | SIGNOFF PASS (rebuild_23) |
| top: route, GDS with the lanes, seven ECO rounds | SIGNOFF FAIL on slew and setup at SS, listed in `signoff/pending` (rebuild_23) |
| layout rules over the whole GDS (`make check-layout-rules`) | fail: one M3 tip-to-side place per lane and tip to tip (rebuild_23) |
| whole-design checks on the routed design | flat func SS setup and utilization fail, every other check passes (rebuild_23) |
| hand-off views (`make handoff`) | built and read back; the lane views' comparison fails (rebuild_16; not run on rebuild_23) |
| phase markers (design review R12) | settled, see `doc/design_review.rst` and `doc/integration.rst` |

Known weaknesses:

- The ECO rounds route the whole top again each round (above). Rounds
  that clear only the nets of new, resized or moved cells and run a full
  global route around the kept wires route clean in 10 to 17 minutes, and
  their slow rounds converge (64 to 14 nets over the target in five rounds,
  the top at 56.47% after four), but they are not yet in the flow and have
  not been through sign-off (`runs/eco_route_2.rst`).
- The ECO rounds' slew repeaters split a net along the line from its
  driver to its loads' centre. On a net whose loads spread along the
  column, such as the D input of the four `rst_s_n` registers, the last
  repeater drives every load: 963 ps of slew at SS on eco7 of rebuild_23,
  and 1,045 ps on a net of 11 loads over 111 um in the trial above.
- Tip to tip on adjacent tracks (M4.S.3 to M6.S.3, 40 nm) and one M3 tip
  to side per lane (24 nm against 25 nm): the technology LEF does not give
  the router these rules and sign-off does not judge them. Our layout check
  fails on them. No fix is tried.
- The routed lane is 0.004 points over its routability limit of 63.04%
  with the tap gate at the leaves (16 ICGx4 in place of one ICGx2 and 16
  BUFx24), though it routes with no violations and signs off.
- The lanes' clk_q trees are only about 27 ps shorter than their clk_s
  trees at SS, not the 90 ps of divider delay that the lanes' constraints
  take, so the crossing rows rest on the top keeping clk_q's lag short.
- The lane's Liberty views read 24 arcs at SS and 22 at FF between 3 and
  4.1 ps better than flat timing, at `scan_out` and a few inputs
  (rebuild_16).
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
- The lane holds 2,326 hold buffers, most at SRAM inputs for the SRAM
  model's 50 ps hold time and on crossings from clk_s, and the top 503
  (hold census of rebuild_16).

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

Figures are from rebuild_23 (`make signoff` on a clean clone of 644fe89,
ECO rounds again after b3d9b99) unless another run is named. The SRAMs have
typical-only views, so every path through them, and power and IR drop, are
estimates with a 10% derate on their timing. Flat figures combine the top's
and four lanes' netlists with their extracted SPEFs, joined at the lane
pins.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_23 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | rebuild_23 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | rebuild_23 |
| lane setup at SS / hold at FF, both modes | not negative | +3.5 / +8.8 ps | rebuild_23 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | -23.0 (fail, pending) / +8.0 ps | rebuild_23 |
| flat timing, func SS setup / hold | not negative | -22.3 (fail, pending) / +27.9 ps | rebuild_23 |
| flat timing, func FF setup / hold | not negative | +158.5 / +7.9 ps | rebuild_23 |
| flat timing, shift SS / FF hold | not negative | +29.4 / +8.8 ps | rebuild_23 |
| slew, worst pin at SS (top) | at most 320 ps | 963 ps, 129 pins over (fail, pending) | rebuild_23 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 61.5, clk_h 70.3, clk_q 71.9 ps | rebuild_23 |
| clock skew per domain (flat, FF) | at most 100 ps | clk_s 69.5, clk_h 38.6, clk_q 84.9 ps | rebuild_23 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 517.8, clk_h 511.2, clk_q 564.0 ps | rebuild_23 |
| divider alignment at crossing registers and clock gates, SS | at most 100 ps | registers -64.4 to +73.4 ps, gates -72.9 ps | rebuild_23 |
| divider alignment at crossing registers and clock gates, FF | at most 100 ps | registers -53.5 to +50.4 ps, gates -15.8 ps | rebuild_23 |
| lane utilization, placed / routed | 58% | 57.86% / 63.04% (routability limit 63.04%, fail by 0.004, pending) | rebuild_23 |
| top utilization, placed / routed | 52% | 49.90% / 58.93% (routability limit 56.82%, fail, pending) | rebuild_23 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 5.9% lane, 13.8% top, 6.6% whole design | rebuild_23 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.46% / 1.99% | rebuild_23 |
| DRC, LVS, both levels | clean | sign-off: pass on the windows it reads; whole GDS, our check: one M3 tip-to-side place per lane and tip to tip (fail, pending) | rebuild_23 |
| power, lane / whole design (estimate) | none | 15.7 / 65.3 mW | rebuild_23 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,808 cells at TAPS 5 | rebuild_23 |
| top size | planned 11,000 cells | 7,752 cells synthesized | rebuild_23 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, the standard
library and, for the layout check, KLayout's Python module (`klayout`, as
in `$PYTHON_EXE`). None of them is copied into the repository.

## Test command

    bash .ci/run

`.ci/run` checks that the tools are present, installs missing Debian basics
and runs `make ci`, which takes about 13 minutes on a clean clone on this
machine:

- `make model-check`: the model's own cases and the Farrow symmetry check
  against direct convolution at TAPS 3, 4, 5 and 6;
- `make cases-check`: the committed test cases equal a fresh run of their
  generator;
- `make check-layout-rules-test`: the layout check fails on a small layout
  with five faults copied from the routed design, on those five rules only,
  and passes its mended twin;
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
20 chains, netlist latency, and the design rule manual's via enclosure and
short-edge spacing over the whole lane and top GDS). Each step's log is
in `build/signoff_logs/`. It runs outside CI. It exits non-zero while the
top's sign-off fails, even on items listed in `signoff/pending` (sign-off
then reads OPEN, not PASS), or while one of our checks fails, today flat
timing at func SS, utilization and the layout check. rebuild_23 took
52 min to the top's GDS (lane 26 min, top 25 min), 1 h 58 min for the
seven ECO rounds and 43 min for our checks beside the top's sign-off. Runs
with the earlier incremental ECO route took 1 h 44 min to 3 h 50 min on
machines of this kind (rebuild_5 to rebuild_16).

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
