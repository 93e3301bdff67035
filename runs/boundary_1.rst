boundary_1: buffers at the lanes' outputs (trial, not adopted)
==============================================================

With the measured lane views, the lane outputs were the views' largest
misses against flat timing (views_1): each lane output leaves a BUFx2 that
drives a long top net, whose wire delay and slew a table characterized
with a lumped load cannot carry. We tried a top buffer at every lane output
that has a load in the top, so that the lane drives only a short stub. The
hook (not committed) ran after global placement and put one
BUFx4f_ASAP7_75t_L on each of the 1,180 lane outputs, in the row nearest
the pin, marked do-not-touch so that repair kept them. The top was built
from placement to its last ECO round on rebuild_6's lane, at 4 threads, and
the ECO rounds' own resizing had to skip do-not-touch drivers.

===================================  ==============  =================
figure                               rebuild_6 top   with the buffers
===================================  ==============  =================
buffers                              none            1,180 (137.6 um2)
pin to buffer, mean and largest      -               1.08 and 3.61 um
utilization, placed                  47.78%          53.72%
utilization, routed                  52.60%          59.39% (limit 56.82%)
global route overflow                0               0
===================================  ==============  =================

``make handoff-arcs`` on that top, lane arcs in func mode, against the
measured views without the buffers (views_1):

==============  ======================  ======================
corner          without buffers         with buffers
==============  ======================  ======================
SS              362 over 3 ps, 23.2     146 over 3 ps, 11.9
FF              346 over 3 ps, 29.4     158 over 3 ps, 7.2
==============  ======================  ======================

``u_lane2/prod_data[107]`` setup at FF came within 2.4 ps. The arcs that
remain over 3 ps end on the short stub at a buffer's input, so the long
wire no longer explains them, and their cause was not traced. The
sign-off command's timing group failed slew on six pins, worst
``u_lane0/rst_q_n`` at 686 ps on a net that an ECO route had lengthened,
and the routed top broke its utilization limit. We did not adopt the
buffers. Not checked: buffers at the lane inputs, and the rest of
sign-off.
