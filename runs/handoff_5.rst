handoff_5: view comparison on rebuild_10
========================================

``make handoff`` on rebuild_10's build (lane ``base``, top ``eco7``) read
every view back and failed its comparison on the lane's views only::

    handoff_arcs: func slow lane: 5888 arcs compared, ... largest optimism 4.6 ps (u_lane3/scan_out[3] setup_fall), largest pessimism 8.1 ps (u_lane3/scan_out[0] hold_fall), 46 arcs more than 3 ps optimistic: FAIL
    handoff_arcs: func slow top: 1868 arcs compared, ... largest optimism 0.7 ps (scan_out[13] late_fall:clk_s), ... 0 arcs more than 3 ps optimistic: PASS
    handoff_arcs: func fast lane: 5888 arcs compared, ... largest optimism 4.4 ps (u_lane3/scan_out[3] setup_fall), largest pessimism 5.9 ps (u_lane3/scan_out[0] hold_fall), 27 arcs more than 3 ps optimistic: FAIL
    handoff_arcs: func fast top: 1868 arcs compared, ... largest optimism 0.9 ps (scan_out[13] late_fall:clk_s), ... 0 arcs more than 3 ps optimistic: PASS

=============  ===================  ===================
lane arcs      handoff_4            handoff_5
=============  ===================  ===================
over 3 ps, SS  437, largest 22.2    46, largest 4.6
over 3 ps, FF  551, largest 28.7    27, largest 4.4
=============  ===================  ===================

What is left is the two kinds that views_2 found after 928bd77:
``ctl_frame`` setup (up to 4.3 ps), from the lane clock pins' single
capacitance, which 7342cf6 writes as a range, and ``scan_out`` setup (up
to 4.6 ps), from the 12 fF of clk_s wire between each lane clock pin and
its tree's first buffer, which no pin capacitance can carry. Shift is
reported only (top ``scan_in[17]`` setup 9.9 ps at FF).

The comparison with CRPR off was seen to fail on a hand-edited view: 10 ps
taken off ``prod_data[0]``'s late fall table in a copy of the slow lane
view gave 10.6 to 11.0 ps optimistic on all four lanes and exit status 1.

The largest input optimism left is 4.3 ps, so the ECO rounds' 10 ps setup
margin (views' 4.3 ps and the round's own 4.5 ps estimate) stands.
Release 1.0.1 is not made, since ``make handoff`` fails.
