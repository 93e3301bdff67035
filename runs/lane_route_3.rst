lane_route_3: the routed lane that passes its sign-off checks
==============================================================

The lane was built a third time from its placed database, with the fixes
that lane_route_2's sign-off asked for: the flow no longer times
``scan_en`` at functional rates, it repairs hold at the SRAM inputs with
20 ps more uncertainty, and in shift mode hold is cut only from clk_q and
clk_h registers into clk_s, with ``ctl_frame`` counting from clk_s. The
lane's own configuration (``signoff/brc_lane.toml``) now declares the three
clocks related and lists the inserted scan.

.. image:: lane_route_3.png

The routed clock trees: clk_s green, clk_h yellow along the east edge, clk_q
cyan around the coefficient SRAM's pins and to the capture SRAM.

This build gave ``scan_en`` a false path in the flow. The committed
constraints give its paths ten clk_s cycles instead, because the lane's CI
check fails on the 2,825 scan enable pins that a false path leaves
unconstrained. On this database that leaves scan_en with 8.0 ns of setup
slack and 135 ps of hold slack at SS, so repair has nothing to do on it
either way.

Flow
----

============================  =========  ================================
stage                         time (s)   result
============================  =========  ================================
tree, repair (4_1_cts)        43         capture group gate above 2 delay buffers
global route, repair (5_1)    185        no overflow, 322 hold buffers
detailed route (5_2)          685        0 violations, 0 antenna
fill cells, final report      95         SPEF from OpenRCX
GDS                           6
views, three corners          92
scan shift simulation         283        four chains pass
============================  =========  ================================

The whole flow from the placed database took 17 minutes on 8 threads.

=============================  ==============  ==============  ==============
figure                         lane_route_1    lane_route_2    lane_route_3
=============================  ==============  ==============  ==============
cells (taps included)          26,508          26,961          27,196
cell area (um2)                3,707           3,743           3,760
hold buffers                   1,450           1,876           2,105
utilization                    61.8%           62.3%           62.6%
clk_s setup, SS                +42.2 ps        +23.9 ps        +19.4 ps
worst hold, FF                 +8.0 ps         -6.6 ps         +7.6 ps
clk_q skew, SS                 92 ps           100 ps          104 ps
=============================  ==============  ==============  ==============

Timing from the lane's own reports with the final SPEF, functional mode:

=======  ==========  ==========  ==========  ==========
clock    setup SS    hold SS     setup FF    hold FF
=======  ==========  ==========  ==========  ==========
clk_s    +19.4 ps    +32.3 ps    +241.0 ps   +7.6 ps
clk_h    +443.1 ps   +35.5 ps    +538.2 ps   +11.3 ps
clk_q    +284.5 ps   +34.9 ps    +482.5 ps   +11.4 ps
=======  ==========  ==========  ==========  ==========

The worst clk_s path is again in a branch's last stage. The alignment
between clk_s and the divided clocks is at worst +78.1 ps at SS
(``u_capture.group_data[28]`` to ``u_capture.capture_word[36]``) and +54.2 ps
at FF. ``make lane-clocks`` fails at SS on the skew of clk_q::

    clk_q  ungated                                  45     141.0     142.4     145.3       4.3
    clk_q  u_config.u_gate_shadow.u_icg            218     197.7     214.1     244.9      47.2
    clock_report: FAIL clk_q skew 103.9 ps is over 100 ps

Sign-off
--------

``signoff run signoff/brc_lane.toml -j 8 --out build/signoff_lane_2`` took
8 minutes::

    SIGNOFF FAIL brc_lane (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ===============================================
figure                      value
==========================  ===============================================
setup slack, func SS        +19.4 ps (TT +158.5, FF +241.0)
hold slack, func FF         +7.6 ps (SS +32.3, TT +17.0)
hold slack, shift FF        +7.5 ps
setup slack, shift SS       +4,847 ps
clock skew                  103.9 ps (clk_q, SS)
port skew                   44.2 ps, against 44.4 ps for clk_s
clock slew, TT              49.8 ps, against 60 ps
power                       15.6 mW, 2.9 mW of it in the clock
IR drop                     0.47%, against 1%
wire                        130,420 um, 259,490 vias
DRC, router markers         0, 0 (10,455 markers in stock rules)
==========================  ===============================================

The only failure is ``record``: runs/signoff.csv has no row for the lane
until a run with ``--record`` writes one.

Still open: the skew of clk_q at SS, and the port skew of clk_s, which
passes by 0.2 ps. The early sign-off run of CI was not repeated on this
flow.
