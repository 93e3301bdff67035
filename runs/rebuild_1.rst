rebuild_1: the first make signoff as one command
================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of 48df7c8
(lane scripts of lane_route_5, top on that lane's views). Every build step
passed, from synthesis to the third ECO round:

==================  ========  ==================  ========
step                time (s)  step                time (s)
==================  ========  ==================  ========
lane-place          332       top-place           121
lane-cts            75        top-cts             66
lane-global-route   235       top-grt             560
lane-route          590       top-final           41
lane-final          65        top-gds             11
lane-gds            7
lane-views          75
==================  ========  ==================  ========

The lane's sign-off failed one check, the port skew of clk_s::

    fail port_skew/clk_s/SS: 53.7 ps (at most 44.4), tap[55] 325.1 ps against the mean 271.4 ps
    fail port_skew/clk_s/TT: 46.2 ps

97 of the 269 clk_s port registers were over the bar. Its other figures
were setup +42.5 ps (SS), hold +5.4 ps (FF), 15.58 mW and 3,755.3 um2 of
cells. The machine was replaced while the lane's scan run, the top's
sign-off and our checks were running, so those steps gave no result, and
the build folder with its logs was lost. The figures here are the ones
read from the logs during the run.

Cause and fix
-------------

The late port registers are the tap registers, which take ``rst_s_n`` from
the port. We traced their clock: the tap gate's own buffer, at (111.7,
38.3) um beside the driver of the wire south of the SRAMs, was fed from that
driver's net; the 80 um wire to the gate at (49.1, 18.4) um took the clock
from 116.5 to 182.9 ps, and the three tree levels below the gate reached the
registers at 215, 254, 289 and 325 ps. Variant p2 of the lane
(lane_route_6) showed the same branch 47.6 ps after the mean.

96caf5f feeds the tap gate's buffer from the net above the driver, one
stage earlier, which takes about one buffer's delay (30 to 40 ps at SS) off
the whole branch. rebuild_2 is the rebuild with that change.
