rebuild_11: the reset mend laid out, stopped at the lane clock pins
===================================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 045912a, the
RTL of reset_writes_1 with the check that holds clock-gate rows to the
alignment limit. The run stopped after 51 min at ``top-clock-pins``, the
gate before the top's GDS, so no top sign-off, ECO round or own check ran.

The lane signed off (SIGNOFF PASS, 28 checks): setup +15.7 ps at SS, hold
+3.1 ps at FF, 15.6 mW. Its setup fell from rebuild_10's +68.5 ps because
``rst_q_n`` from the port now also enables the seven staging clock gates.

Lane 0's clk_q lag
------------------

At FF the top brought clk_q to lane 0's pin up to 77.4 ps after clk_s,
where the lane's window ends at 70.2 ps:

.. code-block:: text

   lane     lag            mean_ps             range_ps shared_ps            window_ps  verdict
   u_lane0  clk_q            +62.3       +47.2 to +77.4       9.7       +14.4 to +70.2  FAIL
   u_lane1  clk_q            +47.6       +33.4 to +61.7       9.7       +14.4 to +70.2  PASS

Two causes meet here:

- The top's clock tree is level at the tree step, but global route took the
  net from ``clk_q_half0`` down to ``clk_q_tap0`` (32 um straight) south to
  y = 17 um on M7 over lane 0 and back, past a congested stretch of the
  column. At FF the wire takes 21.8 ps with 66.9 ps of slew at the tap,
  against 8.0 ps and 32.6 ps to ``clk_q_tap1`` at the same distance.
- The lane's window is its hold slack across the crossings. Its upper end
  for clk_q came from the four scan chain links from a clk_s flop into a
  clk_q flop's SI, whose short wires held 32.1 to 48.6 ps at FF, while the
  first D input held 56.4 ps:

.. code-block:: text

   == clk_s -> clk_q hold
         32.1 u_config.g_stage[0].stage_q[17]$_DFF_P_/SI <- u_pack.hold_first[11]$_DFF_P_/QN
         34.6 u_config.g_stage[3].stage_q[17]$_DFF_P_/SI <- u_pack.hold_first[109]$_DFF_P_/QN
         40.1 u_capture.capture_address[3]$_SDFF_PN0_/SI <- u_pack.hold_second[113]$_DFF_P_/QN
         48.6 u_config.shadow[25]$_DFF_P_/SI <- g_weight[0].u_weight.product[14]$_DFF_P_/QN
         56.4 u_capture.capture_word[33]$_DFF_P_/D <- u_capture.group_data[25]$_DFF_P_/QN

The stitching now puts two RVT buffers on each of those four links
(ba19e09), which leaves the D inputs to set the window. We did not find a
way to keep global route from detouring one clock net in the time at hand,
so lane 0's pins still see the detour, which the next run measures.

A first try set a 48 ps inter-clock hold uncertainty from clk_s to clk_q in
the lane's tree step. The constraints are in ps, and the flow already
repairs that crossing with 38 ps, so the value was 0.048 ps and removed the
flow's margin (1,993 hold buffers against 2,208). It was stopped at detailed
route and is not in the tree.
