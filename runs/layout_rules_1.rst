layout_rules_1: the manual's enclosure and short-edge rules over the whole GDS
=============================================================================

The layout of 0735374 (the flow of rebuild_16), rebuilt in a work tree with
``make lane-place`` to ``lane-gds`` at 8 threads and the top's base variant
with ``make top-place`` to ``top-gds`` at 4 threads, before its ECO rounds.
``scripts/check_layout_rules.py`` read the lane's and the top's
``6_final.gds`` whole, every cell flattened; the top's GDS holds the four
lanes, so its counts include four times the lane's.

==================  ==============  ==============================  ===============================================
rule                lane            top GDS                         where
==================  ==============  ==============================  ===============================================
V7.M7.EN.1          0               4                               x = 0.810 um, y = 1.882 um and once a lane
                                                                    above: the end cut of the strip's 32 nm VSS
                                                                    straps, 3 nm from the strap's end
V6.M7.EN.2          0               210                             the V6 bars that end the M7 strap pieces in
                                                                    the channels and the long straps' ends
M3.S.1-6            515             2,165                           the lane's 90 by 34 nm and the top's 18 by
                                                                    34 nm supply stack pads, M3 wires 21 and 23
                                                                    nm beside their 34 nm sides
M4.S.3              16              75                              tips on adjacent tracks, closest 3 nm apart
M6.S.3              0               5                               tips 35 and 39 nm apart
every other rule    0               0
==================  ==============  ==============================  ===============================================

All 811 M3 edge pairs in the lane (515 places) were the short side of a
90 by 34 nm pad beside a long wire, 21 nm apart; in the top the 372 pairs
that are not the lanes' were the side of an 18 by 34 nm pad, 23 nm from a
long wire.

The flow's KLayout deck, run by hand on clips of this top (every cell
flattened, 2 by 2.5 um or 3 by 3.5 um), reported V7.M7.EN.1 at the first
place and M4.S.3 at x = 0.248 um, y = 228.852 um and in lane 0 at x = 82.5
um, and nothing of V6.M7 or M3.S at a channel strap's end or at the pad at
x = 145.8 um, y = 128.7 um. The clips also carry markers of the cells and
shapes that the clip cut, which we did not read.

Fixes: ``flow/scripts/top_pdn_ends.tcl`` extends the 212 M7 strap ends that
a V6 or V7 cut ends, and ``flow/scripts/pdn_m3_pads.tcl`` lays every supply
stack pad on M3 38 nm long (8,266 pads in the lane, 3,031 in the top).
Nothing here mends the tip-to-tip markers, since the router is not given
that rule.
