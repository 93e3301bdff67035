top_eco_6: setup margin in the ECO rounds, emptied leaves removed
==================================================================

rebuild_5 left one timing miss: flat setup in functional mode at SS,
-16.5 ps on two endpoints at lane 0's tap clock gate enable
(``u_lane0/u_coef.u_gate_tap.u_icg/ENA``), from the top's ``ctl_frame``
register (clk_q) and from its ``rst_s_n`` register. The top's own timing,
which reads the lanes through their Liberty views, had these paths at
about +28 ps, and the ECO rounds repaired setup without a margin, so
nothing touched them. In the flat path the top's ``_06765_`` (INVx2, R)
drives 32.4 fF with a 255 ps slew into a BUFx5 in front of lane 0::

         3   32.41  254.59  118.75  692.18 ^ _06765_/Y (INVx2_ASAP7_75t_R)
         2   24.14   76.06   94.80  786.99 ^ place1182/Y (BUFx5_ASAP7_75t_L)
         1    2.32   27.21  103.12  890.10 ^ u_lane0/hold4552/Y (BUFx2_ASAP7_75t_R)
                                   -16.53   slack (VIOLATED)

We reran the five ECO rounds on rebuild_5's routed top (``base``) as
variants ``ecom1`` to ``ecom5``, with two changes to ``top_eco.tcl``:

- setup is repaired with a margin of 50 ps (``TOP_SETUP_MARGIN``), which
  covers the 44 ps between the view's figure and the flat one;
- a leaf that has lost all its registers to leaves of their own is removed
  with its net. In rebuild_5 two such buffers drove nothing.

The first slow round found the two endpoints inside the margin and swapped
the threshold voltage of two cells::

    [INFO FLW-0997] clk_s_lane2_leaf0 drives nothing once its registers have moved, and is removed.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
           0* |  ...  |   32.143 | ... | u_lane0/rst_s_n
        final |  ...  |   64.815 | ... | u_lane0/rst_s_n
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

Flat timing on rebuild_5's lane and ``ecom5`` then passes in both modes at
SS and FF (``make check-flat-timing TOP_VARIANT=ecom5``):

=====================  ==================  ==================
flat timing            rebuild_5 (eco5)    top_eco_6 (ecom5)
=====================  ==================  ==================
func SS setup / hold   -16.5 / +20.6 ps    +12.0 / +20.7 ps
func FF setup / hold   +208.2 / +4.8 ps    +199.6 / +3.0 ps
shift SS hold          +20.6 ps            +20.7 ps
shift FF hold          +2.5 ps             +3.2 ps
top hold buffers       366                 354
=====================  ==================  ==================

The top's sign-off on ``ecom5`` failed on hold by a hair::

    fail hold/func/FF: -0.00062 ns (at least 0), scan_in[3] to u_lane0/scan_in[3]; 4 of 1665 endpoints miss, by 0.001514 ns in all

The port budgets count from the clock arrival of the top's clk_s port
registers, and the first slow round moved those registers to new leaves
(``u_reset_gen.phase_load`` now on ``clk_s_lane2_leaf0_ecom1_port1``). The
hold round at FF repaired with a 5 ps margin on the ECO's own estimate,
which came out 5.6 ps better than sign-off on these four scan inputs. The
ECO rounds therefore repair hold with a margin of 10 ps
(``TOP_ECO_HOLD_MARGIN``), while the flow's own hold sessions keep 5 ps.
We reran the two fast rounds from ``ecom3`` with it as ``ecomh4`` and
``ecomh5``.

Divider alignment and the clock tree on ``ecom5`` pass as on rebuild_5:
registers within -76.2 to +85.3 ps at SS and -51.0 to +45.7 ps at FF, skew
at SS clk_s 67.4, clk_h 67.2 and clk_q 87.2 ps, late insertion at SS clk_s
538.4, clk_h 509.9 and clk_q 582.1 ps.

With 10 ps, the fast round in functional mode (``ecomh4``) inserted 208
hold buffers, where ``ecom4`` had inserted 95. The top's sign-off on
``ecomh5`` then passed every check but the record, whose figures moved
with the new margins (no ``--record`` on a trial)::

    figures: ... cell_area_um2=1176.2 ... power_mw=64.487 ... setup_slack_ns=0.052435 hold_slack_ns=0.004381 ...
    SIGNOFF FAIL metope_brc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

=====================  ==================  ==================  ==================
top sign-off           rebuild_5 (eco5)    top_eco_6 (ecom5)   top_eco_6 (ecomh5)
=====================  ==================  ==================  ==================
setup, func SS         +27.8 ps            not read            +52.4 ps
hold, FF               +5.0 ps             -0.6 ps             +4.4 ps
cell area              1,166.9 um2         not read            1,176.2 um2
=====================  ==================  ==================  ==================

The flat checks did not run on ``ecomh5``. The clean rebuild that followed
(rebuild_6) runs them on the same scripts.
