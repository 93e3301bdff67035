rebuild_23: leaf tap gates and the top's later divided-clock aim, with the mended supply grid
============================================================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 644fe89: the
tap clock gate at the leaves of its branch, a half buffer for each lane pin
tap, the top's clk_h and clk_q registers aimed midway between the lanes'
earliest clk_h and latest clk_q registers (1816346), the M7 strap ends and
the supply M3 pads of the layout-rule repair, and ECO rounds that route the
whole top again from a new global route (42642a1).

The run stopped in the first ECO round (below). After b3d9b99 we pulled
that commit into the same clone and ran ``make top-eco-rounds``, then
``make signoff-top SIGNOFF_RECORD=--record`` and ``make checks`` side by
side on the same build, as ``make signoff`` runs them. The lane steps, the
lane's sign-off and scan shift, and the top up to its GDS are the first
pass's. Between 644fe89 and b3d9b99 only ``top_eco.tcl`` and documents
changed.

=========================  ===========  =====================================
step                       time         result
=========================  ===========  =====================================
lane to clock window       1,555 s      lane-route 526 s
lane sign-off, scan        13 min       SIGNOFF PASS, 28 checks; scan PASS
top to GDS                 1,492 s      top-grt 441 s, top-route 673 s
top clock pins             72 s         PASS, 12 lags inside the window
ECO rounds, first pass     4 min        stopped, DRT-0222
ECO rounds, second pass    7,087 s      seven rounds, each 13 to 25 min
top sign-off               15 min       SIGNOFF FAIL: slack, electrical
our checks                 43 min       FAIL: utilization, flat timing,
                                        layout rules
=========================  ===========  =====================================

First ECO round
---------------

The first slow round moves ``u_reset_gen.rst_s_n[0]`` to a leaf of its own.
Its old leaf, ``clk_s_lane0_leaf0``, then drives nothing and is removed,
which left ``clk_s_segment0`` driving a net without loads. Global route
gives a net of one pin no guide, and the detailed route stopped::

    [INFO FLW-0997] clk_s_lane0_leaf0 drives nothing once its registers have moved, and is removed.
    [INFO FLW-0993] 10505 nets lose their wires and are routed again.
    [ERROR DRT-0222] Pin clk_s_segment0/Y is not visited by any guide

The incremental route of earlier rounds never cleared that net's wire, so
the dangling buffer went unnoticed. Since b3d9b99 every buffer above an
emptied leaf that then drives nothing goes as well (here
``clk_s_segment0`` and ``clk_s_segment0_delay10``), and the round routed.

ECO rounds
----------

Each round routes the whole top again from a new global route. Every
detailed route ended with no violations:

=====  ===========  ====================  ===========================  ==========
round  corner       cells added           violations, first iterations  top util.
=====  ===========  ====================  ===========================  ==========
base                                                                    53.76%
eco1   SS           69 repeaters          3,796, 494, 359, 12           54.96%
eco2   SS           50 repeaters          4,028, 632, 469, 21           55.90%
eco3   SS           48 repeaters          3,853, 476, 422, 10           56.72%
eco4   SS           53 repeaters          3,830, 561, 427, 20           57.55%
eco5   SS           45 repeaters          4,131, 496, 506, 24           58.29%
eco6   FF, func     276 hold buffers      3,923, 488, 482, 28           58.91%
eco7   FF, shift    7 hold buffers        4,303, 709, 547, 20           58.93%
=====  ===========  ====================  ===========================  ==========

The slow rounds do not converge. Each round's new global route gives some
50 other nets a slew over the round's 300 ps target, so each round adds
about 10 um2 of upsized drivers and 10 um2 of repeaters (repair 99.8 to
156.9 um2 and ECO repeaters 0 to 47.6 um2 from base to eco5), where the
incremental route of rebuild_16 kept the wires of every net that a round
had not touched. The first hold round found 241 endpoints under hold at FF
on eco5's new route and inserted 276 buffers. The two hold rounds route
everything again as well, and so undo part of the slow rounds' work on long
nets. The net of
``u_reset_gen.rst_s_n[1]``'s D input, which eco4's repeater 7 (BUFx6f)
drives to the four ``rst_s_n`` registers over 135 um of the column, came
out of eco7's route at 963 ps of slew at SS.

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL metope_brc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
      fail slew/func/SS: 129 pins over; worst u_reset_gen.rst_s_n[1]$_DFF_P_/D 0.9635 ns (at most 0.32), _07964_/A 0.9405 ns (at most 0.32)
      fail setup/func/SS: -0.02295 ns (at least 0), u_reset_gen.count[1]$_SDFFE_PN0P_/QN to u_reset_gen.rst_s_n[0]$_DFF_P_/D; 2 of 1722 endpoints miss, by 0.02955 ns in all

The slew item fails in both modes at SS (129 pins), TT (107) and FF (97).
The top's drc, lvs, routing, grid and IR drop pass (IR 1.99%). The lane's
setup slack is +3.5 ps at SS and its hold +8.8 ps at FF. The top's hold is
+8.0 ps at FF.

Divider alignment
-----------------

``check-divider`` on the final database (``eco7``), worst capture less
launch arrival in ps. The gate row now has 64 pairs, one for each of the
16 leaf gates of each lane:

=========================================  ============  ============
row                                        rebuild_16    rebuild_23
=========================================  ============  ============
SS, clk_s to clk_h, registers              -30.6         -26.5
SS, clk_s to clk_q, registers              +81.6         +73.4
SS, clk_q to clk_s, registers              -66.6         -64.4
SS, clk_q to clk_s, clock gates            -147.8        -72.9
FF, clk_s to clk_h, registers              -30.5         -25.4
FF, clk_s to clk_q, registers              +57.6         +50.4
FF, clk_q to clk_s, registers              -55.8         -53.5
FF, clk_q to clk_s, clock gates            -68.7         -15.8
=========================================  ============  ============

.. code-block:: text

   SS  clk_s  clk_h  register  1025  1025   -26.5  u_lane3/u_pack.hold_second[61] -> u_lane3/u_pack.prod_data[189]
   SS  clk_s  clk_q  register   229   241   +73.4  u_lane0/u_capture.group_data[13] -> u_lane0/u_capture.capture_word[17]
   SS  clk_q  clk_s  register   916   916   -64.4  u_lane0/u_config.shadow[185] -> u_lane0/u_coef.tap[111]
   SS  clk_q  clk_s  gate        64    64   -72.9  u_frame_ctrl.ctl_frame -> u_lane3/u_coef.u_gate_tap.u_icg_leaf7
   FF  clk_q  clk_s  gate        64    64   -15.8  u_frame_ctrl.ctl_frame -> u_lane3/u_coef.u_gate_tap.u_icg_leaf7

Every row is within 100 ps at SS and FF. The rows with no crossing
(clk_h to clk_s, gates on clk_h and clk_q) read none, as in rebuild_16.

Our checks
----------

==========================  ==========================================  =======
check                       result                                      verdict
==========================  ==========================================  =======
flat timing, func SS        setup -22.3 ps (2 endpoints, TNS -28.4 ps   fail
                            at ``u_reset_gen.rst_s_n[0]``), hold
                            +27.9 ps
flat timing, func FF        setup +158.5 ps, hold +7.9 ps               pass
flat timing, shift SS / FF  hold +29.4 / +8.8 ps                        pass
clock skew SS               clk_s 61.5, clk_h 70.3, clk_q 71.9 ps       pass
clock skew FF               clk_s 69.5, clk_h 38.6, clk_q 84.9 ps       pass
insertion SS (late)         clk_s 517.8, clk_h 511.2, clk_q 564.0 ps    pass
divider alignment SS / FF   every row within 100 ps (above)             pass
utilization, lane           placed 57.86%, routed 63.04% (63.044%)      fail
                            against 63.04%
utilization, top            placed 49.90%, routed 58.93% against        fail
                            56.82%
SLVT                        within 32% at every level                   pass
four-state, scan            pass (20 chains)                            pass
netlist latency             18 / 20 clk_s cycles (bounds 20 and 24)     pass
layout rules, lane          M3.S.1-6 1, M4.S.3 12                       fail
layout rules, top with      M3.S.1-6 4, M4.S.3 63, M6.S.3 11            fail
lanes
==========================  ==========================================  =======

``check_utilization.tcl`` prints the lane at 63.04% and passes it, and the
lane's floorplan rules fail it at 3,822.83 of 6,063.76 um2 (63.044%). With
the leaf gates the lane holds 16 ICGx4 in place of one ICGx2 and 16 BUFx24,
and rebuild_17's lane, with the same gates, routed at the limit that it
set.

Layout rules
------------

``make check-layout-rules`` over the whole lane GDS and the top GDS with its
lanes. The enclosure rules of V4 to V8 pass everywhere, V7.M7.EN.1 and
V6.M7.EN.2 included, and M2.S.1-6 passes. Against rebuild_21:

==========================  ============  ============  ============  ============
rule                        rebuild_21    rebuild_21    rebuild_23    rebuild_23
                            lane          base top      lane          eco7 top
==========================  ============  ============  ============  ============
V7.M7.EN.1                  0             0             0             0
M3.S.1-6 (tip to side)      0             0             1             4
M4.S.3 (tip to tip)         5             25            12            63
M5.S.3                      0             1             0             0
M6.S.3                      0             8             0             11
closest tip to tip          5 nm          5 nm          33 nm         5 nm
==========================  ============  ============  ============  ============

The M3 marker is one place in each lane, at (97.908, 37.769) um in the
lane: the M3 enclosure of a signal's V3 ends 24 nm below the 38 nm M3 pad
of a supply stack on the VSS rail, tip (72 nm) to side, where the manual
asks for 25 nm. The router keeps its own, shorter M3 spacing there. It is a
miss of the layout-rule repair, new with this lane's route.

Trial: keeping the wires of untouched nets
------------------------------------------

To see whether a round can keep the other nets' wires and still route
quickly, we ran one slow round on eco7 (variant ``ecotrial2``, 4 threads)
with only the nets of new, resized or moved cells cleared and a full global
route that takes the kept wires as used capacity (``-allow_congestion``,
since it ended with one overflow). It cleared 111 nets, and the detailed
route went from 4,409 violations to 0 in seven iterations, the round taking
about 20 minutes. Without ``-allow_congestion`` the same global route
stopped with GRT-0116 (``ecotrial1``). Sign-off's electrical and slack
checks alone on ``ecotrial2``::

    fail slew/func/SS: 62 pins over; worst u_reset_gen.rst_s_n[0]$_DFF_P_/D 1.272 ns (at most 0.32), u_reset_gen.rst_s_n[1]$_DFF_P_/D 1.213 ns (at most 0.32)
    fail setup/func/SS: -0.22482 ns (at least 0), u_reset_gen.count[1]$_SDFFE_PN0P_/QN to u_reset_gen.rst_s_n[0]$_DFF_P_/D; 2 of 1722 endpoints miss, by 0.3937 ns in all
    fail output_setup/func/SS: -0.094967 ns (at least 0), u_lane3/scan_out[3] to scan_out[15]; 1 of 344 endpoints miss, by 0.09497 ns in all

The round halved the pins over the slew limit, and made the ``rst_s_n``
net worse. Its repeaters again run from the driver towards the centre of
the four registers, which lie 135 um apart along the column, so the last
repeater drives all four. That net needs a tree with a branch for each
register, which the round's repeater rule does not build. The trial's
script is not committed.

Not run
-------

``make handoff`` and the hold census were not run on this build. The first
pass of ``make signoff`` stopped at the ECO rounds, so the lane's and the
top's steps up to the GDS come from it and the rest from the second pass
on the same clone, as above.
