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

![routed top](runs/rebuild_16_routing.png)

The routed top: four lanes on the west, the top's logic column on the east,
and the column's vertical nets on M7 over the lanes' east third (run
rebuild_16, last ECO round, picture written by the flow's final report).

## Status

The last complete full run is rebuild_16, `make signoff
SIGNOFF_RECORD=--record` on a clean clone of e27a2fe (`runs/rebuild_16.rst`).
Its layout breaks the design rule manual where sign-off does not look, so
it is no longer handed over (below, "Layout rules"). The flow now builds a
layout with those faults mended, but its full run, rebuild_21, stopped in
the first ECO round, so no complete layout of the current flow is signed
off. rebuild_16's figures:

- `brc_lane`: SIGNOFF PASS, 28 checks passed; with `--release`, 29 passed.
- `metope_brc`: SIGNOFF PASS, 29 checks passed; with `--release`, 30
  passed. In the run itself the top read FAIL on one item only, the
  pending row of the setup miss that rebuild_15 had and rebuild_16 no
  longer has ("remove the row"). With the row removed (a3e9aae),
  `make signoff-top SIGNOFF_RECORD=--record` on the same databases gave
  the PASS, and the `--release` run too.
- Our checks: flat timing passes in both modes at SS and FF (func SS setup
  +36.1 ps). Clock skew and insertion, utilization at both levels, SLVT
  share, four-state and scan pass; netlist latency passes (18 and 20 clk_s
  cycles).
- Each lane takes `rst_s_n` from a register of its own beside its pin.
  From one register the net to lanes 0 and 1 missed setup by 7.9 ps in
  rebuild_15.
- Every register row of the divider alignment is within 100 ps at SS and
  FF (-66.6 to +81.6 ps at SS, -55.8 to +57.6 ps at FF). The tap clock
  gates' row at SS, -147.8 ps, is still pending.
- `make handoff` builds and reads back every view, and then fails its view
  comparison on the lane's views (24 arcs at SS and 22 at FF more than
  3 ps optimistic, the largest 4.1 ps at `scan_out[2]` setup).
- The RTL was frozen at de47ca7 (`runs/rtl_freeze.rst`) and changed twice
  since: at 045912a, so that a transfer waiting across `rst_n` ends with
  PSLVERR only when nothing was written (`runs/reset_writes_1.rst`), and at
  e27a2fe, which gives each lane its own `rst_s_n` register
  (`runs/rebuild_16.rst`).
- Every ECO of this layout is one of the scripted rounds of
  `make top-eco-rounds`, which ran again on it. No hand patch or metal
  change of an earlier layout is kept.

Layout rules. Sign-off's DRC runs the flow's deck on a fifth of the top's
10 um windows, and the deck measures some of the manual's rules in part.
Our check `make check-layout-rules` measures via enclosure and short-edge
spacing over the whole GDS (`doc/checks.rst`, "Layout rules"). On the
layout of 0735374, rebuilt before its ECO rounds (`runs/layout_rules_1.rst`):

| rule | lane | top GDS, lanes included | cause | now |
|---|---|---|---|---|
| V7.M7.EN.1 | 0 | 4 (x 0.810 um, once a lane) | pdngen trims the strip's 32 nm VSS straps 3 nm past their last V7 cut | mended: `flow/scripts/top_pdn_ends.tcl` |
| V6.M7.EN.2 | 0 | 210 | V6 bars flush with M7 strap ends; the deck has no such rule | mended, as above |
| M3.S.1-6 (tip to side) | 515 | 2,165 | supply stack pads 34 nm long, M3 wires 21 and 23 nm beside them; the deck never reports tip to side | mended: `flow/scripts/pdn_m3_pads.tcl` |
| M4.S.3, M5.S.3, M6.S.3 (tip to tip, adjacent tracks) | 16 | 80 | not given to the router; stock in sign-off | open: rebuild_21 lane 5, top base 34 (lanes included), closest 5 nm against 40 |

rebuild_21 built the mended flow (f7c9594): the lane passed sign-off (28
checks, setup +21.8 ps at SS, hold +3.0 ps) and the check, tip to tip
aside; the top's base variant passed the check, tip to tip aside, and
sign-off's drc, lvs, routing and grid on it (`runs/rebuild_21.rst`). Its
first ECO round's detailed route fell from 13,185 violations to 417 in 17
iterations and rose to 2,350 in the 18th, about 2 h into the round, when
the session had to land, as in rebuild_19.

Records of this work: rebuild_13 to rebuild_17, top_aim_1, layout_rules_1
and rebuild_21. rebuild_17
and top_aim_1 tried the tap gate at the leaves, and none of those layouts
is handed over (below).

| item | state |
|---|---|
| specification, interface, design review, model | written and checked (`doc/`, `make model-check`) |
| RTL, both levels, TAPS 5 | frozen at de47ca7, changed at 045912a and e27a2fe |
| bench, coverage and mutants, both levels | pass (rebuild_16, and in CI) |
| lane: route, GDS, LEF and Liberty for three corners | SIGNOFF PASS (rebuild_16; rebuild_21 with the mended supply pads) |
| top: route, GDS with the lanes, seven ECO rounds | SIGNOFF PASS (rebuild_16, sign-off run again without the stale pending row); rebuild_21 stopped in the first ECO round |
| layout rules over the whole GDS (`make check-layout-rules`) | rebuild_16's layout fails; rebuild_21's fails tip to tip only (lane, base top) |
| whole-design checks on the routed design | the divider alignment's gate row at SS fails, every other check passes (rebuild_16) |
| hand-off views (`make handoff`) | built and read back; the lane views' comparison fails (rebuild_16) |
| phase markers (design review R12) | settled, see `doc/design_review.rst` and `doc/integration.rst` |

Known weaknesses:

- Tip to tip on adjacent tracks (M4.S.3 to M6.S.3, 40 nm): the routed
  lane of rebuild_21 has 5 such places and its base top 34 with the lanes,
  down to 5 nm. The technology LEF does not give the router this rule and
  sign-off does not judge it; our layout check fails on it. No fix is
  tried.
- No complete run of the current flow: rebuild_21's first ECO round did
  not finish its detailed route in the session (above).

- The divider alignment at SS on the tap clock gates, above. The gate's
  clock pin sits three buffer levels above its 144 registers. Three
  layouts with the gate moved to the 16 leaves of its branch were built,
  and none is handed over (`runs/rebuild_17.rst`, `runs/top_aim_1.rst`):
  - rebuild_17 (e7e0784) met the row at -60.2 ps, but its top's clk_q
    reached lane 2 some 18 ps late on one routed wire, so clk_q skew read
    103.7 ps at SS and 111.8 ps at FF, and the lane's routed utilization
    63.04% against 63.01%.
  - With a half buffer of its own for each lane pin tap (7f072d7), lane 0's
    clk_q pin net zigzagged over the column instead, and clk_q skew read
    102.3 ps at FF on the routed top (rebuild_18, stopped).
  - With the top's clk_h and clk_q registers also aimed midway between the
    lanes' earliest clk_h and latest clk_q registers (408f835), every skew
    and divider row passed on the routed top before the ECO rounds (clk_q
    skew 79.4 ps at FF, gate row -73.6 ps at SS and -16.6 ps at FF). Its
    first ECO round placed 67 slew repeaters, and the incremental detailed
    route still had 293 violations after 20 iterations and about 2 h 15 min,
    so rebuild_19 was stopped.
  The three steps are taken back at 716d5f8. They run at 408f835.
- The lanes' clk_q trees are only about 27 ps shorter than their clk_s
  trees at SS, not the 90 ps of divider delay that the lanes' constraints
  take, so the crossing rows rest on the top keeping clk_q's lag short.
- The lane's Liberty views read 24 arcs at SS and 22 at FF between 3 and
  4.1 ps better than flat timing, at `scan_out` and a few inputs
  (rebuild_16).
- Read back in sta, the top's shift hold differs from sign-off, because sta
  counts the lanes' clock pins among the registers whose mean arrival the
  port budgets count from (handoff_4).
- The ECO rounds' slew repeaters split a net along the line from its
  driver to its loads' centre. On a net whose loads spread along the
  column, such as the D input of the four `rst_s_n` registers, the last
  repeater drives every load: after the first round of rebuild_16 that
  path stood at -208.7 ps at SS, and the next round's sizing mended it.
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

Figures are from rebuild_16 (`make signoff` on a clean clone of e27a2fe)
unless another run is named. The SRAMs have
typical-only views, so every path through them, and power and IR drop, are estimates with a 10% derate
on their timing. Flat figures combine the top's and four lanes' netlists
with their extracted SPEFs, joined at the lane pins.

| target | requirement | measured | run |
|---|---|---|---|
| output rate | 4.5 GS/s (4 samples per clk_s cycle) | 4.000 samples per cycle, 4.5 GS/s | rebuild_16 (bench `workload`) |
| latency, west port to trigger port, RTL / netlist | at most 20 clk_s cycles | 18 / 18 | rebuild_16 |
| latency, west port to acquisition port, RTL / netlist | at most 24 clk_s cycles | 20 / 20 | rebuild_16 |
| lane setup at SS / hold at FF, both modes | not negative | +5.0 / +4.1 ps | rebuild_16 |
| top setup at SS / hold at FF, both modes (lane views) | not negative | +48.6 / +6.3 ps | rebuild_16 |
| flat timing, func SS setup / hold | not negative | +36.1 / +24.5 ps | rebuild_16 |
| flat timing, func FF setup / hold | not negative | +251.6 / +6.3 ps | rebuild_16 |
| flat timing, shift SS / FF hold | not negative | +26.3 / +7.8 ps | rebuild_16 |
| slew, worst pin at SS (lane / top) | at most 320 ps | 308 / 294 ps | rebuild_16 |
| clock skew per domain (flat, SS) | at most 100 ps | clk_s 58.0, clk_h 66.8, clk_q 78.7 ps | rebuild_16 |
| clock skew per domain (flat, FF) | at most 100 ps | clk_s 67.6, clk_h 36.1, clk_q 86.5 ps | rebuild_16 |
| insertion delay from the die pin (flat, SS, late) | 595 ps clk_s, 714 ps clk_h and clk_q | clk_s 515.3, clk_h 509.2, clk_q 560.2 ps | rebuild_16 |
| divider alignment at crossing registers and clock gates, SS | at most 100 ps | registers -66.6 to +81.6 ps, gates -147.8 ps (fail, pending) | rebuild_16 |
| divider alignment at crossing registers and clock gates, FF | at most 100 ps | registers -55.8 to +57.6 ps, gates -68.7 ps | rebuild_16 |
| lane utilization, placed / routed | 58% | 57.86% / 62.98% | rebuild_16 |
| top utilization, placed / routed | 52% | 49.88% / 55.64% | rebuild_16 |
| channels between lanes | at most 12 um | 1.89 um | top_floorplan_1 |
| SLVT share | at most 32% of cells | 5.9% lane, 14.2% top, 6.6% whole design | rebuild_16 |
| static IR drop, lane / top | 1% / 2% (3% shared) | 0.46% / 1.98% | rebuild_16 |
| DRC, LVS, both levels | clean | sign-off: pass on the windows it reads (rebuild_16); whole GDS, our check: rebuild_16's layout fails (above), rebuild_21's lane and base top fail only tip to tip on adjacent tracks (5 and 34 places) | rebuild_16, layout_rules_1, rebuild_21 |
| power, lane / whole design (estimate) | none | 15.6 / 64.6 mW | rebuild_16 |
| lane size | nearest 24,000 cells (TAPS 3 to 6) | 24,808 cells at TAPS 5 | rebuild_16 |
| top size | planned 11,000 cells | 7,752 cells synthesized | rebuild_16 |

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
short-edge spacing over the whole lane and top GDS). Each step's log is in `build/signoff_logs/`. It runs outside CI, and it exits non-zero while an item
in `signoff/pending` fails, today the divider alignment at SS, or one of
our checks does, today also the layout check on tip to tip. It has taken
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
