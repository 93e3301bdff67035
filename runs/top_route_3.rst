top_route_3: relays on the top's clock roots
============================================

The top's tree script balances clk_s, clk_h and clk_q with placement
estimates, and in rebuild_3 and top_eco_5 the router took one root net of
each run far from its straight line. Each root drove two half buffers 65 um
away on either side, one net of 130 um span in the narrow column. We read
the routed nets and the global route's guides of top_eco_5 (variant
``base``)::

    clk_q_root_net: routed 308.2 um hpwl 130.2 M2:37.0 M4:29.9 M6:21.5 M7:218.5 bbox x 99.6-141.8
    clk_h_root_net: routed 162.1 um hpwl 130.2 M3:11.8 M4:18.9 M5:65.9 M6:13.5 M7:51.8
    clk_s_root_net: routed 169.4 um hpwl 130.2 M4:31.0 M5:108.8 M6:8.5 M7:20.6

The guides already held the detour (clk_q: 219 um of M7 guide, reaching
40 um west over lane 2, and 37 um of M2), so global route chose it, at the
middle of the column where the summation's nets load M3 and M5 most. Wire
delay grows with the square of the length, and that one net put clk_q
80 ps late at lanes 0 and 1.

Fix
---

Of the ways to weigh (shorter nets, clock nets routed first and fixed,
reserved tracks, less signal congestion), shorter nets need no new tool
behaviour and bound what any detour can cost. ``top_clock_tree.tcl`` now
puts a relay halfway between each root and each half buffer, so that no
net of the three trees spans more than 65 um (two arms of 33 um). Every
lane pin still sees the same number of stages and the same length, so the
tree stays balanced by construction. The relay costs about 12 ps of
insertion on each clock (placement estimate: clk_s at the lane pins
221.6 ps against 210.0).

We ran the top of ed57388 from its tree stage on rebuild_3's lane (variant
``spine1``, 4 threads: tree and global route 497 s, route and final 956 s,
four ECO rounds 1,677 s). Guides and routes::

    clk_q_root_net: routed 81.4 um hpwl 65.4 M4:16.7 M5:64.4
    clk_q_half0_net: routed 80.7 um hpwl 65.1 M3:16.0 M4:15.6 M5:49.1
    clk_s_half1_net: routed 76.4 um hpwl 65.7 M5:33.0 M6:7.1 M7:32.1

Every clock net of the column now routes within 1.4 times its span, mostly
on M5.

Lane pins
---------

Lag of clk_h and clk_q behind clk_s at each lane pin, midway between early
and late arrival, on the routed top's SPEF, one corner per session (ps):

=====  =====  ================  ================  ================
run    mode   corner            clk_h lag         clk_q lag
=====  =====  ================  ================  ================
eco4   func   SS                +86.5 to +90.7    +98.1 to +179.7
spine  func   SS                +87.9 to +91.3    +79.4 to +82.3
eco4   func   FF                +48.8 to +51.3    +61.6 to +133.2
spine  func   FF                +49.9 to +52.1    +44.0 to +46.8
eco4   shift  FF                +37.2 to +39.7    +50.9 to +122.5
spine  shift  FF                +38.5 to +40.7    +33.2 to +36.0
=====  =====  ================  ================  ================

clk_s reaches the four lanes within 2.6 ps of each other (234.4 to
231.9 ps at SS). clk_q lags about 10 ps less than the 90 ps that the
balance aimed at, since the estimate put the divider path 17 ps slower
than it routed. The lane's clock-pin check on this top (lane_window_1)
failed one row of twelve: lane 0's clk_q at func FF, +61.0 ps between the
early and late extremes, 1.5 ps over the relay lane's window of 22.9 to
59.5 ps. The lane flow's crossing hold margin was raised for that
(lane_route_8), which widens the window to 11.1 to 70.4 ps.

ECO rounds and whole-design checks
----------------------------------

The rounds needed far fewer hold buffers, since no crossing now waits for
a late clock::

    [INFO RSZ-0032] Inserted 18 hold buffers.       (spine1_eco3, fast, func)

against 382 in eco1 and 541 in eco3 of top_eco_5.

Our checks on ``spine1_eco4`` with rebuild_3's lane (``make
check-flat-timing check-divider check-clock-tree``):

==============================  ==============  ==============
figure                          top_eco_5       top_route_3
==============================  ==============  ==============
flat setup, func SS             -45.2 ps        +7.8 ps
flat hold, func SS              +23.1 ps        +23.6 ps
flat hold, func FF              -82.3 ps        +5.0 ps
flat hold, shift FF             -70.5 ps        see below
divider alignment, SS           +174.6 ps       see below
clk_q skew (flat, SS)           185.8 ps        see below
==============================  ==============  ==============

Not done here: the top's sign-off on this variant, and the slew pins that
its ECO rounds leave (a trial of repair_design on placement estimates in
place of the straight-line repeaters added only two buffers, since the
estimates see no violation, and was taken back).
