lane_route_2: the second routed lane, with the first sign-off's fixes
=====================================================================

The lane was built again from its placed database with the fixes that
lane_route_1's sign-off asked for in the flow: 15% slew in hand after global
route, the capture group's gate above its delay buffers, and ``scan_out``
counting from clk_h. The shift constraints got a clock of their own on each
pin. Sign-off ran with a configuration of our own in ``build/``, which adds
to the lane's the three clocks declared related and the chains under
[[inserted]] (see below).

A global route to balance the tree
----------------------------------

A first attempt timed the tree on a global route inside the tree step and
moved every clk_s gate branch that ended more than 20 ps after the mean. The
global route reads these branches far later than the routed lane does: it
put the tap gate's branch 62 ps late, where lane_route_1 had it 6 ps early,
and repair after global route then stalled on the scan links into it::

        160 |       2 |      13 |            0 |    +0.5% | -64.583 | -4064.999 | u_coef.tap[128]$_SDFF_PN0_/SI

The run was stopped after 20 minutes of hold repair. The step now moves only
gates west of the SRAMs above their delay buffers, which lane_route_1 showed
to be late by about the padding above them::

    lane_clock_balance: u_capture.u_gate_group.u_icg lies west of the SRAMs and now hangs above delaybuf_4_clk_s delaybuf_3_clk_s

Figures
-------

==============================  ==================  ==================
figure                          lane_route_1        lane_route_2
==============================  ==================  ==================
capture group branch, SS        324.5 ps            255.7 ps
clk_s mean, range, SS           274 (245 to 325)    279 (244 to 307)
clk_q mean, range, SS           184 (141 to 233)    185 (139 to 238)
worst alignment, SS             -82.5 ps            +87.2 ps
clk_s setup, SS                 +42.2 ps            +23.9 ps
worst hold, FF                  +8.0 ps             -6.6 ps (clk_q)
hold buffers                    1,450               1,876
==============================  ==================  ==================

The capture group now arrives 23 ps before the mean, so its registers meet
the port skew bar, but its path into the capture word, a clk_q register,
moved the other way, to +87.2 ps at SS, inside the 100 ps that the
alignment allows.

Sign-off
--------

The run (``build/signoff_lane_trial``) took about 8 minutes and passed 24
checks, equiv, rtl, crossings, clocks and gatesim among them. What failed:

==============  ==============================================  ===========================================
check           figure                                          cause, and what follows
==============  ==============================================  ===========================================
slack           hold -6.6 ps at FF, ``cfg_addr[6]`` to the      the coefficient SRAM's clock came out 22 ps
                coefficient SRAM's ``addr_in[3]``, 10 endpoints  later than in lane_route_1; the flow now
                                                                repairs the SRAM inputs with 20 ps more
electrical      56 pins up to 451 ps against 320 ps, all        repair after global route, timing scan_en
                ``SE`` pins on the scan_en tree                 against the gates' early clocks (-73.9 ps,
                                                                104 endpoints), took buffers out of its
                                                                tree; the flow no longer times scan_en
constrained     ``ctl_frame`` timed for setup with hold cut     the shift false path from clk_q also cut
                in shift mode                                   the port; it now starts at clk_q and clk_h
                                                                registers, and ``ctl_frame`` counts from
                                                                clk_s in shift mode
record          no row in runs/signoff.csv
==============  ==============================================  ===========================================

============================  =========
stage                         time (s)
============================  =========
tree, repair                  65
global route, repair          326
detailed route                807
fill cells, final report      89
GDS                           9
============================  =========
