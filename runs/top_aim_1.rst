top_aim_1: the top's clk_q lane pins and the aim of its divided-clock registers
================================================================================

Two top layouts on rebuild_17's routed lane, routed from rebuild_17's placed
top with ``make top-cts top-grt top-route top-final`` at 4 threads, and
checked with ``make check-clock-tree check-divider`` (and
``top-clock-pins``) on the base variant, before the ECO rounds. The lane of
a clean ``make signoff`` at b1ec541 or later is the same (rebuild_18's and
rebuild_19's ``6_final.v`` are byte for byte rebuild_17's), and so is the
top up to placement.

- A: 7f072d7, each lane pin tap with a half buffer of its own in the top's
  four clock distributions.
- B: 408f835, A with the top's clk_h and clk_q registers aimed midway
  between the lanes' earliest clk_h and latest clk_q registers.

rebuild_18, ``make signoff`` on a clean clone of 7f072d7, was stopped in its
second ECO round once its routed top proved to be A: the same hold buffers at
the tree stage (78, 266 and 42 in the three sessions) and the same clk_q
skew (90.1 ps at SS, 102.3 ps at FF, ``check-clock-tree`` on its base
variant). The ECO rounds do not touch the clock trees, and in rebuild_17
the clk_q skew moved from 111.6 ps at base to 111.8 ps on ``eco7``.

Figures on the routed base variant
----------------------------------

==========================================  ================  ================  ================
figure (ps)                                 rebuild_17        A                 B
==========================================  ================  ================  ================
clk_q skew, SS / FF                         103.3 / 111.6     90.1 / 102.3      65.1 / 79.4
clk_h skew, SS / FF                         60.2 / 33.0       64.7 / 35.9       68.9 / 35.8
clk_s skew, SS / FF                         51.6 / 52.8       49.9 / 53.9       51.4 / 52.0
clk_q lag at the lane pins, FF              n/r               41.9 to 56.4      39.1 to 43.0
top's clk_q registers, FF                   268.5 to 286.5    268.2 to 286.2    278.0 to 297.4
divider, registers, SS                      -88.0 to +95.2    -82.5 to +89.7    -67.3 to +74.5
divider, registers, FF                      -76.4 to +71.5    -68.6 to +63.6    -55.0 to +50.1
divider, clock gates, SS / FF               -56.2 / -8.0      -58.2 / -9.0      -73.6 / -16.6
==========================================  ================  ================  ================

n/r: not read. The lag is clk_q's mean arrival behind clk_s at each lane's
pins (``top-clock-pins``, func mode).

In A, clk_q's pin net of lanes 2 and 3 no longer runs over lane 3, but the
two-pin net from lane 0's half buffer to its tap zigzags over the column's
width on M4 and M5 (about 60 um for 32 um of span), where every track
between x = 140 and 149 um carries the lanes' product buses. Lane 0's clk_q
pin comes 14.5 ps after lane 3's at FF, and the lanes' latest clk_q
register, 370.5 ps, stands 102.3 ps after the top's earliest clk_q
register at 268.2 ps. The single aim put the top's clk_q registers 40 ps
before the lanes' earliest clk_q register at FF.

B aims the top's clk_h and clk_q registers at 455.1 ps at SS, 12.7 ps
after the common aim of 442.4 ps (tree stage log, FLW-0968 and FLW-0964).
The top's earliest clk_q register moved from 268.2 to 278.0 ps at FF, and
its routes happened to leave the four clk_q lane pins within 3.9 ps of each
other, so the lanes' latest clk_q register came 13.1 ps earlier than in A.
Of the 22.9 ps that clk_q's skew gained at FF, 9.8 ps are the aim and
13.1 ps the route. clk_h's skew grows by 4.2 ps at SS.

Flat timing of B's base variant (``check-flat-timing``) failed at SS on
setup from the top's ``ctl_frame`` into the leaf clock gates of lanes 0
and 1, -55.1 ps on 22 gates: the net from ``place1124`` to the two lanes'
``ctl_frame`` pins routed at 59.5 fF with 451 ps of slew at lane 1's pin,
where A's took 35.7 fF and had +54.9 ps of slack on the same path. The
top's timing on the lane views reads -52.2 ps at lane 1's pin there. The
first slow ECO round repairs slew above 300 ps, and flat timing at FF
missed hold by up to 1.0 ps before the fast rounds.

First ECO round of B
--------------------

``make top-eco TOP_ECO_FROM=base TOP_VARIANT=eco1 TOP_ECO_CORNER=slow`` on
B, started at 21:57. Before the ECO rounds the routed top had 213 pins over
320 ps of slew at SS, against 154 in A, 33 of the new ones at pins of
lanes 0 and 1 (``report_check_types -max_slew`` on
the two base variants). The round left 64 nets over its 300 ps target after
sizing and placed 67 repeaters, where rebuild_18's first round (A) placed
40 for 38 nets, and 236 nets were routed again (171 in A). After slew
repair its timing on the lane views found one setup endpoint within the
10 ps margin (``u_lane2/scan_in[0]``, +3.7 ps, mended by a Vt swap), so the
``ctl_frame`` paths, at -52.2 ps before the round, had passed that margin.
Flat timing of the round's result was not read, since the round did not
finish.

The incremental detailed route began at 12,814 violations (4,035 in A's
round, which reached 0 in five iterations):

==========  ==========
iteration   violations
==========  ==========
0           12,814
1           2,758
4           1,646
8           1,324
10          969
11          782
14          389
16          352
17          1,709
18          531
19          293
==========  ==========

The iterations grew longer as the route went on, and at 00:21 it had run
about 2 h 15 min and stood at 293 violations after 20 iterations. The
round was left unfinished at the end of the session. The picture is B's routed top before the ECO
rounds (``top_aim_1_routing.png``, the flow's final report on rebuild_19's
base variant, the same layout).

rebuild_19
----------

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 408f835,
started at 21:56. The lane and the routed top are B's: the tree stage
aimed at 455.1 ps and inserted 69, 309 and 1 hold buffers, and the route
ended with 0 violations and 167,854 um of wire, as in B. Its first ECO
round's detailed route stood at 1,249 violations after eight iterations at
23:16, which would have put the end of the run past the time we had to
land it, so it was stopped.

Result
------

B meets every clock figure and divider row on the routed top before the
ECO rounds, but its first ECO round does not route in the time of a
``make signoff``. The three steps (b1ec541, 7f072d7, 408f835) are taken
back at 716d5f8, and rebuild_16 stays the layout that is handed over.

Next we want to find why B's routed top has some 60 more pins over the
slew limit than A's, at the pins of lanes 0 and 1 among others,
since the round's repeaters there are what the router cannot place, and
run ``make signoff`` of the three steps again with that mended.
