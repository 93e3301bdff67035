top_eco_2: three ECO rounds on the first routed top
===================================================

``make top-eco-rounds`` ran slow, slow and fast rounds on top_route_2
(variants ``eco1`` to ``eco3``, 27 min on 8 threads). Each round routed
clean (0 markers). Figures from ``signoff run --only slack,electrical,clocks``
on each variant, and for ``eco3`` from a whole run that we stopped after
its first 25 checks, once its faults were clear:

=======================  ==============  ==============  ==============  ==============
figure                   base            eco1 (slow)     eco2 (slow)     eco3 (fast)
=======================  ==============  ==============  ==============  ==============
slew, pins over (SS)     194             38              11              41
worst slew (SS)          911 ps          881 ps          387 ps          696 ps
setup, SS                -38.0 ps        -213.7 ps       -211.6 ps       -363.1 ps
hold, FF                 -1.0 ps         met             -0.2 ps         -1.3 ps
port skew, clk_s         62.9 ps         passes          passes          passes
=======================  ==============  ==============  ==============  ==============

Three faults of the stage showed:

- The port registers' new leaf net was made before the incremental route
  started, so neither router took it. Sign-off found it open::

      fail opens: 1 of 9973 signal nets open: clk_s_lane2_leaf0_eco1_port0_net
      (u_reset_gen.rst_capture$_DFF_P_/CLK on M1 at 143.127 162.128 um does not reach u_reset_gen.phase_load$_DFF_P_/CLK)

  The incremental route now starts before any edit.
- The fast round's hold buffers on the band inputs did not join the
  keep-out group, so legalization moved them from the west strip into the
  column, and the band inputs then missed setup by up to 363 ps
  (17 endpoints, ``band1_data[3]`` to ``u_lane1/smp_data[3]``), with
  ``hold1678/A`` at 696 ps of slew. They join it again.
- ``ctl_frame`` reaches the four lanes from one INVx8 over 112 fF, with
  1,468 ps of slew at lane 1's pin and 488 ps of wire delay (-211.6 ps in
  eco2). The lanes' pins carry no slew limit in their Liberty, so neither
  sign-off's slew check nor the round's sizing sees that net. It needs a
  buffer tree, as test_mode and scan_en have, and is still open.

The synthesis netlist was not copied into the ECO variants, so size, equiv
and gatesim's synthesis half could not run (``files.synth: there is no
file``); the stage copies it now. The rounds were run again with these
fixes (top_eco_3).
