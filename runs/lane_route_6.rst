lane_route_6: the lane timed with the top's clock drive (variant p2)
====================================================================

checks_4 showed the lane's clk_s 38 ps later inside the lane's own timing
than in flat timing, and clk_q 9 ps later, at SS. The lane's SDC drove
its clock pins from BUFx2, the specification's driver of the inputs, while
the top drives them from BUFx12f tap buffers. Between the two drivers the
divided clocks moved 29 ps against clk_s at SS and 10 ps at FF, which
hid 8 ps of hold from the lane's own timing.

Variant p2 took the whole lane flow at 8 threads (place 268 s, tree 38 s,
global route 186 s, route 481 s, final 61 s, GDS 5 s, views 58 s) with a
BUFx12f driver on the clock pins and the divider delay of the top's SLVT
dividers (90 ps at SS, 50 ps at FF):

==============================  ==============  ==============
figure (SS unless named)        lane_route_5    variant p2
==============================  ==============  ==============
clk_s skew                      not read        71.0 ps
clk_q skew                      82.2 ps         70.2 ps
divider alignment, SS           not read        +79.4 / -60.0 ps
divider alignment, FF           not read        +52.6 / -38.8 ps
==============================  ==============  ==============

Its sign-off (``signoff run`` with an own configuration, build
``signoff_lane_p2``) passed 24 checks and failed four:

- slack: hold at FF -2.6 ps, ``ctl_frame`` into ``u_coef.wave[0]/D``;
- clocks: port skew of clk_s at SS 47.6 ps against 44.4, the tap register
  ``tap[72]`` at 277.9 ps against the mean of 230.3 ps;
- sdc: the clock pins' driver BUFx12f, where the check asks for the
  specification's BUFx2 on every input, clocks too;
- record: the run's figures were more than 2% from the lane's row of
  ``runs/signoff.csv``, which holds lane_signoff_4's.

What followed
-------------

- The lane's SDC keeps BUFx2 on every input (6d3c806). The top's stronger
  drive is covered in the flow by 15 ps more hold uncertainty from clk_s
  into clk_h and clk_q, and the lane's clock report takes BUFx12f.
- The tap branch was traced further in rebuild_1 and fed one stage earlier
  (96caf5f).

The build folder of this variant was lost when the machine was replaced.
The figures above were read from its reports during the run.
