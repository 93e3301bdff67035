lane_route_4: smaller middle buffers under the shadow register's gate
=====================================================================

lane_route_3 left clk_q's skew at 103.9 ps at SS, over the 100 ps of the
specification. Its earliest registers are the 45 ungated ones (141 ps) and
its latest the far end of the 218-bit shadow register (245 ps), whose clock
gate drives two middle buffers over eight leaves each across nearly the
whole lane. This run, in a variant of its own (``skew``) from the same
placed database, gave every gated middle buffer four leaves, so the shadow
gate drives four of them.

================================  ==============  ==============
figure, SS unless noted           lane_route_3    lane_route_4
================================  ==============  ==============
clk_q skew                        103.9 ps        98.2 ps
shadow branch, range              198 to 245 ps   194 to 239 ps
clk_s ungated mean                286.6 ps        270.0 ps
clk_s tap gate branch, latest     309.2 ps        322.3 ps
clk_s mean, all registers         280.8 ps        270.1 ps
clk_s setup                       +19.4 ps        +26.4 ps
worst hold, FF                    +7.6 ps         +3.5 ps
hold buffers                      2,105           2,137
================================  ==============  ==============

clk_q met 100 ps, but the tree builder's clk_s came out 17 ps earlier for the
ungated registers while the tap gate's branch, whose 144 registers are port
registers through ``rst_s_n``, ended 13 ps later. Those registers then lie
up to 52 ps from the clock's mean at SS, against the 44.4 ps that sign-off
allows, where lane_route_3 passed with 44.2 ps. The shadow branch itself
gained only 6 ps, so its spread comes mostly from the gate's own wire and
not from the middle nets.

The base variant keeps lane_route_3, which passes sign-off, and clk_q's
skew stays open. Sign-off was not run on this variant.
