top_place_4: a narrower column for the placed utilization
=========================================================

With one definition of utilization at both levels (utilization_1), the
target applies to the placed design within 3 points. The lane passes
(57.82%), the top does not: its column of 165 sites (8.91 um) was sized for
52% after routing and the ECO rounds, and placed it reads 47.78%
(top_route_3, ``spine1``). We tried a column of 152 sites (8.208 um, die
0.7 um narrower) on ed57388's scripts and rebuild_3's lane.

``narrow1``: ``make top-place top-cts top-grt TOP_COLUMN_WIDTH=8.208``, then
route, final and the ECO rounds::

    utilization:              51.69%
    UTILIZATION PASS                                   (3_place)
    _11595_/B                             320.00  849.22 -529.22 (VIOLATED)
    u_lane0/cfg_wdata[1]                  320.00  634.87 -314.87 (VIOLATED)
    u_lane0/ctl_set[2]                    320.00  595.37 -275.37 (VIOLATED)   (routed, first ECO round)

Global route had no overflow, but the routed column's long nets to lanes 0
and 1 (the configuration and frame control buses from the north end) were
far over the slew limit, up to 849 ps against 320, where the wide column
had 566 ps at worst before its ECO rounds.

``narrow2`` added a slew margin of 30% to the flow's repair
(``SLEW_MARGIN = 30``), so that these nets are buffered at placement and
after global route. Global route then failed after the post-route repair::

    M6              398205         28922            7.26%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

Decision
--------

We keep the 8.91 um column, since the narrower one trades the placed
figure for slew misses that the ECO rounds could not be shown to mend, and
its repair margin does not route. The top's placed utilization stays a miss
in signoff/pending; routed, the wide column's top is at 51.72% after its
ECO rounds on the relay tree (top_route_3), within 3 points of 52%.

We stopped ``narrow1`` in its first ECO round to free the machine for the
clean rebuild, so its routed timing and final slew were not read.
