hold_census_2: hold buffers of rebuild_5
========================================

We counted the hold buffers of the routed lane of rebuild_5 (``base``,
``6_final`` with its SPEF) and of its final top (``eco5``), and sorted each
by the worst hold path through it. ``make hold-census TOP_VARIANT=eco5``
ran on rebuild_5's build right after the hand-off (handoff_2), with the
same script and settings as hold_census_1: the fast corner, each mode with
its own SDC, the final SPEF, the lane's fast Liberty view at the top and
the fast divider delay in the lane. It took 2 min 24 s at 3 threads while
rebuild_5's sign-off was still running on the machine.

The kinds and columns are those of hold_census_1, and we also show the
report's smallest slack of each kind ("min slack"). The script's kind for
same-clock paths that end at a lane pin of the top takes no buffer here.
"clocks" is the capture clock's arrival, with uncertainty and pessimism
removal, less the launch register's early clock arrival. A path from a
port has no launch register and no clocks figure. "lib hold" is the
library's hold time at the endpoint. Slack, clocks and lib hold are
medians over the kind, in ps.

Lane (rebuild_5)
----------------

2,395 buffers, 174.6 um2 (4.6% of the lane's 3,784.4 um2 of cells at
sign-off).

============  =====  =====  =====  ==========  =========  ======  ======  ========
kind          func   shift  total  area (um2)  min slack  slack   clocks  lib hold
============  =====  =====  =====  ==========  =========  ======  ======  ========
SRAM input    1,344  175    1,519  110.74      30.4       43.4    20.0    50.0
crossing      601    0      601    43.81       26.6       76.6    58.1    4.7
scan          171    0      171    12.47       6.6        33.5    45.6    5.4
port          95     5      100    7.29        14.3       27.2            5.2
same clock    2      0      2      0.15        8.5        29.9    67.2    5.0
untimed       0      2      2      0.15
============  =====  =====  =====  ==========  =========  ======  ======  ========

By clock pair the report gives:

======  ======  =======  =====  ==========  ======  ========
mode    launch  capture  count  area (um2)  clocks  lib hold
======  ======  =======  =====  ==========  ======  ========
func    clk_q   clk_q    1,416  103.23      20.1    50.0
func    clk_q   clk_s    161    11.74       33.3    4.5
func    clk_s   clk_q    464    33.83       58.9    4.7
func    clk_s   clk_s    172    12.54       55.5    5.6
shift   clk_q   clk_q    180    13.12               50.0
shift   (none)  (none)   2      0.15
======  ======  =======  =====  ==========  ======  ========

The path lists name the endpoints. Of the SRAM input buffers, 1,120 sit
between the configuration stages and the coefficient SRAM's write data and
206 between the capture word and the capture SRAM's write data, in
functional mode. The 175 of shift mode sit on the inputs into the
coefficient SRAM, 123 of them on ``cfg_wdata``. The crossings are 444 buffers
from clk_s into ``u_capture.capture_word`` (clk_q), every one with at least
70.8 ps of hold slack at FF, and 157 from clk_q's ``u_config.shadow`` into
``u_coef.tap``, ``u_coef.weight`` and ``u_coef.mu_first`` (clk_s). The
tree stage added 2,222 buffers (162.0 um2) and the repair after global
route 173 (12.6 um2).

Top (rebuild_5, eco5)
---------------------

366 buffers, 26.7 um2 (2.3% of the top's 1,166.9 um2 of cells at
sign-off). The flow's own stages added 258 and the ECO rounds 108.

============  =====  =====  =====  ==========  =========  ======  ======  ========
kind          func   shift  total  area (um2)  min slack  slack   clocks  lib hold
============  =====  =====  =====  ==========  =========  ======  ======  ========
crossing      50     0      50     3.65        7.8        14.4    36.3    4.7
scan          44     5      49     3.57        7.0        18.6    62.9    4.7
port          263    0      263    19.17       5.0        11.1            110.2
same clock    4      0      4      0.29        6.7        16.6    62.8    4.5
============  =====  =====  =====  ==========  =========  ======  ======  ========

======  ======  =======  =====  ==========  ======  ========
mode    launch  capture  count  area (um2)  clocks  lib hold
======  ======  =======  =====  ==========  ======  ========
func    clk_h   clk_h    2      0.15        29.4    5.2
func    clk_h   clk_q    49     3.57        36.3    4.6
func    clk_q   clk_q    14     1.02        22.9    5.6
func    clk_s   clk_h    1      0.07        20.6    5.3
func    clk_s   clk_s    200    14.58       215.9   112.7
func    pclk    pclk     95     6.93        18.4    5.3
shift   clk_s   clk_s    5      0.36                4.7
======  ======  =======  =====  ==========  ======  ========

=========  ========  ====  ====  ==========  ==========
added by   crossing  scan  port  same clock  area (um2)
=========  ========  ====  ====  ==========  ==========
base       1         37    220   0           18.81
eco1       0         1     0     0           0.07
eco2       0         0     0     1           0.07
eco3       0         0     0     0           0.00
eco4       49        11    43    3           7.73
eco5       0         0     0     0           0.00
=========  ========  ====  ====  ==========  ==========

Of the port buffers, 169 (12.3 um2) sit on the band inputs in front of the
lanes' ``smp_data`` and ``smp_ovr`` pins and 94 (6.9 um2) on the APB inputs
(``pwdata``, ``paddr``, ``pwrite``). 49 crossing buffers run from clk_h into
``u_acq_pack.acq_data`` (clk_q). The clk_s pair's clocks figure of 215.9 ps is
the median of only 23 buffers with a launch register, 17 of them scan
buffers between the divider flop ``divide_q`` and
``u_reset_gen.rst_capture``.

Against hold_census_1
---------------------

============  ============  ============  ============  ============
kind          lane          lane          top           top
              (rebuild_3)   (rebuild_5)   (top_eco_5)   (rebuild_5)
============  ============  ============  ============  ============
SRAM input    1,146         1,519
crossing      455           601           923           50
scan          136           171           54            49
port          83            100           830           263
same clock    53            2             0             4
untimed       2             2
total         1,875         2,395         1,807         366
area (um2)    136.7         174.6         131.7         26.7
============  ============  ============  ============  ============

Both levels together now hold 2,761 buffers and 201.3 um2, against 3,682
and 268.4 um2 in hold_census_1.

The three groups that hold_census_1 put down to skew moved as follows:

=============================================  ==============  ==============
fix at the skew, buffers and um2               hold_census_1   hold_census_2
=============================================  ==============  ==============
top, clk_h to clk_q (acquisition register)     920, 67.1       49, 3.6
top, output registers in shift mode            640, 46.7       0
lane, clk_s to clk_q (capture word)            446, 32.5       444, 32.4
=============================================  ==============  ==============

The top lost 1,441 buffers. Its clk_h and clk_q registers now clock close
together (means of 470.0 and 462.5 ps at SS in rebuild_5's clock tree
check), and the clocks figure of the clk_h to clk_q crossings fell from
122.4 to 36.3 ps. No top buffer is counted in shift mode except five on
``scan_in`` into ``trig_data``.

The lane gained 520. Two changes to the lane flow since rebuild_3 point
that way, though no run has separated them. The clk_q branches are now
balanced before the tree stage (lane_route_8), which clocks the SRAMs
later, and the clocks figure at the SRAM inputs rose from 6.1 to 20.0 ps.
The flow also repairs crossing hold with 30 ps more uncertainty from clk_s
into the divided clocks and 15 ps more back, where rebuild_3's lane had
15 ps and none. The clk_q to clk_s crossings went from 9 buffers to 157.
The capture word crossing kept its count, and its buffers are still
surplus at FF on the lane alone.

Skew and library hold
---------------------

From the report's clocks and lib hold columns:

- Clock skew: the crossings (58.1 ps from the clocks in the lane, 36.3 ps
  at the top), the scan links (45.6 and 62.9 ps) and the few same-clock
  buffers (67.2 and 62.8 ps). The library asks 4.5 to 5.4 ps on each of
  these kinds.
- Library hold: the lane's SRAM inputs. The SRAM model asks 50.0 ps and the
  clocks add 20.0 ps. The model is typical-only at every corner, so these
  1,519 buffers are an estimate.
- Library hold at the top's band inputs: the port kind has no clocks figure
  and a lib hold of 110.2 ps (112.7 ps on the clk_s pair). That endpoint is
  a lane pin, so the figure is the hold arc of the lane's fast Liberty view,
  which carries the lane's own clock insertion, not a cell's hold time.
- Port budgets: the lane's port buffers and the top's APB buffers. The
  report gives them no clocks figure and a cell hold of 5.2 to 5.3 ps.

By area, the skew kinds are 56.4 um2 in the lane and 7.5 um2 at the top.
The SRAM inputs are 110.7 um2 and the top's band inputs 12.3 um2.

Not done here
-------------

- No buffer was removed and the flow was not changed. That the capture word
  buffers are surplus rests on the FF slack of the lane alone.
- One corner only (FF). A buffer that a slow-corner path also needs is not
  told apart.
- The lane is timed alone with its sign-off SDC, which leaves out the flow's
  extra hold uncertainty, so the lane's crossing and SRAM slacks include
  that margin. Its buffers are not sorted on the flat design.
- The kind of a buffer comes from the single worst path through it.
- The table step's failure cases of hold_census_1 were not repeated.
