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

Lane outline
------------

The lane is sized from its synthesis at TAPS = 5, with the scan flops
counted, so that its cells fill 58% of the rows that can take them. Row
stretches under the SRAMs and their 2 um halos are left out, as the
utilization script does.

==========================================  ===========  ============
item                                        cells        area (um2)
==========================================  ===========  ============
synthesized standard cells                  24,919       3,277.7
scan flops, SDFHx1 in place of DFFHQNx1     (2,810)      +204.9
taps, endcaps and tie cells                 1,264        +37.2
cells at the floorplan, as measured         26,182       3,519.7
rows needed at 58%                                       6,068
rows lost to the SRAMs and their halos                   2,605
==========================================  ===========  ============

The height stays close to the plan's 62 um. We take 233 rows of 0.27 um
(62.91 um), because the rows then end at 62.64 um, a multiple of the 0.048 um
M4 pitch, so that SRAMs flush with the last row have their M4 pins on the
tracks. The rows stop one row short of the north and south edges and four
sites short of the pin edges, which keeps the outer rails and their vias
inside the outline. That leaves 231 rows of 62.37 um in total height, and
the width follows from the rows needed:

   (6,068 + 2,605) / 62.37 + 2 x 0.216 = 139.49 um

The outline uses 139.428 um (2,582 sites of 0.054 um), one site less,
because it was set before the floorplan counted its taps. The lane is
therefore 139.428 x 62.91 um (8,771 um2), against the plan's 130 x 62 um,
and the floorplan measures 58.05%. The count itself (24,919) is close to
the planned 24,000. The difference comes from the cells' mean area of
0.132 um2 and from the scan flops.

Lane floorplan
--------------

Both SRAMs sit flush with the north edge of the rows, back to back, about a
quarter of the way in from the west edge:

- The capture SRAM (``fakeram_256x64``, 16.72 x 42.0 um) is in R0, so its
  pins face west, to the input register and delay line that write it.
- The coefficient SRAM (``fakeram7_64x256``, 33.25 x 46.8 um) is mirrored
  (MY), so its pins face east, to the configuration slave, the staging
  register and the shadow register. The shadow feeds the active coefficient
  registers at frame rate, so the long wires to the branches carry no tight
  path.

The two back sides are 1.05 um apart, less than one halo, so no row is left
between them. The datapath runs from the west pins through the branches in
the west part, under the SRAMs, to the weight multiplies and the clk_h output
register beside the east pins.

The SRAM pins need about 50 ps of hold at every corner, about five buffers an
input. A soft placement blockage beside each pin edge keeps global placement
out of a strip that holds them at 70% fill:

===========  ======  ============================  ============
SRAM         inputs  5 x BUFx2 (0.0875 um2 each)   strip width
===========  ======  ============================  ============
capture      75      32.8 um2                      1.08 um
coefficient  265     115.9 um2                     3.78 um
===========  ======  ============================  ============

The input counts include the clock pin, which needs no hold buffer, as a
small reserve.

Rows under a soft blockage still count in the utilization, because repair
and hold buffers may use them.

Pins are placed by script on M4 tracks:

- ``smp_data`` and ``smp_ovr`` at the middle of the west edge, three tracks
  apart;
- ``prod_data`` in bit order over the south 62% of the east edge;
- ``clk_s``, ``clk_h``, their resets and the test ports above them;
- ``clk_q``, ``rst_q_n`` and the ``ctl_*`` and ``cfg_*`` ports in the north
  part of the east edge, beside the configuration slave.

The power grid has M1 and M2 rails on every row and M5 straps (0.12 um wide,
5.4 um pitch) over the whole lane, the SRAMs included. The straps drop onto
the SRAMs' M4 supply pins, and they are the lane's supply pins, which the top
reaches from above. Signals route on M2 to M5.

Well taps stand 25 um apart in a checkerboard, so a row has one every 50 um
and no cell is more than 25 um from a tap in its own row, inside the kit's
30 um. Endcaps close every row segment, including the short rows beside the
SRAMs.

Lane checks
-----------

CI runs ``make lane-ci``, which builds the lane through global placement in
a variant of its own and then runs three checks on that database. It takes
about five minutes with 8 threads.

- ``scripts/lane_place_checks.tcl`` reads the constraints as the flow does
  and fails on any warning while they are read, such as a name that matches
  nothing, and on any finding of ``check_timing`` (unconstrained endpoints,
  ports without a delay, registers without a clock, loops). It also fails on
  an SRAM that is not fixed, lies outside the rows, is off the manufacturing
  grid, is turned by 90 degrees or overlaps a row, a cell or the other SRAM,
  on a supply pin that is not on its net, on a grid that is not one piece,
  and on an SRAM whose supply pins take no via from the M5 straps.
- ``scripts/lane_floorplan_rules.tcl`` holds the placed database to this
  floorplan. The utilization must lie between 55% and 61% at global
  placement, since the outline is sized for 58% and placement adds and
  removes a few buffers, and a larger change means the outline no longer
  fits the RTL. The SRAMs must face their sides and sit flush with the north
  edge with their pins on the M4 tracks. No row may lie in a halo, and once
  cells are legalized no cell either. Each SRAM needs its hold buffer strip,
  the pins their sides and layers, and the flow its top routing layer, which
  is the one in the lane's sign-off limits. Every register must be a scan flop
  whose SE comes from ``scan_en``.
- The early sign-off run (``signoff run --early``) must reach SIGNOFF
  PARTIAL in both modes.

``scripts/lane_utilization.tcl`` measures the utilization for the rules and
also prints the SLVT share of the cells.
