rebuild_16: a rst_s_n register for each lane
============================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of e27a2fe, which
gives each lane a ``rst_s_n`` register of its own (``brc_reset_gen``, kept
apart in synthesis). Every build step passed: the lane in 1,293 s to its
clock window, the top to GDS in 1,310 s, and the seven ECO rounds in
3,419 s. The lane is the same as rebuild_13's to rebuild_15's (same
``6_final.v``). The whole run took 2 h 16 min.

Cause and fix
-------------

In rebuild_15 the top missed setup at SS by 7.9 ps from
``u_reset_gen.rst_s_n`` to ``u_lane1/rst_s_n``. The one register sat at the
column's north end (y = 202.5 um) and ``place1423`` drove lanes 0 and 1
over 126 um of wire, which reached lane 1 with 284 ps of slew. Flat timing
missed by 8.4 ps on four tap registers behind it.

With a register for each lane, the placer put every copy within 6 um of
its lane's pin (from ``5_1_grt.odb``):

========  ===================  ===================  =======================
lane      register (um)        lane pin (um)        net to the pin
========  ===================  ===================  =======================
0         (146.0, 43.5)        (140.3, 42.0)        one INVx1 beside the pin
1         (144.3, 105.8)       (140.3, 106.8)       one INVx1 beside the pin
2         (144.4, 172.8)       (140.3, 171.6)       one INVx1 beside the pin
3         (144.3, 234.4)       (140.3, 236.4)       one INVx1 beside the pin
========  ===================  ===================  =======================

The long wire now lies on the registers' common D input, which has a full
clk_s cycle. A trial of the top's steps on rebuild_15's lane, run beside
this one, gave the same databases as this run (the same ``6_final.v`` at
``base``, ``eco1``, ``eco5`` and ``eco7``), so its global route figures
stand for this run: the worst clk_s setup slack after repair went from +2.8 ps
(rebuild_15) to +30.5 ps, and no reset path was among the worst.

The first slow ECO round put its slew repeater on that D net along the
line from the driver to the loads' centre, so the last repeater drove all
four registers (95 fF, 1,247 ps of slew at ``rst_s_n[0]``). The next round
opened at -208.7 ps at SS on it::

    Startpoint: u_reset_gen.rst_capture$_DFF_P_
    Endpoint: u_reset_gen.rst_s_n[0]$_DFF_P_
         4   95.33   58.24   45.41  934.60 ^ eco1_repeater28/Y (BUFx6f_ASAP7_75t_L)
                   1247.04  415.86 1350.45 ^ u_reset_gen.rst_s_n[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                   -208.69   slack (VIOLATED)

That round's sizing mended it (+22.6 ps at the start of the third round),
and after the last slow round the top's worst setup slack at SS was
+48.6 ps (``make top-timing`` on ``eco5``). The repeater rule is listed
as a weakness in the README.

Divider alignment
-----------------

``check-divider`` on the final database (``eco7``), worst capture less
launch arrival in ps. rebuild_13 is the layout for which the lane 1 pair
was first reported over the limit:

=========================================  ============  ============  ============
row                                        rebuild_13    rebuild_15    rebuild_16
=========================================  ============  ============  ============
SS, clk_s to clk_h, registers              -34.3         -27.8         -30.6
SS, clk_s to clk_q, registers              +100.8        +85.9         +81.6
SS, clk_q to clk_s, registers              -85.9         -70.9         -66.6
SS, clk_q to clk_s, clock gates            -145.6        -147.6        -147.8
FF, clk_s to clk_h, registers              -32.7         -26.6         -30.5
FF, clk_s to clk_q, registers              +61.1         +60.4         +57.6
FF, clk_q to clk_s, registers              -59.3         -58.7         -55.8
FF, clk_q to clk_s, clock gates            -65.8         -67.6         -68.7
clk_q lag at the lane pins, SS (mean)      80.4 to 85.5  60.5 to 69.5  58.8 to 66.6
clk_q lag at the lane pins, FF (mean)      44.8 to 48.2  40.2 to 46.5  37.9 to 44.4
=========================================  ============  ============  ============

.. code-block:: text

   SS  clk_s  clk_h  register  1025  1025   -30.6  u_lane3/u_pack.hold_first[101] -> u_lane3/u_pack.prod_data[101]
   SS  clk_s  clk_q  register   229   241   +81.6  u_lane1/u_capture.group_data[13] -> u_lane1/u_capture.capture_word[17]
   SS  clk_q  clk_s  register   916   916   -66.6  u_lane1/u_config.shadow[185] -> u_lane1/u_coef.tap[111]
   SS  clk_q  clk_s  gate         4     4  -147.8  u_frame_ctrl.ctl_frame -> u_lane1/u_coef.u_gate_tap.u_icg
   FF  clk_s  clk_h  register  1025  1025   -30.5
   FF  clk_s  clk_q  register   229   241   +57.6
   FF  clk_q  clk_s  register   916   916   -55.8
   FF  clk_q  clk_s  gate         4     4   -68.7

Every register row is within 100 ps at SS and FF on the layout that is
handed over. The clock gate row at SS stays pending with its figure.

Sign-off
--------

In the run::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL metope_brc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
            fail pending/setup/func/SS: nothing fails under the pending row metope_brc:slack:setup/func/SS: remove the row

The top's only failure was the stale pending row of rebuild_15's miss. We
removed it and the flat timing row (a3e9aae) and ran
``make signoff-top SIGNOFF_RECORD=--record`` again on the same databases,
then the ``--release`` run::

    SIGNOFF PASS metope_brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS metope_brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's ``--release`` run gives SIGNOFF PASS with 29 checks. The top's
setup slack is +48.6 ps at SS and its hold +6.3 ps at FF, its cell area
1,246.5 um2, power 64.6 mW (estimate) and static IR drop 1.98%. The worst
slew is 294 ps at ``u_lane0/cfg_wdata[1]``. ``runs/signoff.csv`` holds the
recorded figures of the second top run.

Our checks
----------

==========================  ==========================================  =======
check                       result                                      verdict
==========================  ==========================================  =======
flat timing, func SS        setup +36.1 ps, hold +24.5 ps               pass
flat timing, func FF        setup +251.6 ps, hold +6.3 ps               pass
flat timing, shift SS / FF  hold +26.3 / +7.8 ps                        pass
clock skew SS               clk_s 58.0, clk_h 66.8, clk_q 78.7 ps       pass
clock skew FF               clk_s 67.6, clk_h 36.1, clk_q 86.5 ps       pass
insertion SS (late)         clk_s 515.3, clk_h 509.2, clk_q 560.2 ps    pass
divider alignment SS        registers -66.6 to +81.6 ps, gates          fail
                            -147.8 ps
divider alignment FF        registers -55.8 to +57.6 ps, gates -68.7    pass
                            ps
utilization, lane           placed 57.86%, routed 62.98%                pass
utilization, top            placed 49.88%, routed 55.64%                pass
SLVT                        5.9% lane, 14.2% top, 6.6% whole design     pass
four-state, scan            pass (20 chains)                            pass
netlist latency             18 / 20 clk_s cycles (bounds 20 and 24)     pass
==========================  ==========================================  =======

The clk_s skew at SS is back to 58.0 ps (83.6 ps in rebuild_15). The
top's earliest clk_s register now comes at 423.4 ps.

Hand-off and hold census
------------------------

``make handoff`` built and read back every view, then failed its view
comparison on the lane, as in rebuild_13: 24 arcs at SS and 22 at FF more
than 3 ps optimistic, the largest 4.1 ps at ``u_lane3/scan_out[2]`` setup.
The top's functional arcs agree within 1.2 ps. The hold census counts
2,326 hold buffers in the lane and 503 in the top.

Not run
-------

Nothing of ``make signoff`` was skipped. The watcher's first top
``--release`` run was stopped by hand once the stale pending row showed,
and run again after a3e9aae. Later commits change documents and comments
only.
