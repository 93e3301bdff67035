hold_census_1: where the hold buffers sit and why
==================================================

We counted the hold buffers of the routed lane of rebuild_3 (``base``,
``6_final`` with its SPEF) and of the final top of top_eco_5 (``eco4``), and
sorted each by the worst hold path through it. ``make hold-census``
(``scripts/hold_census.tcl``) times each level at the fast corner, once per
mode, with the mode's SDC, the final SPEF and, at the top, the lane's fast
Liberty view. The lane takes the fast divider delay (``LANE_CORNER=fast``).
repair_timing names its buffers ``hold<number>`` in the flow and in the ECO
rounds, so the script finds them by name. It took 4 min 23 s at 3 threads.

Each buffer is counted once, in the mode whose path through it has the
smaller slack, and gets the first kind that fits its path:

- scan: the path ends at an SI pin or a scan port, or starts at
  ``scan_in``;
- SRAM input: it ends at a pin of either SRAM;
- port: it starts at an input port or ends at an output port;
- crossing: launch and capture clocks differ;
- same clock: everything else.

The "clocks" column is the capture clock's arrival, with uncertainty and
pessimism removal, less the launch register's early clock arrival, so it is
what the clocks alone ask of the data path. "lib hold" is the library's hold
time at the endpoint. Both are medians over the kind, and so is "slack",
the hold slack through the buffer as built.

Lane (rebuild_3)
----------------

1,875 buffers, 136.7 um2 (3.6% of the lane's cell area). The lane of
lane_route_3 held 2,105; this count is the relay lane's.

============  =====  =====  ======  ==========  ======  =========  ========
kind          func   shift  total   area (um2)  slack   clocks     lib hold
============  =====  =====  ======  ==========  ======  =========  ========
SRAM input    1,016  130    1,146   83.5        42.0    6.1        50.0
crossing      455    0      455     33.2        73.8    63.6       4.7
scan          136    0      136     9.9         25.2    32.9       5.6
port          76     7      83      6.1         26.7               4.5
same clock    53     0      53      3.9         18.1    42.9       5.2
untimed       0      2      2       0.1
============  =====  =====  ======  ==========  ======  =========  ========

By clock pair, the crossings are 446 buffers from clk_s into
``u_capture.capture_word`` (clk_q) and nine from clk_q into
``u_coef.mu_first``. The tree stage added 1,740 buffers and the repair after
global route 135, among them all 53 of the same-clock kind, which end at
``u_capture.group_data``. The two untimed buffers drive ``scan_en`` to SE
pins, which the flow times with ``scan_en`` free and either mode holds at a
constant.

Top (top_eco_5)
---------------

1,807 buffers, 131.7 um2 (10.4% of the top's 1,269.4 um2). The flow's own
stages added 231 and the ECO rounds 1,576.

============  =====  =====  ======  ==========  ======  =========  ========
kind          func   shift  total   area (um2)  slack   clocks     lib hold
============  =====  =====  ======  ==========  ======  =========  ========
crossing      923    0      923     67.3        16.2    122.4      4.8
scan          42     12     54      3.9         16.5    100.9      4.0
port          190    640    830     60.5        74.9    30.1       0.0
============  =====  =====  ======  ==========  ======  =========  ========

=========  ========  ======  =====  ==========
added by   crossing  scan    port   area (um2)
=========  ========  ======  =====  ==========
flow       9         32      190    16.8
eco1       380       2       0      27.9
eco2       1         0       0      0.1
eco3       533       8       0      39.4
eco4       0         12      640    47.5
=========  ========  ======  =====  ==========

920 of the crossing buffers run from clk_h into ``u_acq_pack.acq_data``
(clk_q). Of the port buffers, 378, 258 and 4 sit in front of ``trig_data``,
``acq_data`` and ``trig_phase`` in shift mode, 96 on the band inputs into
the lanes' ``smp_*`` pins and 94 on the APB inputs (pclk).

What the skew causes
--------------------

These kinds come from the clocks and should be mended at the skew, where
one change in the tree would replace hundreds of buffers:

- Top, clk_h to clk_q at the acquisition register (920 buffers, 67.1 um2,
  all from eco1 and eco3). clk_q reaches those registers a median 122 ps
  after clk_h, because clk_q's root net routed over 308 um in top_eco_5.
  This is half of the top's hold buffer area.
- Top, the output registers in shift mode (640 buffers, 46.7 um2, eco4).
  ``trig_data`` and ``acq_data`` come from clk_h and clk_q registers, whose
  trees are built short for a divider delay that shift mode does not have.
  They clock some 30 ps before the mean clk_s arrival from which the shift
  SDC counts its 0 ps minimum output delay.
- Lane, clk_s into the capture word (446 buffers, 32.5 um2). The clocks ask
  a median 63.6 ps. At the tree stage, on placement parasitics, the clk_s
  branch of the capture group gate was estimated at 128 ps and clk_q's
  capture word branch at 222 ps, a 94 ps gap. Routed, the clk_s branch
  arrives at 166 ps, and every one of these buffers now has at least 67 ps
  of hold slack at FF, so most of them are surplus.
- The scan links across leaves (a median 32.9 ps from the clocks in the
  lane, 100.9 ps at the top, 230 ps from the divider flop into
  ``u_reset_gen.phase_load``) and the 53 same-clock buffers at
  ``u_capture.group_data`` in the lane (42.9 ps).

The SRAM inputs are not a skew effect. The clocks ask 6 ps there, and the
buffers cover the 50 ps library hold time of the SRAMs' typical-only model
at every corner, so their number is an estimate. The lane's port buffers
and the top's band and APB input buffers cover the port budgets.

=============================================  =======  ==========
fix at the skew                                buffers  area (um2)
=============================================  =======  ==========
top, clk_h to clk_q (acquisition register)     920      67.1
top, output registers in shift mode            640      46.7
lane, clk_s to clk_q (capture word)            446      32.5
=============================================  =======  ==========

Those three hold 2,006 of the 3,682 buffers and 146.2 um2. At the top, the
first two are 113.7 um2, 9.0% of the cell area or 4.9 points of
utilization (see utilization_1).

Not done here
-------------

- No buffer was removed and the flow was not changed. That the lane's
  capture crossing buffers are surplus rests on the FF slack on the routed
  SPEF and was not checked at SS or by a removal run.
- One corner only (FF). A buffer that a slow-corner path also needs is not
  told apart.
- The lane is timed alone with its own SDC. Its buffers are not sorted on
  the flat design, where the top's clock lag at the lane pins moves the
  crossings.
- The kind of a buffer comes from the single worst path through it. A
  buffer shared by several endpoints counts once, under that path.

The table step fails when a path list has a line it cannot parse or when a
top buffer is in none of the rounds' databases: with ``CENSUS_ORIGINS``
naming only ``base`` and ``eco1`` it stopped with ``HOLD CENSUS FAIL:
hold3525 is in none of the databases of CENSUS_ORIGINS``.
