rebuild_17: the tap clock gate moved to the leaves (attempt, reverted)
======================================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of e7e0784, which
moves the lane's tap clock gate to the leaves of its branch after the tree
(``flow/scripts/lane_gate_leaves.tcl`` and its hook in
``flow/brc_lane/post_cts.tcl``, both only at that commit). Every build
step passed: the lane to its clock window in about 22 min, the top to GDS,
and the seven ECO rounds in 4,135 s. The whole run took 2 h 38 min and
ended with ``signoff: FAIL checks``. The
lane is the same as trial17's (same ``6_final.v``), on which the step was
tried.

The gate row of the divider alignment passes in this run, but the layout
misses two figures that rebuild_16 meets, so the change is reverted
(2bd11e6) and rebuild_16 stays the layout that is handed over. The gate
row stays in ``signoff/pending``.

Cause and fix
-------------

A clock gate samples its enable at its own clock pin. The tree builder puts
that pin above every level of the gate's branch, and the tap gate, with
three buffer levels under it, sampled ``ctl_frame`` (clk_q) 130 ps before
its 144 registers (rebuild_16, the lane timed alone at SS: gate at
138.6 ps, registers at 264.5 to 278.1 ps from the lane's clk_s pin).

The step finds with the timer every gate whose enable comes from another
clock (only the tap gate), turns each of its 16 leaf buffers into a clock
gate with the gate's enable and test enable, and removes the gate, so that
its clock net drives the branch's root buffer. Three forms were routed on
rebuild_16's placed lane (trial17), the lane timed alone with its SPEF:

================================  ===============  ===============  ==========================
form                              gates' clock     tap registers    result
                                  pins, SS (ps)    at SS (ps)
================================  ===============  ===============  ==========================
rebuild_16, one ICGx2             138.6            264.5 to 278.1   gate row -147.8 ps (flat)
BUFx4f in the gate's place,       258.5 to 259.0   289 to 302       380 hold buffers more at
ICGx4 (low Vt) at the leaves                                        global route
no buffer, ICGx4 (low Vt)         214.8 to 218.5   246.4 to 261.3   setup rst_s_n to tap[38]
                                                                    -0.8 ps
no buffer, ICGx4 (regular Vt)     226.8 to 230.1   267.5 to 285.1   lane setup +15.4 ps,
                                                                    hold +8.2 ps
================================  ===============  ===============  ==========================

The last form is e7e0784. On trial17's lane with rebuild_16's top
(``eco7``) the flat gate row read -60.4 ps at SS and -10.5 ps at FF, and
every register row stayed within 100 ps.

Divider alignment
-----------------

``check-divider`` on the final database (``eco7``), worst capture less
launch arrival in ps:

=========================================  ============  ============
row                                        rebuild_16    rebuild_17
=========================================  ============  ============
SS, clk_s to clk_h, registers              -30.6         -31.8
SS, clk_s to clk_q, registers              +81.6         +96.5
SS, clk_q to clk_s, registers              -66.6         -89.3
SS, clk_q to clk_s, clock gates            -147.8        -60.2
FF, clk_s to clk_h, registers              -30.5         -30.0
FF, clk_s to clk_q, registers              +57.6         +72.2
FF, clk_q to clk_s, registers              -55.8         -77.1
FF, clk_q to clk_s, clock gates            -68.7         -9.9
=========================================  ============  ============

.. code-block:: text

   SS  clk_s  clk_q  register  229  241   +96.5  u_lane2/u_capture.group_data[25] -> u_lane2/u_capture.capture_word[33]
   SS  clk_q  clk_s  register  916  916   -89.3  u_lane2/u_config.shadow[185] -> u_lane2/u_coef.tap[111]
   SS  clk_q  clk_s  gate       64   64   -60.2  u_frame_ctrl.ctl_frame -> u_lane3/u_coef.u_gate_tap.u_icg_leaf7

The gate row is met at both corners. The worst register rows moved to
lane 2 and came within 3.5 ps of the limit, because the top's clk_q
reached lane 2 later than in rebuild_16 (below).

What failed
-----------

Both levels give SIGNOFF PASS (lane 28 checks, 29 with ``--release``; top
29). Two of our checks fail:

- clk_q skew: 103.7 ps at SS and 111.8 ps at FF, against 100 ps
  (rebuild_16: 78.7 and 86.5 ps). Lane 2's clk_q registers span 496.8 to
  546.9 ps at SS, some 18 ps after lanes 0 and 1. clk_q's lag at lane 2's
  pin is 80.9 ps at SS (``eco2``), against 53.8 ps in rebuild_16. The tree
  step balanced the four lane pins within 7 ps on placement estimates, but
  the routed wire from ``clk_q_pin_half1`` to ``clk_q_pin_tap2`` takes
  25.8 ps with 88.9 ps of slew at its end, against 6.0 ps and 30.1 ps in
  rebuild_16 (28.6 fF on the net against 17.9 fF).
- Lane utilization after routing: 63.04% against the routability limit of
  63.01% (rebuild_16: 62.98%). The lane holds 2,377 hold buffers against
  2,326, and 16 ICGx4 where it had one ICGx2 and 16 BUFx24.

Other figures of rebuild_17: top setup +13.0 ps at SS (``scan_in[10]``
into lane 2), hold +9.4 ps at FF; flat func SS setup +12.9 ps, hold
+26.9 ps; func FF hold +8.2 ps; shift passes; clk_s skew 68.9 ps at SS;
scan (chain 16 holds 16 flops), four-state and netlist latency (18 / 20)
pass; top hold buffers 604 (503 in rebuild_16); power 65.1 mW and top IR
drop 1.99% (estimates).

Next step
---------

The leaf gates mend the gate row. Before they can be handed over, the
top's clk_q lane-pin tree must hold its balance after routing, for example
by balancing its lane branches again on global route parasitics, and the
lane needs room for the step's cells within the routability limit. Neither
was tried in this session.

Not run
-------

The top's ``--release`` run and ``make handoff`` ran beside the checks and
were not read, since the layout is not handed over. The hold census ran
(figures above).
