top_eco_4: where the ECO clocks the top's clk_s port registers
==============================================================

The ECO moves the top's three clk_s port registers to an earlier stage of
the column's clock tree so that sign-off's port skew, measured from the mean
of the top's 13 clk_s registers, passes. In top_eco_3 it chose the stage
nearest the mean, which put them 15 ps before the lanes' earliest clk_s
registers, and the design's clk_s skew to 103.6 ps (checks_4). We tried two
aims on top_route_2:

=========================  ======================  ========================  ====================
trial                      aim                     port registers (SS)       against the mean
=========================  ======================  ========================  ====================
ecotest9                   latest stage in the     463.7 to 474.6 ps         +41.9 ps, 2.5 ps
                           bar                                               inside the bar
ecotest10                  middle of the bar's     448.7 to 457.1 ps         +19.4 to +27.8 ps
                           late half
=========================  ======================  ========================  ====================

In ecotest9 the other registers came 23 ps earlier after the round's own
repair, so the mean fell to 432.7 ps and the port registers were left at
the bar's edge. The middle of the late half (ecotest10, mean 429.3 ps) keeps
them inside the bar with room on both sides, and later than in top_eco_3,
which is what the whole design's clk_s skew needs. 280d917 takes that aim.
The trials' build folders were lost when the machine was replaced.
