top_grt_4: SLVT dividers, the views' slew limit and a wider column (variant p2)
===============================================================================

Three probes on top_eco_3 set this variant up:

- The divider path, from clk_s at the divider flop (SDFHx1) through its
  INVx1 and the AO22x2 clock mux, took 127 ps at SS (clock pin at 114 ps,
  mux input at 204.5 ps, mux output at 240.6 ps). The divided clocks
  reached the lane pins about 124 ps (clk_q) and 128 ps (clk_h) after clk_s
  at SS, and 62 and 68 ps at FF. Swapping the flops to SDFHx4 and the
  inverters to INVx4, both SLVT, took 37 ps off at SS and 14 ps at FF.
- The lane views gained the kit's 320 ps slew limit on every signal input.
  On eco3 the top then showed 133 slew misses, 120 of them at lane input
  pins (``cfg_wdata[16]`` 1,315 ps, ``ctl_frame`` 748 ps), which sign-off
  had not counted.
- The column went from 8.10 to 8.91 um, for 52% after routing.

Variant p2 of the top, on lane views with the slew limit, ran to global
route:

==============================  ==============  ==============
figure                          top_route_2     variant p2
==============================  ==============  ==============
utilization, placed             52.1%           47.8%
utilization after global route  55.5%           51.2%
divider gap at lane pins, SS    124 / 128 ps    80.8 / 90.5 ps (clk_q / clk_h)
divider gap at lane pins, FF    62 / 68 ps      45.2 / 51.6 ps
global route overflow           0               0
setup / hold after repair       met             met
slew nets repaired              194 after route 81 at global route (120 buffers)
==============================  ==============  ==============

The clock generator's root chain took one stage on clk_h and none on clk_q.
The variant was not routed, because the lane it stood on was rebuilt after
it (lane_route_6, rebuild_1). Its changes went in with a493157, 233c58d and
5a8ae82. Its build folder was lost when the machine was replaced, and the
figures above were read from its reports during the run.
