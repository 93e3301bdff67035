lane_route_8: clk_q branch balance and crossing hold margin
===========================================================

The whole design's clk_q skew was 129.3 ps in rebuild_3, against 100 ps.
The relay lane alone spread its clk_q sinks over 109 ps at SS (lane_route_7,
the ``relA`` lane of rebuild_3), because our own clk_q tree gives each
branch only the depth it needs::

    clk_q  u_config.g_stage[2].u_gate_stage.u_icg     32     134.2     134.8     135.5
    clk_q  u_config.u_gate_shadow.u_icg            218     180.2     187.6     208.7
    clk_q  u_capture.u_gate_word.u_icg              52     210.5     214.3     217.0
    sram   u_config.u_coef_ram.u_ram                 1     107.8     107.8     107.8

The coefficient SRAM hangs on the root with one buffer, the configuration
stages' gates on the root directly, and the capture word's gate on the
relay beyond the SRAMs, so the SRAM's clock came 59 ps before the earliest
clk_q register and 109 ps before the latest.

Fix
---

``lane_clock_tree.tcl`` now balances clk_q's branches before the tree
stage ends (``balance_branches clk_q 45`` in ``pre_cts.tcl``). The branches
start on the root net and the relay's net. Each branch whose earliest sink
lies more than 45 ps before the clock's latest sink gets a chain of
BUFx4f in front of it, aimed at 22 ps before the latest, at SS on
placement estimates. The first version moved the target with every round
and grew chains without bound (one session took 17 GB before we stopped
it); the target is now set once, every branch is measured before any chain
changes, and a chain within 0.6 of a stage of its aim stays. Ten branches
got two to six buffers.

This spends skew in a known direction. The SRAM's later clock costs hold
at its inputs, which repair covers with buffers in the strip kept for them
(the SRAM's 50 ps library hold, typical-only, so an estimate), and gives
setup on the read data, which has most of a clk_q cycle.

The first routed lane with it (``qbal1``) narrowed the lane's clock-pin
window at FF, because the later configuration stages take clk_s scan and
data paths with less hold::

    crossing         setup_ps    hold_ps  worst hold endpoint
    clk_s->clk_q        520.6       14.1  u_config.g_stage[4].stage_q[5]$_DFF_P_/SI
    clk_q->clk_s        645.5       26.5  u_coef.tap[16]$_SDFF_PN0_/D

The top's clocks reach the lane pins with about 15 ps between early and
late arrival at FF, so the lane flow now repairs crossing hold with 30 ps
more from clk_s into the divided clocks (15 before) and 15 ps more back
(none before), in ``brc_lane_func.sdc``'s flow-only part (``qbal2``).

Results
-------

Both variants ran from rebuild_3's placed lane (8 threads, cts to final
about 16 to 21 minutes each), then ``make lane-clock-window`` and
``make lane-clocks``.

=============================  ==============  ==============  ==============
figure (SS unless noted)       relA            qbal1           qbal2
=============================  ==============  ==============  ==============
clk_q sinks, min to max        107.8 to 217.0  176.0 to 211.2  172.6 to 215.1
clk_q skew (lane alone)        109.2 ps        35.2 ps         42.5 ps
coefficient SRAM clock         107.8 ps        198.7 ps        194.0 ps
clk_s skew                     51.8 ps         51.3 ps         59.2 ps
alignment clk_s to clk_q       +79.1 ps        +86.5 ps        +82.7 ps
alignment clk_q to clk_s       -71.1 ps        -69.6 ps        -73.6 ps
clk_q window at FF (lag)       22.9 to 59.5    21.6 to 52.2    11.1 to 70.4
hold buffers (tree, grt)       1,740, 135      2,107, 141      2,222, 173
lane setup SS / hold FF        +40.5 / +7.5    not run         +23.8 / +4.9
=============================  ==============  ==============  ==============

The last row of relA is its sign-off; that of qbal2 is our own lane timing
report (``make lane-timing``), whose worst setup path is ``ctl_frame`` into
the tap gate's enable.

qbal2's clk_s registers outside the gates came 27 ps later than in qbal1
(mean 253.7 against 226.4 ps). The tree stage was the same; three clk_s
nets routed longer (``delaynet_6_clk_s`` 87.0 um against 59.4, with 40 um
on M3), which we have not mended.

Not run: the lane's sign-off on either variant, which the next clean
rebuild gives.
