rebuild_13: the reset mend signed off, with the clock-gate rows held to the limit
==================================================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 6840b88, the
RTL of reset_writes_1 with the reset benches and the lane's chain-link
buffers (152 min 23 s, 8 threads for the flows). Every build step passed:
the lane in 1,416 s to its clock window, the top to GDS in 1,251 s, and
the seven ECO rounds in 4,678 s. ``make signoff`` exits 1 on
``check-divider``, the one item in ``signoff/pending``.

rebuild_12 (ba19e09, buffers put in before the hold repair) was stopped at
its lane clock window, which had shrunk to 65.4 ps at FF (rebuild_11
record). Here the window's upper end for clk_q at FF is 84.3 ps, set by a
D input (``u_capture.capture_word[33]``, 46.2 ps of hold), and the top's
routed clk_q lag reaches 59.9 ps at lane 0. Global route took no detour on
the top's clock trunk in this run.

Sign-off
--------

=====================================  ===============  ===============
figure                                 rebuild_10       rebuild_13
=====================================  ===============  ===============
``brc_lane``, checks passed            28 PASS          28 PASS
``brc_lane --release``                 29 PASS          29 PASS
``metope_brc``, checks passed          29 PASS          29 PASS
``metope_brc --release``               30 PASS          30 PASS
lane setup SS / hold FF                +68.5 / +5.8 ps  +5.0 / +4.1 ps
top setup SS / hold FF (lane views)    +58.0 / +2.1 ps  +12.4 / +1.5 ps
top cell area                          1,187 um2        1,232.8 um2
power, lane / block (estimate)         15.6 / 64.6 mW   15.6 / 64.5 mW
static IR drop, lane / top             not recorded     0.46% / 1.98%
=====================================  ===============  ===============

The lane's setup is lower because ``rst_q_n`` from its port now also
enables the seven staging clock gates. At a ``--release`` run the lane's
control mutants 92, 93, 97 and 108 survive (16 of 20, 80%, where 14 are
needed). Without the release bars the extra benches catch 92 and 97. The top's survivor 11 and the lane's 93 and 108 are
the three of ``tb/README.rst``.

Our checks
----------

==========================  ==========================================  =======
check                       result                                      verdict
==========================  ==========================================  =======
flat timing, func SS        setup +11.9 ps, hold +28.7 ps               pass
flat timing, func FF        setup +260.8 ps, hold +1.4 ps               pass
flat timing, shift SS / FF  hold +26.5 / +7.8 ps                        pass
clock skew SS               clk_s 56.3, clk_h 72.6, clk_q 87.9 ps       pass
clock skew FF               clk_s 63.7, clk_h 42.2, clk_q 92.1 ps       pass
insertion SS (late)         clk_s 521.2, clk_h 513.9, clk_q 584.2 ps    pass
divider alignment SS        registers -85.9 to +100.8 ps, gates         fail
                            -145.6 ps
divider alignment FF        registers -59.3 to +61.1 ps, gates -65.8    pass
                            ps
utilization, lane           placed 57.86%, routed 62.98%                pass
utilization, top            placed 49.52%, routed 55.17%                pass
SLVT, four-state, scan,     pass; latency 18 / 20 clk_s cycles          pass
latency
==========================  ==========================================  =======

.. code-block:: text

   launch capture kind      endpoints   pairs     worst_ps  pair
   clk_s  clk_q  register        229     241       +100.8  u_lane1/u_capture.group_data[13]$_DFF_P_/CLK -> u_lane1/u_capture.capture_word[17]$_DFF_P_/CLK
   clk_q  clk_s  register        916     916        -85.9  u_lane1/u_config.shadow[185]$_DFF_P_/CLK -> u_lane1/u_coef.tap[111]$_SDFF_PN0_/CLK
   clk_q  clk_s  gate              4       4       -145.6  u_frame_ctrl.ctl_frame$_SDFF_PN0_/CLK -> u_lane1/u_coef.u_gate_tap.u_icg/CLK

The gate rows are now held to the 100 ps limit. The tap clock gate's latch
in each lane samples ``ctl_frame`` from the top's frame control at the
gate's clock pin, which sits above the leaf stage of its 90 tap registers,
so at SS it is clocked 145.6 ps before the clk_q register that launches
the enable. Meeting the limit needs the gate cloned down to the leaves, or
the crossing moved to a clk_s register, which would load the taps one
clk_s cycle later and change the frame's timing. Neither is done. The
register pair in lane 1 is over by 0.8 ps at SS. Both stand in
``signoff/pending`` with these figures.

The placed top, at 49.52%, is within 3 points of 52% for the first time,
and the routed lane is back under its 63.01% limit, so neither is pending
now. Both moved with the new RTL and the link buffers, not with any change
to the floorplan.

Hand-off
--------

``make handoff`` on this build (24 min) fails its view comparison on the
lane's views, as before: 25 arcs at SS and 20 at FF are more than 3 ps
optimistic, the largest 4.3 ps at ``u_lane3/scan_out[3]`` setup (46 and
27 arcs, up to 4.6 ps, in handoff_5 on rebuild_10). The top's views agree
within 1.1 ps. The read-back of the top's netlist gives setup +12.4 ps and
hold +28.7 ps in func at SS, as sign-off does.

Not run
-------

The hold census (``make hold-census``) was started after the run and is
not recorded here.
