lane_window_1: the lane's clock pin window and the narrowed shift hold cut
==========================================================================

All runs read the relay lane of rebuild_3 (``base``, the same lane as
lane_route_7's relA), routed with its final SPEF.

Shift hold cut
--------------

The lane's shift constraints cut hold from every clk_q and clk_h register
into every clk_s endpoint. Their reason, that shift never samples D inputs
or clock gate enables, did not cover the SI pins of clk_s flops, which the
cut also took. The cut now ends at the D pins of the clk_s scan flops and
the ENA pins of the clk_s clock gates alone (2,015 and 6 pins), found by the
clock at each CLK pin.

We timed shift mode without the cut in an OpenROAD session of our own, with
the sign-off constraints (BUFx2 on the clock pins) and ``scan_en`` released
to the scan flops' SE pins so that the clock gates pass their clocks. Hold
from clk_q into clk_s has 228 endpoints, every one a D pin, and none from
clk_h::

    min clk_q -> clk_s: 228 endpoints: reg->SDFHx1/D 228
       worst reg->SDFHx1/D -37.6 {u_config.shadow[8]$_DFF_P_/QN} {u_coef.weight[8]$_SDFF_PN0_/D}     (SS)
       worst reg->SDFHx1/D -37.3 {u_config.shadow[73]$_DFF_P_/QN} {u_coef.mu_first[9]$_DFF_P_/D}     (FF)

With the narrowed cut the same session finds no hold endpoint from clk_q
into clk_s, and every other crossing is as before. No SI or ENA pin of
clk_s is reached from clk_q or clk_h, as the chain order promises.

The sign-off command's timing group in both modes
(``signoff run signoff/brc_lane.toml --only timing -j 4``, four sessions of
one thread, 2 min 31 s before and 3 min 3 s after) reads the same figures
before and after:

=================================  =====================  =====================
figure                             before                 after
=================================  =====================  =====================
shift setup, SS                    +4,941.1 ps            +4,941.1 ps
shift hold, SS / TT / FF           +31.4 / +18.1 / +7.5   +31.4 / +18.1 / +7.5
func setup SS, hold FF             +40.5 / +7.5           +40.5 / +7.5
exceptions, excepted endpoints     5, 228                 5, 228
timing checks                      8 passed               8 passed
=================================  =====================  =====================

The 15 worst shift hold paths of each corner in the sign-off reports all
launch and capture on one clock. The run put the mean clock arrival of the
clk_s, clk_q and clk_h registers in shift at 268.9, 175.5 and 98.2 ps at SS
and 170.6, 118.1 and 62.0 ps at FF.

Clock pin window
----------------

``make lane-clock-window`` ran the four sessions one after another at 3
threads, in 2 min 35 s, and wrote ``clock_window.txt`` beside the lane's
views. Worst slack of the register paths between the lane's clocks, with
BUFx12f on the clock pins, in ps (setup / hold):

==============  ===============  ==============  ===============  ==============
crossing        func SS          func FF         shift SS         shift FF
==============  ===============  ==============  ===============  ==============
clk_s->clk_h    577.9 / 89.6     693.9 / 47.5    9352.3 / 179.6   9508.3 / 97.5
clk_s->clk_q    275.1 / 63.6     475.1 / 21.8    9102.9 / 153.6   9342.9 / 71.8
clk_q->clk_s    461.0 / 86.9     648.8 / 24.8    9388.8 / cut     9536.6 / cut
clk_q->clk_h    1455.3 / 97.8    1566.8 / 54.1   9430.8 / 97.8    9542.3 / 54.1
==============  ===============  ==============  ===============  ==============

No register path runs from clk_h into clk_s or clk_q. The worst hold from
clk_s into clk_q in both modes is a chain link into ``u_config.cfg_rdata[21]``
(SS) or ``u_config.g_stage[4].stage_q[5]`` (FF), and the same paths give
the same high bounds in both modes, 90 and 50 ps of divider delay apart.
The window itself is tabled in the implementation notes, section "Lane
clock trees".

Not covered
-----------

- No window was written for TT, since the top is timed at SS and FF only.
- Port paths are not in the window. The top times them against the lane's
  views.
- The window shifts each clock as a whole, and the slew that the top brings
  to a pin is not in it.
- Paths through the SRAMs rest on their typical-only views, so the bounds
  that they set are estimates.

Lane clock pins in the routed top
---------------------------------

``make top-clock-pins`` (four sessions at 3 threads, 1 min 16 s to
1 min 30 s a top) ran on the two routed tops of top_eco_5, ``base`` before
the ECO rounds and ``eco4`` after them, and on the top of top_route_3
(variant ``spine1``), which has relays on its clock roots. Failing rows out
of 12, and the highest end of clk_q's lag range over the four lanes, in ps:

=====================  ============  ============  ============  ============
top                    func SS       func FF       shift SS      shift FF
=====================  ============  ============  ============  ============
window, clk_q high     +139.5        +59.5         +139.5        +59.5
top_eco_5, base        2, +206.7     4, +151.5     2, +188.2     4, +139.8
top_eco_5, eco4        2, +206.7     4, +151.2     2, +188.2     4, +139.5
top_route_3, spine1    0, +105.5     1, +61.0      0, +86.5      0, +49.0
=====================  ============  ============  ============  ============

Every failing row is a clk_q lag. On the tops of top_eco_5, clk_q reaches
lanes 0 and 1 some 177 to 180 ps after clk_s at SS in func, behind the
clk_q root net that routed over 308 um. The top of top_route_3 puts clk_q
79 to 82 ps behind clk_s at SS, and its range at FF in func, 30.5 to
61.0 ps over the four lanes, fills most of the 22.9 to 59.5 ps window.

The check agrees with flat timing on eco4 in shift at FF: lane 0's clk_q
range reaches +139.5 ps, 146.8 ps past the nominal lag, against 71.8 ps of
hold on the chain link from clk_s into clk_q, so about -75 ps, where the
flat timing of top_eco_5 read -70.5 ps on that link.

We also ran the flat timing in shift at FF on top_route_3's top with the
lane of rebuild_3 (``make check-flat-timing-shift-fast`` with the top's
results set to ``spine1``, in a scratch folder). Its only failures are four
hold endpoints, worst -1.8 ps, from ``u_lane2/u_config.shadow[73]`` (clk_q)
into ``u_lane2/u_coef.mu_first[9]/D`` (clk_s). That is a D pin that shift
never samples, the same pair that reads -37.3 ps in the lane alone and that
the lane's shift constraints cut. The flat timing takes the top's shift
constraints, which have one clock and no such cut, so it still times these
paths. Func mode was not run flat on that top.
