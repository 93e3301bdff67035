Project checks
==============

The ``signoff`` command judges the design. The checks below are our own and
cover what it does not measure, or hold the flow to the floorplan before
sign-off. Each one fails when it cannot run (missing tool, file or report
line), and each was seen to fail once on a bad input, as listed.

=====================================  =========================================  ==========================================
check                                  holds                                      seen to fail on
=====================================  =========================================  ==========================================
``model/test_model.py``                hand-worked cases of the numerics          a middle-tap expectation changed from
                                                                                  50 to 100 (scratch copy)
``model/check_farrow.py``              Farrow with pre-adds equals direct         ``--plant-middle-tap-bug``: fails at
                                       convolution at TAPS 3 to 6, and the        TAPS 3 and 5, passes at 4 and 6;
                                       rounded path stays within its bound        ``--cases 0`` and TAPS 7 also fail
``make cases-check``                   committed cases equal a fresh run of the   one changed digit in line 5 of
                                       generator                                  ``samples.hex`` (scratch clone)
``tb/brc_tb.sv`` vector loading        the model's files read in full             a missing ``samples.hex``, one cut to
                                                                                  4,000 lines, one changed digit
``tb/brc_tb.sv`` phase markers         after every release, both markers 0 at     phase load at R+14 in a scratch copy
                                       R+32, ``trig_phase`` first 1 at R+34 and   of the reset generator: ``trig_phase
                                       changing at R+2m, ``acq_phase`` first 1    changed at R+35``
                                       at R+36 and changing at R+4m
``tb/brc_lane_tb.sv`` late clocks      capture words and ``ctl_ovr`` with clk_h   lane mutant 96 made by hand (capture
                                       and clk_q 100 ps behind clk_s              word 0 half 0 seen 0b580e5e expected
                                                                                  0e5e0d6f)
``tb/brc_lane_tb.sv`` resets alone     each lane domain reset alone, see "Reset   ``prod_data`` kept through ``rst_h_n``
                                       coverage"                                  (seven words not zero); ``cfg_ready``
                                                                                  and ``read_pending`` kept through
                                                                                  ``rst_q_n`` (the next read returns
                                                                                  another word); taps and weights kept
                                                                                  through ``rst_s_n`` (products not zero
                                                                                  at R+46, the run's first full reset)
``scripts/lane_place_checks.tcl``      SDC read without warnings, no              a misspelled port and missing
                                       unconstrained endpoint, legal fixed        ``prod_data`` delays; an SRAM turned and
                                       SRAMs, supplies connected                  moved; one cell without VSS
``scripts/lane_floorplan_rules.tcl``   utilization within 3 points of 58%         a pin on the north edge; a flow routed
                                       placed and at most 63.04% from the tree    to M7; a database without rows; two
                                       on, SRAMs flush north facing their logic,  flops' SI nets swapped across chains
                                       halos, pin sides and layers, top routing   (chain 0 back from clk_q to clk_s); a
                                       layer, scan flops, chain order clk_s,      limit of 60% on the routed lane
                                       clk_q, clk_h
``scripts/lane_utilization.tcl``       the lane's figures for the floorplan       a database without rows
                                       rules, from ``scripts/utilization.tcl``,
                                       and the SLVT share
``scripts/lane_clock_window.tcl``      a non-empty window of clk_h and clk_q      100 ps of hold uncertainty from clk_s
                                       lag at the lane's pins, in which every     to clk_q (func FF: ``empty window for
                                       crossing of the routed lane keeps its      clk_q``); a SPEF that does not exist
                                       slack
``scripts/check_lane_clock_pins.tcl``  each lane's clk_h and clk_q lag behind     the window of clk_h in func at SS
                                       clk_s in the routed top, and clk_h's       narrowed by hand to 100 ps (four rows
                                       behind clk_q, within the lane's window,    FAIL); a window file without the func
                                       func and shift at SS and FF                SS line of clk_q
``scripts/check_utilization.tcl``      utilization at either level: placed        ``UTIL_LANE_LIMIT=60`` (routed lane
                                       within 3 points of 58% or 52%, every       62.29%); the placed top at 47.78% as
                                       later stage at most 63.04% or 56.82%;      found; a missing database; a floorplan
                                       ``top_utilization.tcl`` runs it for the    database
                                       top
``flow/scripts/top_timing.tcl``        every clock timed, worst setup within      clk_s set to 500 ps: ``TIMING FAIL:
                                       5% of its period                           clk_s worst slack -167.6 ps``
``scripts/check_flat_timing.tcl``      the whole design flat in both modes at SS  a SPEF missing; the top's SPEF alone
                                       and FF: no negative setup or hold slack    (107,162 drivers not annotated); an SDC
                                       in any path group, no finding of           without the ``trig_phase`` output delay;
                                       ``check_setup``, every driver annotated,   the placed top without its tree; a port
                                       the port delays as sign-off reads them     delay file that does not exist
``flow/scripts/port_delays.tcl``       the top's port delays with the reference   constraints without port delays
                                       pins that sign-off picks, written for the
                                       flat sessions
``flow/scripts/block_views.tcl``       both blocks' Liberty views, measured; the  an early derate of 0.91 (``leaves
                                       documented 10% early derate covers every   ctl_capture_busy rise optimistic for
                                       clock-to-output arc's earliest arrival     hold, it needs 0.9012``)
``flow/scripts/handoff_netlist.tcl``   the hand-off read-back, with sign-off's    the kit's SEQ Liberty left as it is (263
                                       clock gate arcs in shift mode; every       register clock pins miss an edge); a SEQ
                                       register clocked on both edges of its      library already patched (0 conditional
                                       clock                                      arcs); one gate's ENA held at 0
``make handoff-arcs``                  every lane pin's setup and hold in the     the flat table relabelled as views with
                                       top on the lane views, and every top       one slack raised 10 ps; a lane view with
                                       port's arcs on the top's view, against     ``ctl_frame`` setup lowered 10 ps (that
                                       flat timing at SS and FF; func fails on    arc in all four lanes); a top view with
                                       an arc more than 3 ps optimistic or        one arc lowered, one with an arc group
                                       missing, shift is reported                 deleted; tables cut, empty, missing or
                                                                                  with an unparsed line
``scripts/check_spef_stitch.py``       one SPEF of the whole design, each lane    a SPEF cut short in mid-net (unparsed
                                       pin joining the two sides of its net       line)
``check_divider_alignment.tcl``        clk_s against clk_h or clk_q at every      the limit tightened to 40 ps (-62.8 and
                                       register and clock gate pair of a          -49.6 ps at FF); -114.0 ps at SS as
                                       crossing, within 100 ps at SS and FF       found; a clock gate at -145.6 ps at SS
                                                                                  (rebuild_13)
``scripts/check_clock_tree.tcl``       skew within 100 ps in each domain,         clk_q skew of 109.3 ps at SS as found;
                                       insertion within 595 ps (clk_s) and        insertion limits of 300 ps (355.3 and
                                       714 ps (clk_h, clk_q), lanes included      378.9 ps at FF)
``scripts/check_layout_rules.py``      the design rule manual's via enclosure     ``make check-layout-rules-test``: a
                                       on two opposite sides (V4 to V8, by both   layout with five faults copied from
                                       metals) and spacing by edge length (M2,    the routed design fails on those five
                                       M3, M8, M9) and tip to tip on adjacent     rules and no other, its mended twin
                                       tracks (M4 to M7), over the whole lane     passes (in CI); the top of 0735374:
                                       and top GDS, every cell flattened          V7.M7.EN.1 at x = 0.810 um beside each
                                                                                  lane, V6.M7.EN.2 at 210 strap ends; a GDS
                                                                                  or top cell that does not exist
``scripts/check_vt_share.py``          SLVT at most 32% of the logic cells of     a limit of 15% (top 15.6%); a netlist
                                       the lane, the top and the whole design     that does not exist
``scripts/check_four_state.sh``        no unknown control output after reset,     ``+plant_unknown`` (band0_ovr unknown
                                       from an all-unknown start, in RTL and      for four cycles): lane 0's ``ctl_ovr``
                                       netlist                                    unknown at R+704 to R+711; a netlist
                                                                                  that does not exist
``scripts/top_scan_sim.sh``            every one of the 20 chains shifts 1,024    ``SCAN_SIM_BREAK``: SI of one flop of
                                       random bits with the inversion of its      chain 18 tied low (no pattern at
                                       length, and the chains of each block       ``scan_out[18]``); one lane flop taken
                                       hold every scan flop of its netlist        off its chain behind a buffer (every
                                                                                  lane 2,809 of 2,810); a netlist that
                                                                                  does not exist
``scripts/check_latency_netlist.sh``   latency from a west sample to the first    ``LATENCY_TRIG_LIMIT=17`` (18 in both);
                                       word that shows it at each port, in RTL    the input of the buffer that drives
                                       and netlists, across three resets and a    ``trig_data[0]`` left open in the top's
                                       switch: at most 20 clk_s cycles            netlist (bench FAIL, ports not zero in
                                       (trigger) and 24 (acquisition); the        reset, no figures); a netlist that does
                                       markers' edges after each release; the     not exist; a top netlist with
                                       lane in four instances                     ``u_lane3`` renamed off ``brc_lane``;
                                                                                  one with a ``brc_lane`` module of its
                                                                                  own
=====================================  =========================================  ==========================================

The lane checks are described in the implementation notes ("Lane checks")
and the failures in the run record lane_ci_1. The faults planted in the
benches were made in scratch copies of the RTL.

Reset coverage
--------------

The specification asks for each reset alone, in mid-traffic, and for an
access in the first cycle after it ends. A reset ends at the first edge of
its clock that samples it high. ``rst_n`` releases the three domain resets
so that each is first sampled high at R+32, and in the top they never
occur alone, so the lane-port bench asserts them one at a time at the
lane's own ports (bench notes, "Domain resets alone"). Runs are named by
their ``+test`` argument, with the lane bench's runs marked "lane".

============  ===============================  ====================================  ========================================
reset         alone                            in mid-traffic                        first cycle after it ends
============  ===============================  ====================================  ========================================
``rst_n``     ``latency``, ``resets``,         ``latency``: three resets with        ``resets``: an APB read in the first
              ``collide``, with ``presetn``    samples flowing; ``resets``:          pclk cycle after the release, refused,
              high                             one-cycle pulses with a store or      then reads until the first answer;
                                               SWITCH write waiting, swept over two  ``latency``, ``resets``: every port word
                                               pclk periods; ``collide``: APB reads  and marker from R+32 and every frame 0
                                               in flight                             word from F_0+18
``rst_s_n``   ``products`` (lane)              ``products`` (lane): samples          ``products`` (lane): the sample at the
                                               flowing, once while the load wave of  first edge, a frame start, must use the
                                               a frame start runs                    set in the shadow
``rst_h_n``   ``products`` (lane)              ``products`` (lane): products         ``products`` (lane): the ``prod_data``
                                               flowing                               word at the first clk_h edge
``rst_q_n``   ``products`` (lane)              ``products`` (lane): a configuration  ``products`` (lane): a read presented at
                                               read in flight, samples flowing       the first clk_q edge
``presetn``   ``resets``, with ``rst_n``       ``resets``: in the access phase of a  ``resets``: a read set up in the first
              high                             read, late in a staging write         pclk cycle after the edge that ends a
                                                                                     pulse, after an abandoned read and
                                                                                     after a pulse while idle
============  ===============================  ====================================  ========================================

No case is without a run. The lane's domain resets alone are held to what
the lane's registers imply, since the specification gives them no behaviour
of their own. ``rst_s_n`` alone must end at a clk_q edge, because the
lane's phase count restarts there, and the bench ends it only at clk_q
edges.

Scan chain order
----------------

Once the chains are stitched, ``scripts/lane_floorplan_rules.tcl`` traces
each chain from ``scan_in[i]`` and finds the clock of every flop by walking
its clock net back through buffers and clock gates to a lane pin. The clocks
must come in the order clk_s, clk_q, clk_h, so that every chain starts on
clk_s and ends on clk_h, which is what the scan port budgets and the shift
constraints assume. A flop whose clock reaches none of the three pins
fails. A chain that goes back is reported once, at its first flop after a
later clock, with the number of such flops.

To see it fail, we swapped the SI nets of the tenth clk_q flop of chain 0
and the 101st flop of chain 1, a clk_s flop, in a scratch copy of the
routed lane of rebuild_3 (odb in an OpenROAD session, then ``write_db``),
and ran the rules on the copy::

    make lane-rules LANE_FLOW_THREADS=3 LANE_FLOW_ODB=<copy>/6_final.odb

    floorplan_rules: FAIL chains: chain 0 goes back from clk_q to clk_s at g_weight\[1\].u_weight.first_q\[93\]$_DFF_P_, and 404 flops lie after a later clock

The swap also sends chain 0 to ``scan_out[1]`` and chain 1 to
``scan_out[0]``, which fail on their own lines. The routed lane itself
passes, with chains of 703, 703, 702 and 702 flops.

View comparison
---------------

``make handoff-arcs``, which ``make handoff`` runs before it replaces
``build/handoff``, times the routed design four ways for each mode at SS
and FF: the top on the lanes' views, as sign-off does, flat, and the top's
own view alone, and flat again for the top's ports. A lane input's slack
is the view's at the lane pin and the worst flat slack over that net's
loads inside the lane, and a lane output's is the worst slack over its
net's loads in the top, in both. Both kinds read the port delays that the
views session wrote, so that a different reference register cannot pass
for a view error. A top port's arcs are its setup and hold constraints and
its latest and earliest clock-to-output arrival, with each input's slew
taken from flat timing, and the top's view takes 1.05 late and 0.90 early
on its delay arcs. An arc more than ``HANDOFF_ARCS_LIMIT`` (3 ps) optimistic
in a mode named in ``HANDOFF_ARCS_FAILING`` (func), an arc timed flat but
missing from a view, or a table that is short, empty or unparsed fails the
step. The report lists the largest optimism and pessimism of each group.
Each pin is judged by its worst path, so a view error on a path that is
not the pin's worst does not show. Both lane sessions run with clock
reconvergence pessimism removal off: OpenSTA's pin slacks take that credit
only approximately (13.5 ps apart from the worst path at one lane output of
rebuild_7, views_2), the credit lies in the top's tree that both sessions
share, and without it every pin slack equals its worst path's.

Lane clock pins
---------------

The lane is signed off for a fixed lag of clk_h and clk_q behind clk_s at
its pins, and ``make lane-clock-window`` derives from the routed lane the
range of lag within which its crossings keep their slack, less 5 ps at each
end (implementation notes, "Lane clock trees"). The window goes to
``clock_window.txt`` beside the lane's views, one line for each mode,
corner and lag: ``MODE CORNER LAG LOW HIGH``, with ``LAG`` one of
``clk_h``, ``clk_q`` and ``clk_h-clk_q`` and the bounds in ps. The window
script fails when a window comes out empty, which a test with 100 ps of
hold uncertainty from clk_s to clk_q showed at FF in func.

``scripts/check_lane_clock_pins.tcl`` measures the lags in the routed top
and holds them to the window. ``make top-clock-pins`` runs it for func and
shift at SS and FF, one OpenROAD session after another at
``CHECK_THREADS``, and fails when any session fails:

==========================  ==============================================
variable                    default
==========================  ==============================================
``TOP_CLOCK_PINS_DB``       ``base/6_final.odb`` of the top
``TOP_CLOCK_PINS_SPEF``     ``6_final.spef`` beside the database
``TOP_CLOCK_PINS_VIEWS``    the lane's results, for ``brc_lane_slow.lib``
                            and ``brc_lane_fast.lib``
``TOP_CLOCK_PINS_WINDOW``   ``clock_window.txt`` in the lane's results
``TOP_CLOCK_PINS_DIR``      ``build/checks/clock_pins``
==========================  ==============================================

Each session reads the kit's Liberty of its corner, the lane's view of that
corner, the database and its SPEF, and the top's constraints of the mode,
with clocks propagated. At each of ``u_lane0`` to ``u_lane3`` it takes the
rising arrival at the clk_s, clk_h and clk_q pins, counted from the die pin
clk_s. In func each pin must carry its own clock, and in shift clk_s.

The window takes each pin's arrival as one figure, while the top's paths to
the pins are derated early and late. Each lag is therefore judged as a
range: the later pin's late arrival less the earlier pin's early arrival
against the high bound, and the reverse against the low bound. The derate
on the clock path that two pins share is taken back, as flat timing does.
The script follows each pin's clock path back to the die pin, through the
input of every cell whose arc no constant disables and through a register
from its clock pin, and takes the late less the early arrival at the last
shared pin (``clk_s_trunk_end`` in func, ``clock_test_delay1`` for clk_h
against clk_q in shift, 9.7 to 21.4 ps). The report has one row for each
lane and lag, with the mean, the range, the shared spread, the window and
PASS or FAIL. A session also fails on a missing input, an unparsed or
repeated window line, a missing window line for its mode and corner, a pin
without its clock or arrival, and a clock path that it cannot follow.

To see it fail, we ran the func SS session on the top of top_route_3,
which passes there, with a copy of the window in which clk_h's high bound
was narrowed by hand from 165.4 to 100.0 ps::

    make top-clock-pins-func-slow TOP_CLOCK_PINS_DB=<top_route_3>/6_final.odb TOP_CLOCK_PINS_WINDOW=<narrowed copy>

    u_lane0  clk_h            +89.9      +66.3 to +113.5      16.7     -492.1 to +100.0  FAIL
    clock_pins: FAIL 4 lags outside the lane's window (func, slow)

With the func SS line of clk_q taken out of the copy, the session stopped
with ``clock_pins: FAIL no window for func slow clk_q``. Both runs stopped
make with an error.

On the tops of top_eco_5 (``base`` and ``eco4``) every session fails, on
clk_q at lanes 0 and 1 in all four and at lanes 2 and 3 at FF as well. The
top of top_route_3, with relays on its clock roots, fails only lane 0's
clk_q in func at FF, by 1.5 ps. The figures are in the run record
lane_window_1. The check leaves out the slew that the top brings to each
pin, and it judges the TT corner nowhere. The flat timing of the whole
design remains the check of the crossings themselves.

Checks of the whole design
--------------------------

The flat checks time the whole design as one netlist: the top's netlist with
the lane's netlist linked into ``u_lane0`` to ``u_lane3``, one SPEF of the
whole design, and the top's committed constraints. They run in OpenSTA, one
session for each mode and corner, with the SS or FF Liberty of the LVT, RVT
and SLVT cells and the typical views of the two SRAMs. The lane's own
Liberty view is never read, so every path through a lane is timed on its
cells. ``make checks`` runs all of them on the routed results of both levels
(``6_final``), carries on past a failure and names the targets that failed.

=======================  ==============================================  ==================================
target                   runs                                            report
=======================  ==============================================  ==================================
``check-flat-timing``    ``check_flat_timing.tcl``, func and shift,      ``build/checks/flat_timing``
                         SS and FF
``check-divider``        ``check_divider_alignment.tcl``, func, SS, FF   ``build/checks/divider_alignment``
``check-clock-tree``     ``check_clock_tree.tcl``, func, SS and FF       ``build/checks/clock_tree``
``check-vt``             ``check_vt_share.py`` on both netlists          printed
``check-utilization``    ``lane-rules`` on the lane's database, then     ``build/checks/utilization``
                         ``check_utilization.tcl`` on each level's
                         placed database and the checked one
``check-four-state``     ``check_four_state.sh``, RTL, then netlists     ``build/checks/four_state``
``check-scan``           ``top_scan_sim.sh``, shift through 20 chains    ``build/checks/scan``
``check-latency``        ``check_latency_netlist.sh``, RTL, then         ``build/checks/latency``
                         netlists
``check-layout-rules``   ``check_layout_rules.py`` on the lane's GDS      ``build/checks/layout_rules``
                         and the top's (its lanes included)
=======================  ==============================================  ==================================

Layout rules
------------

sign-off runs the flow's KLayout deck on some windows of each GDS, and the
deck measures a few of the design rule manual's rules in part, so
``check_layout_rules.py`` measures these rules as the manual states them
over the whole GDS, every cell flattened:

=========================  ============================================  =========================================
rules                      as measured                                   the deck, and sign-off
=========================  ============================================  =========================================
V4.M4.EN.1 to V8.M9.EN.2   a cut passes when its metal covers it grown   the upper metal's rules of V4 to V7
                           by the value left and right, or above and     (V4.M5.EN.2 to V7.M8.EN.2) are not
                           below (11 nm, V8 20 nm)                       coded; V8's are stock in sign-off
M2.S.1-6, M3.S.1-6         facing edges with a common projection: 18     each rule's error is dropped when it
                           nm when both are over 36 nm long, 25 nm tip   touches an edge of the other length
                           to side, 27 nm both 24 to 36 nm, 31 nm        class, so a short edge beside a long
                           either under 24 nm; corners 20 nm             one (tip to side) is never reported
M8.S.1-3, M9.S.1-3         40 nm both edges 80 nm or longer, 43 nm       as for M2 and M3; S.3 is stock in
                           one shorter, 46 nm both shorter               sign-off
M4.S.3 to M7.S.3           a tip (an edge across the routing direction,  coded, and stock in sign-off: the
                           at most two widths) that ends a shape keeps   technology LEF does not give the
                           40 nm along the direction from a tip that     router this rule
                           starts one on the adjacent track, when the
                           two share no run
=========================  ============================================  =========================================

"Stock" rules are those that sign-off counts and does not judge, because
blocks of the stock flow break them too. We measure them and fail on them
like the others. The wide-metal rules of M8 and M9 (S.4 to S.8), the
other tip rules of M4 to M7 (S.4, S.5) and the rules of M1 and the cells
are not measured. The check prints each rule with its count of markers and
its first place, and writes up to 20 places of each to
``build/checks/layout_rules``.

We read the deck's behaviour on clips of the top of 0735374 cut around
four of the check's places (2 by 2.5 um and 3 by 3.5 um, every cell
flattened): it reported the V7.M7.EN.1 cut at x = 0.810 um and the M4.S.3
tips at x = 0.248 um and in lane 0, and nothing at the M3 pad beside a
long wire at x = 145.8 um (23 nm) or at the V6 bars of the channel straps.

On a routed top with one open clock net (run record top_eco_2), the flat
timing stopped at once with ``1 drivers on a net are not fully annotated``,
as it should. A driver counts only if its net has a load. rebuild_5's top
kept two clock leaves that drive nothing (an ECO round had moved their
registers), their nets had no wire and so no parasitics, and the three
flat checks stopped on them before we changed the rule from "has a net"
to "has a load". With that rule, the joined SPEF of rebuild_5 with one
loaded leaf net (``clk_s_lane3_leaf0_net``) taken out still fails with
``1 drivers on a net are not fully annotated``. The utilization check fails on the placed top of top_eco_5
(47.78% against 52% within 3 points, run record utilization_1), and stays
as written. With ``UTIL_LANE_LIMIT=60`` on the command line it also failed
on the routed lane at 62.29%, in the floorplan rules and in
``check_utilization.tcl``.

Before routing, ``CHECK_LANE_STAGE`` and ``CHECK_TOP_STAGE`` name the
database of each level (``4_cts``, ``3_place``), and
``scripts/check_estimate_inputs.tcl`` writes its netlist and a SPEF of
placement estimates, with clock wires on M5 as the flows set them. The first
line of every report then says that the parasitics are estimated.
``CHECK_PARASITICS=none`` runs without any SPEF and says so in the same
place. The limits are make variables (``CHECK_SKEW_LIMIT``,
``CHECK_INSERTION_CLK_S``, ``CHECK_INSERTION_DIVIDED``,
``CHECK_ALIGNMENT_LIMIT``, ``CHECK_SLVT_LIMIT``, ``UTIL_TOLERANCE``,
``UTIL_LANE_LIMIT``, ``UTIL_TOP_LIMIT``), so that a test can tighten them.

Joined SPEF
   OpenSTA keeps one parasitic network for each net. With ``read_spef -path``
   for each lane, every net that crosses a lane pin keeps only the wire on one
   side, and ``report_parasitic_annotation`` found 1,345 drivers partly
   annotated on the placed design. The lanes' ``prod_data`` outputs, for
   example, lost their wire to the summation. ``scripts/check_spef_stitch.py``
   therefore joins the top's and the lane's network of each such net at the
   lane pin, for each of the four instances, and writes the lane's values in
   the top's units. The flat checks fail when a driver with a net is not fully
   annotated. Note that coupling between the top's wires over a lane and the
   lane's own wires is in neither SPEF.

Constraints
   ``::clock_tree_built`` is set before the SDC is read, so the port budgets
   count from the mean arrival over every register of the flat design. The
   SRAMs' 10% derate, which the top's SDC leaves to the lane's, is applied by
   the scripts.

Shift mode
   OpenSTA passes no clock through an ICG whose SE or ENA is held at a
   constant. With ``scan_en`` at 1 the registers behind the 68 clock gates
   (eight at the top, 15 in each lane) have no clock, which showed as 6,798
   unconstrained endpoints. In shift mode the script releases ``scan_en``
   from case analysis and holds the scan flops' SE pins at 1 instead, so the
   gates pass their clocks. The gates' SE pins and ``scan_en`` itself are
   then untimed, and the report counts them. The lane's shift constraints
   cut hold from its clk_q and clk_h registers into the D pins of its clk_s
   flops and the enables of its clk_s gates, which shift never samples. The
   flat design reads the lane's netlist and not those constraints, so the
   script makes the same cut from each lane's clock pins and reports how
   many pins it covers. It fails when a lane shows no such registers or
   pins; that guard has not been seen to fail.

Clock figures
   Every arrival is taken at a register's clock pin and counts from the die
   pin clk_s, so clk_h and clk_q include the divider flop and the clock mux.
   Skew is the spread of the mean of early and late arrival over a domain's
   registers, and insertion delay is the latest late arrival. The two divider
   flops in ``u_clock_gen`` are left out of clk_s and named in the report.
   The SRAMs' clock pins are sinks of their clock's tree and count in its
   skew and insertion like registers, and the report lists each one against
   its domain's mean.
   ``all_registers -clock clk_s`` also returns the registers of clk_h and
   clk_q, so the scripts sort registers by the clock found at each pin.

Divider alignment
   Every endpoint of a path between clk_s and clk_h or clk_q, in either
   direction, is taken from the timer, and every register of the launching
   clock in its fan-in makes a pair with it. The capture arrival less the
   launch arrival must lie within 100 ps. An enable into a clock gate is
   captured by the gate's latch at the gate's clock pin, which sits ahead of
   the registers below it. Those pairs are shown on rows of their own and
   are held to the same limit.

Four-state run
   ``scripts/check_four_state.sh`` simulates the top in Icarus Verilog 13,
   once as RTL (the files of ``design.json`` and the models in ``sim/``) and
   once as the top's and the lane's netlists. The kit's Verilog models cover
   RVT only, so the script writes renamed copies for the LVT and SLVT cells
   into ``build/``. The copies give every flip-flop and latch output 10 ps,
   because in a zero-delay run a flop behind a deeper clock branch would
   otherwise see its source change in the same step. No register or SRAM
   word is initialized. ``rst_n`` and ``presetn`` are low from the start,
   ``rst_n`` rises after 20 clk_s cycles and ``presetn`` at R+48. The
   dividers have no reset and stay unknown until they load phase 0 at R+15,
   so nothing is judged before the release sequence has ended:

   - ``trig_phase``, ``acq_phase`` and each lane's ``cfg_ready``,
     ``ctl_capture_busy`` and ``ctl_ovr``, at every clk_s cycle from R+40 to
     R+1200, which covers frame 0, its fetch window and the start of frame 1;
   - ``pready`` and ``pslverr``, from three pclk cycles after ``presetn``;
   - ``prdata`` of reads of ID, STATUS and FRAME. A read of a lane's
     coefficient word, whose SRAM was never written, is judged by its
     ``pready`` and ``pslverr`` only.

   The data outputs are reported and not judged. They become unknown at
   F_0+18 = R+82, with the first trigger word computed from coefficient set
   0, which was never written.

Scan shift
   ``scripts/top_scan_sim.sh`` shifts all 20 chains at once in Icarus
   Verilog 13, on the top's and the lane's netlists with the same cell models
   as the four-state run. ``test_mode`` and ``scan_en`` are 1, clk_s and pclk
   run at 10 ns, and pclk rises 2.5 ns after clk_s, so a chain that went from
   a clk_s flop to a pclk flop would lose one flop. Each chain takes 1,024
   random bits with no flush ahead of them. Every flop starts unknown, so a
   chain of N flops must show an unknown ``scan_out`` for N cycles and then
   every bit shifted in, inverted when N is odd. N is where 64 bits first
   agree, which limits a chain to 960 flops.

   The chains of each lane must hold the lane netlist's scan flops between
   them and differ by one flop at most, and chains 16 to 19 must hold the
   top's. A flop taken off its chain behind a buffer keeps the chain's
   inversion in step with its length, so only these counts find it.
   ``SCAN_SIM_BREAK`` breaks one chain in a copy of the netlist that holds
   the named flop: ``tie INSTANCE`` ties its SI low, and ``skip INSTANCE``
   gives its QN a net of its own and carries its SI on through a buffer. The
   run takes about six minutes, because every flop and its logic toggle at
   each cycle. It has no cell or wire delays, so shift timing is left to the
   flat timing in shift mode, and no capture cycle is simulated.

Latency run
   ``scripts/check_latency_netlist.sh`` runs the testbench's ``latency`` run
   twice, on the RTL and on the top's netlist with the lane's netlist in
   ``u_lane0`` to ``u_lane3``. ``make check-latency`` always takes the
   routed netlists, the top's last ECO round (``6_final.v`` of ``eco4``) and
   the lane's ``6_final.v``, whatever stage the other checks read, and the
   script prints their checksums and stops unless the top instantiates the
   lane exactly four times and holds no lane module of its own. The run
   resets the design three times with samples flowing and then switches
   every lane to coefficient set 5. After each of these four events it sends
   an impulse into every band at each of the four word positions, and it
   compares the output words and markers with its own model throughout. The
   testbench holds each impulse to the design latency, and the script holds
   the largest figures to 20 clk_s cycles at ``trig_data`` and 24 at
   ``acq_data`` (``LATENCY_TRIG_LIMIT``, ``LATENCY_ACQ_LIMIT``). A run that
   stops, times out, reports fewer than the four rounds, or fewer than four
   releases with the markers first 1 at R+34 and R+36, fails the check.

   Icarus Verilog 13 cannot parse the testbench (unpacked structs, array
   patterns), so both builds use Verilator 5 with ``--timing``. The cell
   models are the four-state run's renamed copies, with 10 ps on every
   flip-flop and latch output, and Verilator runs the kit's primitives as
   they are. Verilator has two states, so registers and SRAM words start
   from random values (``+verilator+rand+reset+2``, seed 1) instead of
   unknown. The netlist build takes 16 to 19 minutes with two jobs and the
   run six to seven minutes.

Results on the current design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is not routed yet, so the checks ran with ``CHECK_LANE_STAGE=6_final
CHECK_TOP_STAGE=4_cts`` on copies of the routed lane and of the top's clock
tree database. The lane's SPEF is extracted and the top's is a placement
estimate, so every figure below is an estimate and its report says
"ESTIMATED". The routed lane predates the lane's current clock tree.

Worst slack by clock (ps), setup and hold:

==============  ================  ================  ================  ================  =======
mode, corner    clk_s             clk_h             clk_q             pclk              verdict
==============  ================  ================  ================  ================  =======
func, SS        +20.9, +32.7      +607.3, +30.1     +296.4, +4.9      +5318.5, +27.7    pass
func, FF        +185.6, +8.0      +704.2, +8.9      +469.0, -2.8      +5499.6, +6.3     fail
shift, SS       +5231.8, +7.5                                         +5324.1, +25.3    pass
shift, FF       +5390.3, -16.7                                        +5501.9, +5.4     fail
==============  ================  ================  ================  ================  =======

The bounded crossings (path delay group) keep at least +3,343 ps. Clock
trees, with skew and insertion delay in ps:

=======  ==============  ==============  ==============  =======
corner   clk_s           clk_h           clk_q           verdict
=======  ==============  ==============  ==============  =======
SS       80.3, 525.5     52.0, 503.0     109.3, 594.3    fail
FF       69.8, 355.3     25.8, 295.0     92.4, 378.9     pass
=======  ==============  ==============  ==============  =======

Divider alignment, worst capture less launch arrival over the register
pairs (ps). No path runs from clk_h to clk_s.

=======  ===============  ===============  ===============  =======
corner   clk_s to clk_h   clk_s to clk_q   clk_q to clk_s   verdict
=======  ===============  ===============  ===============  =======
SS       -9.5             +74.9            -114.0           fail
FF       -18.6            -49.6            -62.8            pass
=======  ===============  ===============  ===============  =======

The SLVT share is 9.3% in the lane, 15.6% at the top and 9.8% over the whole
design. The four-state run passes in RTL and on the netlists, with every
control output known at 1,160 clk_s cycles.

The scan shift passes on the top's clock tree netlist and on the routed top,
each with the routed lane. Every lane's chains hold 703, 703, 702 and 702
flops, and chains 16 to 19 hold 13, 195, 413 and 87.

The latency run passes on the routed top and on the top's clock tree
netlist, each with the routed lane. Both give 18 clk_s cycles at
``trig_data`` and 20 at ``acq_data`` after every reset and after the
switch, as the RTL does, and every output word compared matches.

The failures are these:

- Hold at FF, func: the scan path from ``u_pack.hold_first[77]`` (clk_s) to
  ``u_config.g_stage[3].stage_q[14]/SI`` (clk_q) in lane 0 misses by 2.8 ps,
  and seven endpoints fail in all. In the flat design clk_q reaches the lane's pins
  86 ps after clk_s on these early and late paths, where the lane's
  constraints take 65 ps of divider delay at FF.
- Hold at FF, shift: 287 output ports miss, ``acq_data[77]`` worst by
  16.7 ps.
- clk_q skew at SS: the lanes' own clk_q registers spread from 444 to
  549 ps, against 440 to 458 ps at the top.
- Alignment at SS: ``u_config.shadow[210]`` (clk_q) into
  ``u_coef.tap[136]`` (clk_s) in lane 0 differs by 114.0 ps. The enables
  from ``u_frame_ctrl.ctl_frame`` into the lanes' tap clock gates differ by
  up to 143.4 ps, on the rows that are not judged.

Not yet run or still open:

- every check on the routed top with its extracted SPEF, which is the
  default of ``make checks``;
- timing between the top's wires and the lane's wires that cross them;
- the SRAMs' timing, which rests on typical views with a 10% derate;
- the 69 pins that shift mode leaves untimed (``scan_en`` and the clock
  gates' SE pins).
