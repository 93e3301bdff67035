top_grt_2: global route of the spread north end
===============================================

The top placed again with the north end held to 55% during global
placement (52.2% utilization, clk_s +116.6 ps at SS with ideal clocks),
the chains no longer starting on a divider flop, the tree of top_cts_2
with the test-input chain of the clock muxes, and ``scan_en`` held to 4 ns
from its pin in the flow. ``make top-grt`` took 12 min 5 s.

The first route reached no overflow after 18 iterations, where the placement
of top_cts_2 needed 37. Our repair after it then reported::

    [INFO RSZ-0034] Found 110 slew violations.
    [INFO RSZ-0038] Inserted 96 buffers in 80 nets.
    max displacement           54.8 u
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.

and no setup violation at SS. Each of the two routes after the repairs again
ended without overflow, in 21 and 20 iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               83312         23762           28.52%             0 /  0 /  0
    M3              128408         67323           52.43%             0 /  0 /  0
    M4               87744         17371           19.80%             0 /  0 /  0
    M5               98216         47282           48.14%             0 /  0 /  0
    M6              395901         25696            6.49%             0 /  0 /  0
    M7              918764        121070           13.18%             0 /  0 /  0
    Total          1712345        302504           17.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 196498 um

Judging at global route
-----------------------

An earlier run of the same stage also repaired hold at FF and in shift mode
in sessions of their own, on guides read back from the route. Those
sessions, and our timing checks on the same guides, gave some routed clock
nets no wire at all::

    Net clk_q_root_net
     Pin capacitance: 3.38-4.52
     Wire capacitance: 0.00

against 25.8 fF on placement parasitics, so the clk_q registers seemed to
move 100 ps against the lane pins and the sessions repaired paths that
were not failing. The sessions were dropped, and global route is judged by
its own stage: no overflow and no setup or hold violation at SS on its own
routes. Timing at FF and in shift mode is measured again from the SPEF of
the routed design.

=============================  ===============  ===============
figure                         top_grt_1        top_grt_2
=============================  ===============  ===============
placement, north 30 um         74% to 90%       41% to 43%
iterations to no overflow      (417 after 30)   18
global route overflow          417              0
wirelength                     226,630 um       196,498 um
cells in the column            10,249           10,286
cell area in the column        1,141.6 um2      1,169.5 um2
utilization                    54.4%            55.7%
=============================  ===============  ===============
