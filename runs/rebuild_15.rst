rebuild_15: clk_q's lane pins on an SLVT tree of their own
===========================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of f0fb303. Every
build step passed: the lane in 1,741 s to its clock window, the top to GDS
in 1,265 s, and the seven ECO rounds in 3,613 s, the
first hold round among them routing clean in its first attempt. The lane is
the same as rebuild_13's and rebuild_14's (same ``6_final.v``). The run was
stopped by mistake about 2 h in, while our checks ran beside the top's
sign-off: killing the process group of the hand-off, which its watcher had
started, killed ``make signoff`` too. By then the SLVT, utilization,
four-state and scan checks had passed and ``check-latency`` was running.
Flat timing, divider alignment and clock tree were then run by hand
(``make check-flat-timing check-divider check-clock-tree TOP_VARIANT=eco7``)
on the same databases, and ``check-latency`` again.

This is the third attempt at the lane pair of ``check-divider`` that stood at
+100.8 ps in rebuild_13:

========  ===================================================  ====================================
attempt   what                                                 result
========  ===================================================  ====================================
1         clk_q's ten tree cells and mux swapped to SLVT on    SS register rows +74.5 / -59.5 ps
          rebuild_13's routed top by odb, no new route         (an estimate of the effect only)
2         rebuild_14: clk_q's mux and one SLVT tree for the    rows met before the ECO rounds
          lane pins and the top's registers                    (+76.3 / -61.3 ps); the fast ECO
                                                               round did not route (46 violations)
3         rebuild_15: clk_q's mux SLVT, an SLVT tree for the   rows met on the last round, see
          lane pins, the top's registers on regular cells      below; a new top setup miss
========  ===================================================  ====================================

Divider alignment
-----------------

``check-divider`` on the final database (``eco7``), before (rebuild_13) and
after (rebuild_15), worst capture less launch arrival in ps:

=========================================  ============  ============
row                                        rebuild_13    rebuild_15
=========================================  ============  ============
SS, clk_s to clk_h, registers              -34.3         -27.8
SS, clk_s to clk_q, registers              +100.8        +85.9
SS, clk_q to clk_s, registers              -85.9         -70.9
SS, clk_q to clk_s, clock gates            -145.6        -147.6
FF, clk_s to clk_h, registers              -32.7         -26.6
FF, clk_s to clk_q, registers              +61.1         +60.4
FF, clk_q to clk_s, registers              -59.3         -58.7
FF, clk_q to clk_s, clock gates            -65.8         -67.6
clk_q lag at the lane pins, SS (mean)      80.4 to 85.5  60.5 to 69.5
clk_q lag at the lane pins, FF (mean)      44.8 to 48.2  40.2 to 46.5
=========================================  ============  ============

.. code-block:: text

   SS  clk_s  clk_h  register  1025  1025   -27.8  u_lane3/u_pack.hold_first[101] -> u_lane3/u_pack.prod_data[101]
   SS  clk_s  clk_q  register   229   241   +85.9  u_lane0/u_capture.group_data[13] -> u_lane0/u_capture.capture_word[17]
   SS  clk_q  clk_s  register   916   916   -70.9  u_lane0/u_config.shadow[185] -> u_lane0/u_coef.tap[111]
   SS  clk_q  clk_s  gate         4     4  -147.6  u_frame_ctrl.ctl_frame -> u_lane0/u_coef.u_gate_tap.u_icg
   FF  clk_s  clk_h  register  1025  1025   -26.6
   FF  clk_s  clk_q  register   229   241   +60.4
   FF  clk_q  clk_s  register   916   916   -58.7
   FF  clk_q  clk_s  gate         4     4   -67.6

Every register row is within 100 ps at SS and FF. The clock gate row at SS
is not part of this change and stays pending with its figure.

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL metope_brc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
          fail setup/func/SS: -0.0079 ns (at least 0), u_reset_gen.rst_s_n$_DFF_P_/QN to u_lane1/rst_s_n; 1 of 1716 endpoints miss

The lane's ``--release`` run gives SIGNOFF PASS with 29 checks. The top's
hold is +10.1 ps at FF, its cell area 1,230.3 um2, power 64.5 mW (estimate)
and static IR drop 1.98%.

The one top path that misses runs from the reset generator to lane 1's
``rst_s_n``. ``place1423`` stands at the same place as in rebuild_13 and
drives the ``rst_s_n`` pins of lanes 0 and 1 over 126 um along the column's
west edge. That net routed with 51.5 fF and reached lane 1 with 284 ps of
slew and 95 ps of wire delay, against 37.0 fF and 37 ps in rebuild_13, where
the same path had +33.2 ps. The second clk_q tree now stands along the
same edge, which is the likely cause of the longer route; the route itself
was not traced. An eighth ECO round at the slow corner, run by hand on ``eco7``, found
the path but could not buffer it (RSZ-0075, makeBufferedNet failed for
``place1423/Y``), so it was stopped and is not part of the build. The miss
is in ``signoff/pending``; with that row, ``signoff run --only slack`` on
this database reads it as open. A copy of the top's steps, run by hand beside
this run from the same placed top and lane, diverged from the second ECO
round on and missed the same path by 12.1 ps, so the miss follows the new
tree, not one route. Mending it needs a repeater between the two lane
pins or a driver of its own for each lane, which needs a new run.

Our checks
----------

==========================  ==========================================  =======
check                       result                                      verdict
==========================  ==========================================  =======
flat timing, func SS        setup -8.4 ps (4 endpoints, TNS -24.5 ps),  fail
                            hold +27.7 ps
flat timing, func FF        setup +236.9 ps, hold +7.8 ps               pass
flat timing, shift SS / FF  hold +28.2 / +7.8 ps                        pass
clock skew SS               clk_s 83.6, clk_h 62.8, clk_q 85.3 ps       pass
clock skew FF               clk_s 80.5, clk_h 32.0, clk_q 92.4 ps       pass
insertion SS (late)         clk_s 519.5, clk_h 509.2, clk_q 567.9 ps    pass
divider alignment SS        registers -70.9 to +85.9 ps, gates          fail
                            -147.6 ps
divider alignment FF        registers -58.7 to +60.4 ps, gates -67.6    pass
                            ps
utilization, lane           placed 57.86%, routed 62.98%                pass
utilization, top            placed 49.52%, routed 54.72%                pass
SLVT                        5.9% lane, 14.1% top, 6.6% whole design     pass
four-state, scan            pass                                        pass
netlist latency             18 / 20 clk_s cycles (bounds 20 and 24)     pass
==========================  ==========================================  =======

The flat setup miss at SS is the top's: its four endpoints are tap
registers of lane 1 behind ``rst_s_n``, on the same long net from
``place1423``. The clk_s skew at SS is 83.6 ps, against 56.3 ps in
rebuild_13, because the top's earliest clk_s register now comes at
402.7 ps (431.7 ps in rebuild_13). Which register it is, and why it moved,
was not traced.

Not run
-------

The top's ``--release`` run and ``make handoff`` were started by the run's
watcher and stopped by hand to give the CPU to the eighth round, so this run
has no top release figure and no hand-off views. The hold census was not
run.
