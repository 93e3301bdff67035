lane_route_7: a relay for the clock loads beyond the SRAMs (variant relA)
=========================================================================

The rebuild of 96caf5f (rebuild_2) built its lane cleanly, and the tap
gate's earlier feed took the tap registers to clk_s's mean. Its clock report
on the routed lane (``make lane-clocks``, SS, with the final SPEF) showed a
new miss on clk_q::

    clk_q  all                                     539     163.0     203.2     255.5      92.5
    clk_q  u_capture.u_gate_word.u_icg              52     249.6     252.9     255.5       5.9
    alignment clk_s to clk_q: 120 paths, capture minus launch at worst +123.4 ps (u_capture.group_data[41]$_DFF_P_/CLK -> u_capture.capture_word[53]$_DFF_P_/CLK)
    clock_report: FAIL clk_s to clk_q arrivals differ by 123.4 ps, over 100 ps

Cause
-----

The capture word's gate, at (31.8, 46.2) um, and the capture SRAM's clock
buffer lie west of both SRAMs, and hung on clk_q's root at the east pin.
The SRAMs reach the north edge and block M4, so the root net ran south of
them through the strip. It reached the gate with 406 ps of slew, 136 ps
after the root's output. In lane p2 the same branch had come 40 ps earlier;
the route through the strip differs from run to run.

Trials
------

Both started from the rebuild's placed lane, at 8 threads.

- ``relay1``: loads more than 80 um from the root on a relay buffer halfway
  to them, at (88.1, 49.4) um. The root net got lighter and the near gates
  came 50 ps earlier, but the relay's own net still took the detour, 160 um
  with 80 um on M2 and M3, and the branch stayed at 249.7 ps: clk_q skew
  124.1 ps, alignment +110.9 ps.
- ``relA``: loads beyond the SRAMs from the root on a relay in the strip at
  the SRAMs' east edge, (86.0, 8.1) um, where the route turns west. The two
  wires are 138 um (root) and 111 um (relay), both on M4 and M5.
- ``relB``: relA with ``set_routing_layers -clock M4-M5`` before global
  route. Its lane was the same as relA's to the last figure, so the setting
  changed nothing and was not kept.

=============================  ============  ============  ============
figure (SS, final SPEF)        rebuild_2     relay1        relA
=============================  ============  ============  ============
capture word branch, mean      252.9 ps      249.7 ps      214.3 ps
clk_q skew                     92.5 ps       124.1 ps      82.9 ps
clk_s skew                     51.8 ps       54.0 ps       51.8 ps
tap branch against clk_s mean  +5.2 ps       +14.9 ps      +1.6 ps
clk_s to clk_q, worst          +123.4 ps     +110.9 ps     +79.1 ps
clk_q to clk_s, worst          -105.9 ps     -64.0 ps      -71.1 ps
=============================  ============  ============  ============

The alignment figures take the 90 ps of divider delay that the lane's
constraints give at SS. relA is what d40d615 builds.

Its sign-off (``signoff run signoff/brc_lane.toml -j 8``, build
``signoff_lane_relA``) passed 27 checks, port skew among them, and failed
only the record, against lane_signoff_4's figures::

    fail setup_slack_ns: 0.040491, recorded as 0.019355 (within 0.0178)
    SIGNOFF FAIL brc_lane (not signed off): 27 passed; failed: record

rebuild_3 then built the same lane from a clean clone and recorded it.

.. image:: lane_route_7_clk_q.png

clk_q's tree in relA at the tree stage, with placement parasitics (picture
of the flow's tree report, from the identical lane of rebuild_3). The relay
is the second branch from the left: the capture word gate and its leaves
below it come at about 200 ps in this estimate.
