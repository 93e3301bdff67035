Metope-BRC implementation notes
===============================

Lane port budgets
-----------------

Every lane port budget counts from the mean clock arrival at the lane's own
registers, as the constraints give it with ``at_mean_arrival``. The top builds
its tree so that each lane's clock pins see the same arrival as its own
registers, so a budget at the lane boundary adds up with the top's side of
the same path. Minimum delays are 0 on every port, and hold across the
boundary is judged by the flat timing of the whole design. Every input is
driven by BUFx2_ASAP7_75t_L and every output drives 5 fF, as at the top.

==================================  =====  =====  =========  =============
ports                               clock  dir    max (ps)   lane keeps
==================================  =====  =====  =========  =============
``smp_data``, ``smp_ovr``           clk_s  in     400        462 ps
``rst_s_n``                         clk_s  in     300        562 ps
``rst_h_n``                         clk_h  in     300        1424 ps
``rst_q_n``                         clk_q  in     300        3149 ps
``prod_data``                       clk_h  out    1100       624 ps
``cfg_*`` inputs                    clk_q  in     1200       2249 ps
``cfg_rdata``, ``cfg_ready``        clk_q  out    1200       2249 ps
``ctl_*`` inputs                    clk_q  in     300        562 ps
``ctl_capture_busy``, ``ctl_ovr``   clk_q  out    1200       2249 ps
``scan_in``, ``scan_out``           clk_s  both   440        422 ps
==================================  =====  =====  =========  =============

The last column is the period less the budget and the setup uncertainty
(3% of the period), which is what the lane has for its own side.

West sample input
   The top's budget puts a band sample at the die pin 350 ps after clk_s.
   The die pin sits in the 1.08 um west strip beside the lane's west pin, so
   the strip adds one port buffer and a few micrometres of wire, about 20 ps
   at SS. We add 30 ps for the difference between the top's and the lane's
   mean clock arrival, which gives 400 ps. The lane's input register stands
   at the pin, so its 462 ps are mostly margin.

Products
   The top adds the four lanes' products, rounds and saturates them within one
   clk_h cycle. Its side of the path is the wire from the lane's east edge to
   the summation at the middle of the column (up to about 95 um, about 80 ps
   with repeaters at SS), one carry-save stage, the 34-bit carry-propagate add
   with the rounding constant, the saturation and the register's setup. That
   is about 650 ps at SS, so we give the top 1100 ps and keep a margin there,
   since the product buses are the top's densest paths. ``prod_data`` leaves
   the lane from its clk_h output register, and the 624 ps that remain cover
   its clock-to-output, the route to the east edge and the port buffer (about
   150 ps).

Configuration and frame control
   Both come from the top's clk_q registers at the north end of the column,
   about 190 um from lane 0's east pins. Clock-to-output, decode and wire take
   about 300 ps. The configuration ports only reach clk_q registers and the
   SRAMs, so we give the outside a third of the clk_q period, 1200 ps, in both
   directions. ``ctl_frame`` is read by clk_s registers, which load the
   active coefficients at a frame start, so its path must fit one clk_s cycle.
   The control inputs therefore take 300 ps, which is their real outside
   delay with little margin, and leave the lane 562 ps for the load wave's
   gating. ``ctl_capture_busy`` and ``ctl_ovr`` come from lane registers and
   take the configuration budget.

Domain resets
   The resets leave the top's reset generator at the middle of the column,
   which is up to about 130 um from a lane's east edge. Clock-to-output and
   the wire take about 150 ps, so each reset gets 300 ps on its own clock.
   The lane spends the rest on its reset buffer tree and the synchronous reset
   gates, most tightly on clk_s.

Scan ports
   In functional mode ``scan_in`` and ``scan_out`` carry no data, and half a
   clk_s period on each side keeps them timed. In shift mode every clock is
   10 ns, and every port takes 4 ns outside, since the tester's own timing
   sets the shift rate. The flow leaves ``scan_en`` free so that placement
   and repair see its buffer tree, with a 300 ps budget on clk_s like the
   resets. The sign-off modes hold it at 0 (func) and 1 (shift).
