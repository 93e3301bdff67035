checks_4: whole-design checks on the routed design
==================================================

``make checks`` (each target run in turn, ``TOP_VARIANT=eco3``,
``CHECK_THREADS=3``) on the routed lane of lane_route_3 and the routed top
after its ECO rounds (top_eco_3), with one SPEF joined from both extracted
ones. The parasitics are extracted, so these figures are no longer
estimates, except that the SRAMs' own timing is typical-only.

=====================  =============================================  ===================
check                  result                                         verdict
=====================  =============================================  ===================
SLVT share             9.0% lane, 15.6% top, 9.5% whole design        pass
utilization            lane 62.6% (rules 55 to 65%), top 56.7%        lane pass, top fail
four-state, RTL and    control outputs known at every clk_s edge      pass
netlists               from R+40 to R+1200, APB from R+86
flat timing, func SS   setup -115.4 ps (84 endpoints), hold -1.3 ps   fail
flat timing, func FF   setup +204.0 ps, hold -8.0 ps (8 endpoints)    fail
flat timing, shift SS  setup +5,223 ps, hold +15.2 ps                 pass
flat timing, shift FF  hold -1.3 ps (1 endpoint)                      fail
divider alignment, SS  +116.2 ps (clk_s to clk_q), -107.2 ps          fail
                       (clk_q to clk_s), +18.4 ps (clk_s to clk_h)
divider alignment, FF  +66.8, -58.2, -11.6 ps                         pass
clock skew, SS         clk_s 103.6, clk_h 68.0, clk_q 123.8 ps        fail
clock skew, FF         clk_s 91.7, clk_h 35.3, clk_q 104.7 ps         fail
insertion, SS (late)   clk_s 535.7, clk_h 527.9, clk_q 617.9 ps       pass
scan shift             20 chains, 708 top and 4 x 2,810 lane flops    pass
netlist latency        18 (trigger) and 20 (acquisition) after        pass
                       each of three resets and a coefficient switch
=====================  =============================================  ===================

Causes
------

- Setup at SS: ``ctl_frame`` leaves the top's frame control through one
  INVx8 over 112 fF to the four lanes' pins, with more than 1 ns of slew
  there and 488 ps of wire delay. Inside a lane it reaches the tap gate's
  enable (``u_lane1/u_coef.u_gate_tap.u_icg/ENA``). The top's sign-off
  passes it, because the lanes' Liberty gives those pins no slew limit and
  its setup arcs take the slew only up to their tables' end. A buffer
  tree for ``ctl_frame`` is the next fix.
- Hold: scan paths inside lane 0 into clk_q registers
  (``u_config.g_stage[3].stage_q[14]/SI``) miss by up to 8 ps flat, where
  the lane alone holds +7.5 ps at FF. The lane's hold margin needs the
  4 to 6 ps that flat timing takes from a block.
- Divider alignment and clk_q skew come from the lane's shadow and capture
  branches of clk_q, which arrive up to 114 ps apart inside a lane
  (lane_route_3). The lane scripts at this commit take that to 82.2 ps at
  SS (lane_route_5); the top has not been rebuilt on that lane yet.
- clk_s skew: the ECO moved the top's three clk_s port registers some 85 ps
  earlier, to 397.5 ps, so that sign-off's port skew, which counts from the
  mean of the top's 13 clk_s registers including the two dividers, passes.
  The lanes' clk_s registers lie at 412.3 to 481.0 ps and the top's others
  up to 501.1 ps, so the whole design's clk_s spread is 103.6 ps.
- The top's utilization grew from 52.1% placed to 56.7% with the tree,
  hold and repair buffers and the ECO's sizing and repeaters.

Each miss stands in ``signoff/pending``.
