rebuild_14: clk_q in SLVT on one tree, stopped in the fast ECO round
=====================================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 3ac588c, the
design of rebuild_13 with clk_q's mux, root, relays, halves and taps in SLVT
and clk_q's lag at the lane pins held only to a floor of 60 ps at SS. It
stopped after 96 min in the sixth ECO round (the first hold round, fast
corner, functional mode).

Why
---

In rebuild_13 the lane 1 pair ``u_capture.group_data[13]`` (clk_s) to
``u_capture.capture_word[17]`` (clk_q) stood at +100.8 ps at SS. The lane's
own clock report (``make lane-clocks`` on rebuild_13's routed lane, with the
constraints' 90 ps of divider delay) gives +100.4 ps for the same pair, so
the cause lies in the lane's trees and the lag that the top adds:

- The lane's clk_q tree is only 27 ps shorter than its clk_s tree at SS
  (205 and 232 ps from the pin on average), because the branch balance holds
  every clk_q branch within 45 ps of the latest sinks, the shadow
  register's far leaves beyond the SRAMs (227 ps).
- The capture group's clk_s gate hangs above its delay buffer (it lies west
  of the SRAMs), so its registers come at 207 ps on average, while the
  capture word's clk_q branch comes at 215 ps. The pair is 10.4 ps apart
  before any lag at the pins, +100.4 ps with the constraints' 90 ps, and
  +100.8 ps in flat timing with lane 1's routed lag (85.5 ps on average,
  spread by the top's early and late arrivals).

Later clk_s registers there would need more hold buffers in a lane whose
routed utilization is 62.98% against its 63.01% limit. The top's lag, at its
divider's own delay with an empty root chain, is the lever that moves every
crossing row of every lane.

On rebuild_13's routed top, swapping the ten clk_q cells to their SLVT twins
by odb and writing the netlist (no new route) gave with the same flat SPEF:

=======================================  ======================  ======================
``check-divider`` row                    rebuild_13              SLVT swap
=======================================  ======================  ======================
SS, clk_s to clk_q registers             +100.8                  +74.5
SS, clk_q to clk_s registers             -85.9                   -59.5
SS, clk_q to clk_s gates                 -145.6                  -119.8
FF, clk_s to clk_q registers             +61.1                   +52.5
FF, clk_q to clk_s registers             -59.3                   -50.8
clk_q lag at the lane pins, SS / FF      80.4-85.5 / 44.8-48.2   54.2-59.0 / 35.9-39.3
=======================================  ======================  ======================

What the run gave
-----------------

The lane was the same as rebuild_13's (same ``6_final.v``, md5
9d1e6abd...), and signed off again (SIGNOFF PASS, 28 checks, 29 with
``--release``; scan shift passes). At the top's tree the clk_q root chain
stayed empty at 69.1 ps of lag (placement estimate), and the routed lane
pins came at +59.5 to +61.3 ps at SS and +40.0 to +41.7 ps at FF
(``top-clock-pins``, all within the window). The alignment check on the
routed top before any ECO round, run by hand::

   SS  clk_s  clk_q  register   229  241   +76.3  u_lane2/u_capture.group_data[13] -> u_lane2/u_capture.capture_word[17]
   SS  clk_q  clk_s  register   916  916   -61.3  u_lane2/u_config.shadow[185] -> u_lane2/u_coef.tap[111]
   SS  clk_q  clk_s  gate         4    4  -141.4  u_frame_ctrl.ctl_frame -> u_lane3/u_coef.u_gate_tap.u_icg
   FF  clk_s  clk_q  register   229  241   +54.7
   FF  clk_q  clk_s  register   916  916   -52.9
   FF  clk_q  clk_s  gate         4    4   -70.9

ECO rounds 1 to 5 routed clean. Round 6 stopped in detailed route::

   [ERROR DRT-1231] Pin u_bridge_q.response_rdata\[24\]$_SDFF_PN0_/SE does not have access point
   Error: top_eco.tcl, 410 DRT-1231

With a retry that destroys the wires of that pin's instance and routes again
(cc4085d), the round routed but kept 46 violations after 60 iterations (14
shorts, 18 end-of-line keep-outs, 7 metal spacing, 6 end-of-line spacing, 1
cut short), nearly all in the column. The round had put in 335 hold buffers
(120 in rebuild_13) and routed 670 nets again (240):

- The acquisition packer's clk_h to clk_q hold at FF, ``u_trig_pack`` to
  ``u_acq_pack`` on all 256 bits, was -5.4 ps before the round (+0.1 ps in
  rebuild_13). The top's clk_q registers, balanced at SS, came 57.5 ps after
  the clk_h launch at FF, against 42.3 ps in rebuild_13: the SLVT part of
  their clock path slows down less from FF to SS than the regular cells of
  clk_h's.
- 92 hold buffers went onto the band inputs in the west strip (2 in
  rebuild_13). The lanes' clk_q registers now come earlier, which moved the
  top's register target from 456.9 to 445.6 ps, and the port budgets count
  from the top's registers.

A full detailed route of round 6 on rebuild_14's database, tried by hand
with every signal wire destroyed and the guides kept, ended with the same 46
violations, so the round's placement, not the incremental route, is at
fault. Fix that followed: f0fb303 gives the lane pins an SLVT tree of their
own and keeps the top's clk_q registers on a regular tree (rebuild_15).

Not done
--------

Rounds 6 and 7, the top's sign-off and our checks on the last round were not
run, so this run gives no sign-off figure for the top.
