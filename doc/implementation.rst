Metope-BRC implementation notes
===============================

Lane port budgets
-----------------

Every lane port budget counts from the mean clock arrival at the lane's own
registers, as the constraints give it with ``at_mean_arrival``. The top builds
its tree so that each lane's clock pins see the same arrival as its own
registers, so a budget at the lane boundary adds up with the top's side of
the same path. Minimum delays are 0 on every port, and hold across the
boundary is judged by the flat timing of the whole design. Every input,
the clock pins included, is driven by BUFx2_ASAP7_75t_L, as the
specification asks, and every output drives 5 fF, as at the top.

The top drives the clock pins from BUFx12f tap buffers, which bring the
lane's clk_s registers 38 ps earlier and its clk_q registers 9 ps earlier at
SS than BUFx2 does (lane_route_5), so the chip has 29 ps more lag of clk_q
behind clk_s than the lane's own timing sees, and 10 ps more at FF. Flat
timing showed 8 ps of hold miss on clk_s to clk_q scan paths that the lane
alone passed with 7.5 ps (checks_4). The flow therefore repairs hold from
clk_s into clk_h and clk_q with 15 ps more uncertainty (23 ps), and
``make lane-clocks`` reports the trees with BUFx12f on the clock pins.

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
``scan_in``                         clk_s  in     440        422 ps
``scan_out``                        clk_h  out    440        1284 ps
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
   ``rst_h_n`` and ``rst_q_n`` leave the top's reset generator in the
   column, which is up to about 130 um from a lane's east edge.
   Clock-to-output and the wire take about 150 ps, so each reset gets 300 ps
   on its own clock. ``rst_s_n`` has a register for each lane, which the
   top places beside the lane's pin, so it arrives well inside its 300 ps.
   A single register drove 126 um of wire to lanes 0 and 1 and missed setup
   at SS (rebuild_15). The lane spends the rest on its reset buffer tree and
   the synchronous reset gates, most tightly on clk_s.

Scan ports
   In functional mode ``scan_in`` and ``scan_out`` carry no data, and 440 ps
   on each side keeps them timed. Every chain starts on clk_s flops and ends
   on clk_h flops (see Lane scan chains), so ``scan_in`` counts from clk_s
   and ``scan_out`` from clk_h. In shift mode every clock is 10 ns, and every
   port takes 4 ns outside, since the tester's own timing sets the shift
   rate. ``scan_en`` changes only between shift and capture, at the
   tester's rate, and the sign-off modes hold it at 0 (func) and 1 (shift).
   The flow leaves it free so that repair buffers its tree, and gives its
   paths ten clk_s cycles. Timed in one cycle against the clock gates' early
   clocks, it made repair after global route take buffers out of the tree,
   which left 450 ps slews on its loads.

Shift mode
   The top's bypass muxes send clk_s to all three lane clock pins in shift
   mode. The shift constraints keep a clock of its own name on each pin, with
   clk_s's period and edges, so that each port budget still counts from the
   registers that the port meets. The clk_h and clk_q trees reach their
   registers up to about 130 ps before the clk_s tree at the slow corner,
   because they are built short for the divider delay, which the top does
   not add in shift mode. No shift path runs from their registers into
   clk_s, because the chains never go back to clk_s, so hold from clk_q and
   clk_h registers into clk_s is not checked in shift mode. Those paths end
   at D inputs and clock gate enables, which no register samples while
   ``scan_en`` is high. ``ctl_frame``, a clk_q port in functional mode that
   only clk_s registers read, counts from clk_s in shift mode.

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

Placement adds 91.8 um2 of port and repair buffers and removes or resizes
105.4 um2 of synthesized cells, so the placed lane measures 57.82%, well
inside the 3-point tolerance derived under "Top floorplan". From the tree
on the lane grows as follows (rebuild_3's lane, run record utilization_1):

==========================================  ============  ==========
step                                        area (um2)    utilization
==========================================  ============  ==========
placed                                      3,506.1       57.82%
clock tree buffers                          +103.7
hold buffers, tree stage                    +126.8
other cells, tree stage                     +12.9         61.83%
repair and hold buffers after global route  +26.6
other cells after global route              +0.9          62.29%
routed                                      3,776.9       62.29%
==========================================  ============  ==========

The routed lane must stay at or below 63.04%, the densest clean route of
the lane on record. The limit was 62.6% from lane_route_3 (2,105 hold
buffers, no overflow and no violations), then 63.01% once the lanes of
rebuild_4 and rebuild_5 routed there with no violations and passed
sign-off. rebuild_17's lane, with the tap clock gate at the leaves
(16 ICGx4 in place of one ICGx2 and 16 BUFx24, and 2,377 hold buffers),
routed at 63.04% with no violations and passed sign-off, which is the
routing trial that a figure above the limit asks for. With rebuild_5's
5.19 points of growth from placement, a lane placed above 57.85% would pass
that limit and needs a routing trial first. Of the
126.8 um2 of hold buffers, 32.5 um2 sit on the clk_s to clk_q crossing into
the capture word and have at least 67 ps of hold slack at FF on the routed
lane (run record hold_census_1).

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

The via stacks from the rails to the straps leave 90 by 34 nm pads on M3.
The design rule manual keeps an M3 edge of 36 nm or less 25 nm from a longer
one (M1-M3 section, S.2), but the technology LEF gives the router that
spacing only at line ends under 25 nm, and detailed routing runs M3 wires
21 nm beside these pads (515 places in a lane, run record layout_rules_1).
``flow/scripts/pdn_m3_pads.tcl`` runs after pdngen at both levels and lays
an M3 rectangle of the supply net 38 nm long over each such pad, so that
its sides count as long edges (S.1, 18 nm).

Well taps stand 25 um apart in a checkerboard, so a row has one every 50 um
and no cell is more than 25 um from a tap in its own row, inside the kit's
30 um. Endcaps close every row segment, including the short rows beside the
SRAMs.

Every signal port except the clocks has exactly one cell behind it, the
buffer that the flow puts at each port (``test_mode`` an inverter, the scan
ports a buffer of the chain stitching). The placer left some of them far
from their pins, up to 35 um along the east edge, and the wire between
cell and pin then lies in series with the top's net, which no Liberty
table can carry (run record views_2). ``flow/scripts/lane_port_cells.tcl``
moves each of them to its pin after detailed placement, and the scan ports'
buffers after stitching, legalizes, and makes them FIRM and dont_touch, so
that later legalization and repair leave them where they are. The script
fails when a port has more or fewer than one cell or a cell ends up more
than 3 um from its pin.

Lane clock trees
----------------

clk_s, clk_h and clk_q enter on the lane's east edge. clk_h and clk_q leave
the top's divider flip-flops and clock muxes, so they reach the lane pins
later than clk_s by the divider delay. The lane's constraints take 90 ps at
SS and 50 ps at FF, the delay of the top's SLVT divider cells. The top
brings clk_q with less, 60 to 70 ps at SS, inside the lane's clock-pin
window below (see the top's clock tree).
At every register of a path between clk_s and a divided clock, the two
arrivals, counted from the top's clk_s pin, may differ by 100 ps at most.
The lane builds its clk_h and clk_q trees shorter than its clk_s tree, to
take up the divider delay, and clk_s is never delayed to match them. The
constraints give clk_h and clk_q the divider delay as source latency, at the
corner being timed. How far the top's lags may differ from those figures is
the lane's clock-pin window below.

The tree builder pads ungated registers to the depth of the clock gates'
own trees. On clk_q, where nine gates drive 494 of 539 registers, that made
the tree longer than clk_s's. The divided clocks therefore get shallow trees
of our own (``flow/scripts/lane_clock_tree.tcl``), all of BUFx24:

- a root buffer at the pin, so that the port drives one input;
- for ungated registers, middle buffers over leaves of at most 20 clock
  pins, found by halving the registers' spread until the groups are small;
  on clk_q two buffers more, which brings them level with the gated ones;
- for each clock gate, one buffer beside it, so that the weak ICGx2 drives
  no long wire, and leaves under it, with middle buffers where the gate's
  registers spread over much of the lane (the 218-bit shadow register);
- for leaves on the far side of the SRAMs from their gate, a second buffer
  beside the gate and no middle buffer, so that the long wire around the
  SRAMs stands in for that stage and does not load the near leaves' net;
- for each SRAM clock pin, a buffer of its own off the root, so that the
  SRAM hangs on the register tree and not on a macro tree;
- on clk_q, a chain of BUFx4f in front of every branch (a clock gate, the
  ungated registers' middle buffer, an SRAM's buffer) whose earliest sink
  comes more than 45 ps before the clock's latest sink, aimed at 22 ps
  before it, at SS on placement estimates.

The tree builder takes clk_s alone, which it balances over 1,479 ungated
registers and six clock gates. It must not see the divided clocks, whose
trees it would buffer again, so they are deleted before it runs and return
when the constraints are read after the tree. The builder times its wires as
straight lines. The capture group's gate lies west of both SRAMs, and its
wire must pass south of them, so the two delay buffers that the builder put
above it came out 47 ps late after routing. A gate west of the SRAMs
therefore hangs above every delay buffer on its way
(``flow/scripts/lane_clock_balance.tcl``). Its wire then runs past the tap
gate, which lies below the SRAMs, and the tap gate's clock pin saw 184 ps of
slew on it, so a gate below the SRAMs gets a buffer of its own beside the
driver of that wire. That buffer takes its clock from the net above the
driver, one stage earlier: fed from the driver's own net, the tap registers,
which take ``rst_s_n`` from the port, came 54 ps after clk_s's mean at SS
(rebuild_1), over sign-off's port skew bar. The same script moves any register that the builder's
clustering left more than 40 um from its leaf buffer to the nearest leaf of
its branch. One of them (``branch0_d3[9]``) was 50 um away, and its clock
slew reached 64 ps at TT, against 60 ps. Clock wires are estimated with
M5's resistance, 19 ohm/um, in place of the platform's 51. The router still
puts part of the long ones on M2 and M3, at about twice that resistance.

A clock gate samples its enable at its own clock pin, and the tree builder
puts that pin above every level of the gate's branch. The tap gate's
enable comes from the top's ``ctl_frame`` register on clk_q, and with three
buffer levels below a single gate its clock pin comes some 130 ps before
its registers, past the divider alignment limit at SS. After the tree, a
gate whose enable the timer reaches from another clock is therefore moved
to the leaves of its branch (``flow/scripts/lane_gate_leaves.tcl``). Each
leaf buffer becomes a regular-Vt ICGx4 with the gate's enable and test
enable, and the gate itself goes, its clock net driving the branch's root
buffer. The tap gate is the only such gate, and it becomes 16 leaf gates
of 5 to 15 registers. Timed in the lane alone with its SPEF, their clock
pins come 227 to 230 ps after the lane's clk_s pin at SS and 150 to 153 ps
at FF, where a single gate's came at 139 and 91 ps (rebuild_17).

The SRAMs reach the lane's north edge and block M4, and M5 runs north to
south, so a clock wire from the east pins to a load west of the SRAMs runs
through the strip south of them, some 170 um. The capture word's gate and
the capture SRAM's clock buffer sit there. Driven straight from clk_q's
root, they saw 406 ps of slew at SS and that branch came 50 ps after the
rest of clk_q. A relay buffer in the strip at the SRAMs' east edge, halfway
along the route, now drives them, and the branch comes 36 ps earlier
(variant relA). A relay in the middle of the lane, east of the SRAMs, left
the whole 160 um detour on one wire and gained nothing.

The branches of our clk_q tree have the depths they need and no more, so
without the delay chains they ended 109 ps apart in the relay lane: the
coefficient SRAM's clock at 108 ps, the configuration stages' gates at
134 to 141 ps and the capture word, behind the relay, at 217 ps. The whole
design's skew check counts the SRAM clock pins as sinks, and it read
129.3 ps on clk_q in rebuild_3. The chains bring the lane's clk_q sinks
within 35 to 43 ps (lane_route_8). The later SRAM clock costs hold at the
SRAM inputs, which repair covers with buffers in the strip kept for them,
and gives setup on the read data, which has most of a clk_q cycle.

After the tree the constraints are read again, so that the port budgets
count from the registers' mean arrival, the scan chains are stitched and
timing is repaired with a hold margin of 10 ps, because hold inside the lane
reads a few ps worse in the flat timing of the whole design. Each SRAM clock
buffer hangs on a long root wire, whose routed delay came out up to 20 ps
later than the global route's estimate, so the flow repairs hold at the SRAM
inputs with 20 ps more uncertainty. Hold across the crossings is repaired
with 30 ps more from clk_s into the divided clocks and 15 ps more back.
The lane is timed with the divided clocks exactly the divider delay behind
clk_s, but the top's clocks reach the pins with about 15 ps between early
and late arrival at FF, and that spread must fit in the lane's clock pin
window below: with 15 ps more on one side only, clk_q's window at FF was
21.6 to 52.2 ps of lag, and with both margins 11.1 to 70.4 ps
(lane_route_8).

The routed lane of rebuild_4 (the same as lane_route_8's ``qbal2``) gives
these tree latencies from the lane's pins, at the registers and SRAM clock
pins, with the final SPEF and the top's BUFx12f drive on the clock pins
(``make lane-clocks``):

=======  ========================  ========  ========================  ========
clock    SS mean (range), ps       SS skew   FF mean (range), ps       FF skew
=======  ========================  ========  ========================  ========
clk_s    245 (207 to 266)          59        168 (132 to 191)          58
clk_h    89 (87 to 93)             6         58 (55 to 61)             7
clk_q    193 (173 to 215)          43        126 (112 to 156)          45
=======  ========================  ========  ========================  ========

The lane's clk_s insertion is therefore about 245 ps at SS, of the chip's
595 ps. The divided clocks take the divider delay on top of their own. On
every path between clk_s and a divided clock the two arrivals lie within
83 ps at SS and 48 ps at FF, with the lanes' 90 and 50 ps of divider delay.
clk_q's earliest registers are the shadow register's near leaves (173 ps)
and its latest the shadow's far leaves and the capture word (215 ps). The
coefficient and capture SRAMs' clock pins come at 194 and 191 ps, among
the registers. In the relay lane of rebuild_3, before the branch balance,
clk_q spread from 108 ps (the coefficient SRAM) to 217 ps.

Long clock wires through the strip south of the SRAMs route 30 to 40 ps
slower than the estimate at the tree, and differently from one run to the
next, depending on how much of them lands on M2 and M3. The mean of clk_s's
ungated registers moved by up to 21 ps between runs of the same tree for
that reason alone. Sign-off read a port skew of 32.6 ps in rebuild_3, so
the port registers of clk_s keep about 12 ps of the 44 ps that it allows.

The lane is signed off with clk_h and clk_q at its pins lagging clk_s by
the divider delay of its constraints: 90 ps at SS, 65 ps at TT and 50 ps at
FF in functional mode, and none in shift mode, where each pin carries clk_s.
How far the top may move those lags is the lane's clock pin window, which
``make lane-clock-window`` (``scripts/lane_clock_window.tcl``) derives from
the routed lane in one session for each mode at SS and FF:

- The session reads the final database and SPEF with the corner's Liberty
  and the SRAM views, and the mode's constraints, and drives the clock pins
  from BUFx12f as the top does.
- The nominal lag is measured after the drive, at the nearest load of each
  clock pin. The clk_s pin carries the larger load, so the nominal lags are
  the divider delay less about 9 ps at SS and 7 ps at FF.
- It takes the worst setup and hold slack of the register paths between
  every ordered pair of the three clocks. Paths from ports are left to the
  top, which times them against the lane's views.
- A larger lag of clk_h or clk_q costs setup on the paths it launches into
  clk_s and hold on the paths from clk_s into it, and a smaller lag costs
  the reverse. Each bound is the nominal lag plus the nearest limit that one
  of these four slacks sets, and the lag of clk_h behind clk_q is bounded
  in the same way by the paths between the two.
- Each bound comes 5 ps inward, because hold inside a block reads 4 to 6 ps
  worse in the flat timing of the whole design than in the block alone.

The window of the lane of rebuild_13, in ps:

=====  ======  ===========  =======  ===================  ==========================
mode   corner  lag          nominal  window               bounds set by
=====  ======  ===========  =======  ===================  ==========================
func   SS      clk_h        +81.3    -528.9 to +164.0     setup and hold clk_s->clk_h
func   SS      clk_q        +81.2    -19.7 to +216.7      hold clk_q->clk_s, clk_s->clk_q
func   SS      clk_h-clk_q  +0.0     -1429.6 to +127.5    setup and hold clk_q->clk_h
func   FF      clk_h        +43.0    -662.0 to +84.5      setup and hold clk_s->clk_h
func   FF      clk_q        +43.0    +8.6 to +84.3        hold clk_q->clk_s, clk_s->clk_q
func   FF      clk_h-clk_q  -0.0     -1555.1 to +70.1     setup and hold clk_q->clk_h
shift  SS      clk_h        -8.7     -9393.3 to +164.0    setup and hold clk_s->clk_h
shift  SS      clk_q        -8.8     -9146.9 to +216.7    setup and hold clk_s->clk_q
shift  SS      clk_h-clk_q  +0.0     -9405.2 to +127.5    setup and hold clk_q->clk_h
shift  FF      clk_h        -7.0     -9526.5 to +84.5     setup and hold clk_s->clk_h
shift  FF      clk_q        -7.0     -9397.2 to +84.3     setup and hold clk_s->clk_q
shift  FF      clk_h-clk_q  -0.0     -9530.6 to +70.1     setup and hold clk_q->clk_h
=====  ======  ===========  =======  ===================  ==========================

No register path runs from clk_h into clk_s or clk_q. In shift the hold from
clk_q into clk_s is cut (see Lane scan chains), so the low bounds there come
from setup at the 10 ns shift period, and only the high bounds matter. The
narrowest window is clk_q's in functional mode at FF, 75.7 ps wide, between
the hold from clk_q into clk_s (+39.5 ps, at ``u_coef.mu_second[9]``) and
the hold from clk_s into clk_q (+46.2 ps, at ``u_capture.capture_word[33]``).
The flow repairs both with extra margin for that reason (see above), and the
chain links into clk_q carry their own buffers (see Lane scan chains). The
top's own derates widen every lag into a range, which at FF is 28 ps wide on
the routed top of rebuild_13 once the shared clock path is taken back. The
window moves every register of a clock by the same amount, and the slew
that the top brings to a pin is not in it. Paths through the SRAMs rest on
their typical-only views, so the bounds that they set are estimates.

The top checks its routed lane pins against this window with
``scripts/check_lane_clock_pins.tcl`` (see the checks document, section
"Lane clock pins").

Lane scan chains
----------------

Four chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched
after the tree (``flow/scripts/lane_scan_stitch.tcl``), because flops on one
leaf are clocked within a few ps of each other and a link between them needs
no hold buffer. On the first routed lane, chains stitched before the tree by
position alone needed 2,934 hold buffers, and chains that follow the leaves
1,450.

- Each chain takes an equal share of each clock domain, by height, so that
  it covers one band of the lane, and the chains are 703, 703, 702 and 702
  flops long.
- In a band, the chain visits the leaves west along the northern half and
  back east along the southern half, and the flops of a leaf each next to
  the nearest one not yet taken. Chains start and end near the scan pins on
  the east edge.
- Each chain runs through its clk_s flops, then clk_q, then clk_h. In shift
  mode the three pins carry clk_s, and the divided trees reach their
  registers earlier than the clk_s tree, clk_h's earliest, so every link
  between clocks goes from a flop clocked later to one clocked earlier and
  gains hold. The floorplan rules fail a chain that goes back to an earlier
  clock in this order. Hold from clk_q and clk_h registers is cut in shift
  only into the D inputs of the clk_s flops and the enables of the clk_s
  clock gates, which shift never samples, so every scan input stays timed.
- The one link of each chain from a clk_s flop into a clk_q flop gets
  three RVT BUFx2 in front of the clk_q flop's SI, after the tree's hold
  repair (``flow/scripts/lane_link_delay.tcl``). These links are short, and
  without the buffers their routed hold at FF was 27 to 49 ps, below the
  56 ps of the first D input, so they set the upper end of the clk_q window
  (65.4 to 70.2 ps in rebuild_11 and rebuild_12, 84.3 ps in rebuild_13).
  Put in before the repair, the buffers only replace hold buffers that the
  repair would have added.
- A buffer at each ``scan_in`` pin drives the chain, and one at each
  ``scan_out`` pin takes the place of the tie cell that synthesis left.
- SDFH has only QN, so each flop inverts. A chain of N flops shows at
  ``scan_out`` the bit shifted in N cycles earlier, inverted when N is odd.

Lane routing and views
----------------------

Signals route on M2 to M5 and clocks mostly on M4 and M5. The strip under
both SRAMs carries the coefficient bus west and the datapath east on M2 and
M4 alone, and the via stacks from M2 to the M5 straps take M4 tracks in it. With
the stock reserve of 25% the global router overflowed M4 there by 18, at 24%
use over the whole lane, so M4 keeps a reserve of 20%. Repair after global
route keeps 15% slew in hand, because the first routed lane had five long
single-load nets up to 9% over their 320 ps limit. The kit has no antenna
rules. Fill and decap cells fill the rows after detailed routing, and the
GDS is merged with the kit's cells.

The top reads the lane through Liberty views that ``make lane-views``
measures on the final database and its SPEF with
``flow/scripts/block_views.tcl``, each corner in a session of its own,
because with several corners loaded the fast view takes the slow corner's
delays. write_timing_model gave scalar checks from an ideal edge, without
the lane's derates, and left the clock gate enables' checks out of some
arcs, so its views read the lane's inputs up to 96 ps better than flat
timing did (run record views_1). The script now times one lane clock at a
time, with every input and output delayed 0 on it and the other clocks
cut off by false paths, and reads each pin's slack:

- setup and hold of every input over the clock pin's transition (5 to
  100 ps) and the data pin's (ten steps from 5 to 320 ps, closer from 60
  to 250 ps, where the top delivers the reset and control inputs), with
  the lane's own 5% derates
  and the SRAMs' 10%, so that the check arcs carry the lane's OCV;
- clock to output over the clock pin's transition and the load (ten
  steps from 1.44 to 92.16 fF), without derates, since the top's 5% cell derate reaches these
  arcs. An arc holds the latest arrival, because OpenSTA times early paths
  on the same arc. The earliest arrival comes up to 5% sooner (smaller
  pin capacitance on early paths, and some shorter paths), so the top
  derates the lanes' delay arcs by 10% early, and the script fails if any
  arc would need more.

The constraints are read without the port driver, the port delays and the
uncertainty, which are the top's, and with ``scan_en`` free, so that one
view serves both of the top's modes. The divider delay is left out,
because it belongs to the top. Every signal input takes the kit's 320 ps
slew limit, also the library default, which OpenSTA applies to outputs.
Without it the top's repair and sign-off let the configuration bits and
``ctl_frame`` reach the lanes with up to 1.3 ns of slew (120 lane pins over
320 ps in top_eco_3). The clock pins keep write_timing_model's insertion
delays, which the top's clock tree reads. ``make handoff`` compares every
arc with flat timing (see checks notes, "View comparison").

The files lie in ``build/brc_lane/results/asap7/brc_lane/base``:

========================  ========================================
file                      content
========================  ========================================
``brc_lane.lef``          abstract, as generate_abstract writes it
``brc_lane_slow.lib``     Liberty at SS
``brc_lane_typical.lib``  Liberty at TT
``brc_lane_fast.lib``     Liberty at FF
``6_final.gds``           layout
========================  ========================================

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

On the routed lane the same rules apply, with the utilization allowed up to
65%, because the tree and some 1,500 hold buffers add about four points.
Once the chains are stitched, the rules also trace each chain from
``scan_in[i]`` through buffers and scan flops to ``scan_out[i]``. Every scan
flop must lie on exactly one chain, the chains may differ by one flop, and no
chain may go back from a divided clock to clk_s. Three more checks read the
routed lane:

- ``make lane-clocks`` (``scripts/lane_clock_report.tcl``) times one corner
  with the final SPEF and prints each clock's insertion and skew, by clock
  gate, and the SRAM clock pins. It fails on a skew over 100 ps, and on any
  path between clk_s and a divided clock whose two clock arrivals, the
  divider delay included, lie more than 100 ps apart.
- ``make lane-scan`` (``scripts/lane_scan_sim.sh``) shifts a flush and then
  4,096 random bits through all four chains of the final netlist in Icarus,
  with cell models that Yosys writes from the kit's Liberty and latch models
  of the clock gates. It finds each chain's length and inversion from where
  the pattern comes out, and fails unless every chain shows the whole
  pattern, the lengths add up to the netlist's scan flops and differ by one
  at most.
- ``make lane-timing`` prints setup and hold by clock at one corner.

Top floorplan
-------------

The top is the lane stack on the west and a logic column on the east. The
lanes are hardened blocks in R0, lane 0 at the south, and the column holds
every standard cell of the top. A strip of the channels' width runs along
the west edge for the band inputs' port buffers.

==============================  =====================  =========================
item                            size (um)              from
==============================  =====================  =========================
die                             149.418 x 259.740      the items below
west strip                      1.08 wide (20 sites)   the planned channel width
lane                            139.428 x 62.91        the lane's abstract
lane pitch                      64.80                  233 + 4 rows, rounded up
channels between lanes          1.89 (7 rows)          pitch less lane height
logic column                    8.91 x 259.20          utilization below
rows                            0.27 to 259.47         one row clear of each edge
==============================  =====================  =========================

Each lane starts at a multiple of 2.16 um, which is 8 rows and 45 M4 tracks,
so that every lane starts on a row and its M4 pins lie on the top's tracks.
The lane's 233 rows and the planned four-row channel give 237 rows, which
round up to 240 (64.80 um), so the channels are 1.89 um high. The rows keep
one row clear of the north and south edges, because pdngen trims a rail that
lies on the die edge and leaves it unconnected. Lane 0 therefore starts at
2.16 um, the first step above the lowest row.

The column is sized so that the top's cells fill 52% of the rows that can
take them in the routed top, after its ECO rounds. The first top was sized
at placement, from the first synthesis:

==========================================  ===========  ============
item                                        cells        area (um2)
==========================================  ===========  ============
synthesized standard cells                  7,281        926.9
scan flops, SDFHx1 in place of DFFHQNx1     (708)        +51.6
taps and endcaps in the column              1,892        +55.2
port buffers in the column                  398          +29.0
repair buffers at placement                 470          +43.9
logic removed or resized at placement       -178         -12.1
cells in the column after placement         9,863        1,094.4
==========================================  ===========  ============

That gave 8.10 um (150 sites) and 52.1% at placement (top_place_3), but the
tree, hold and repair buffers after it and the ECO rounds took the
routed top to 56.7%, or 1,190 um2 (checks_4). The lane views' slew limit
adds repair on the nets into the lanes, some 17 um2 at global route. At
52%, 1,207 um2 need 2,321 um2 of rows, or 8.95 um over the column's
259.20 um (960 rows). We take 8.91 um (165 sites). The first top at that
width (variant ``p2``) measured 47.8% placed and 51.2% after global route.
The plan's 13 um came from 11,000 cells, against 7,281 at the first
synthesis.

The strip, the channels and the slivers below lane 0 and above lane 3 are
keep-outs. Soft placement blockages keep the global placer out of them, and
after global placement the same areas become one exclusive region, so that
the detailed placer and all later legalization keep other cells out. A hard
blockage cannot serve, because the placement check counts every cell under
one as out of its row, fixed taps and port buffers included. The keep-outs
hold only taps, the 53 port buffers of ``band*`` and ``rst_n``, which our
script fixes in the strip beside their pins, the clk_s trunk, and the repair
buffers of the band inputs and of ``rst_n`` along the middle channel. Those
join the keep-out group when repair adds them
(``flow/scripts/top_keep_out_join.tcl``), because legalization would move
them more than 100 um into the column. The timing-driven placer's repair can
also replace a port buffer by a strong repeater out in the column (rst_n got
a BUFx12f, wider than any strip row, in the rebuild of 96caf5f). The script
then leaves the repeater where it is and puts a new BUFx2 in front of it in
the strip.

Rows are cut at the lanes with a minimum length of 0.5 um, so that the
strip keeps its 1.08 um rows, and every row segment gets a tap at each end.
No cell in the column is more than 4.05 um from a tap in its own row.

Pins are placed by script:

=====  =====================================  =====  ==========================================
edge   ports                                  layer  arrangement
=====  =====================================  =====  ==========================================
west   ``band0`` to ``band3`` (13 each)       M4     level with each lane's ``smp_*`` pins
west   ``clk_s``, ``rst_n``                   M4     middle channel, 0.48 um apart
east   ``trig_*``, ``acq_*`` (290)            M4     even pitch of 0.896 um, see below
north  APB (87)                               M5     over the column
south  ``test_mode``, ``scan_en``, scan (42)  M5     over the column
=====  =====================================  =====  ==========================================

Bit i of the summed clk_h word reaches three pins: ``trig_data[i]`` and
``acq_data[i]`` through the trigger register, and ``acq_data[96 + i]``
directly. These three pins stand together, samples 0 to 7 from the south,
with the two phase pins between samples 3 and 4. The summation of a sample
then sits beside its own pins, and no output bit crosses the die (see the
run record top_place_2).

The placer puts the APB slave, the bridge, the registers and the frame
control at the north end beside the APB pins. The summation, trigger and
acquisition registers spread along the east half of the column, each sample
beside its pins. The clock generator is fixed (see the clock plan).

Left to itself, global placement packed that north logic into the top
30 um of the column at 74% to 90% of the row area, against 35% to 60%
elsewhere, and global route could not pass the APB buses there once the
trees and hold buffers were added (run record top_grt_1). A partial
blockage holds the top 45 um of the column to 55% during global placement,
and the port buffer script removes it afterwards, so it neither counts as a
keep-out nor binds the detailed placer. The north end then lies at 41% to
43%, and no 10 um of the column holds more than 67%.

Utilization follows the specification at both levels
(``scripts/utilization.tcl``). At the top, rows under the lanes are cut, and
the keep-outs are left out with the cells on them once they form the
exclusive region, so the figure is comparable from detailed placement on.

The placed tolerance is the placement step's own change, which a floorplan
can only estimate from an earlier run. In the current build the top's
placement added 81.1 um2 of port and repair buffers and removed or resized
11.7 um2, a net 69.4 um2 or 3.0 points of its 2,309.5 um2 of rows. The
lane's changed by a net -13.6 um2 (-0.2 points). The tolerance takes the
larger, 3 points, at both levels.

From placement to the final ECO round the top grows as follows
(top_eco_5, run record utilization_1):

==========================================  ============  ==========
step                                        area (um2)    utilization
==========================================  ============  ==========
placed                                      1,103.5       47.78%
clock tree and hold buffers, tree stage     +43.8
repair buffers after global route           +26.6
other cells                                 +0.8          50.86%
hold buffers, ECO rounds                    +114.9
repair buffers and repeaters, ECO rounds    +22.3
tree, ECO rounds                            +0.4          56.82%
==========================================  ============  ==========

The routed top must stay at or below 56.82%, which is top_eco_5 itself,
the densest top that has been routed clean (four incremental ECO routes
with no violations, sign-off DRC passed). The top's only failed global
route (top_grt_1) came at 54.4% mean from 74% to 90% local density at the
north end, which the partial blockage above now prevents, so the limit is
a proven figure and not a failure point.

The column of 8.91 um was sized for 52% after the ECO rounds, and the
placed top measures 47.78%, outside the tolerance. A column of 152 sites
(8.21 um) would hold about 52% placed. With this build's growth the top
would then reach about 61.7% after its ECO rounds, and about 56.3% without
the 113.7 um2 of ECO hold buffers that clock skew causes (run record
hold_census_1), so the column width rests on the skew fix.

Top clock plan
--------------

==========  =========  =================================  ==================================
clock       period     defined on                         reaches
==========  =========  =================================  ==================================
clk_s       888.89 ps  port ``clk_s``                     lanes, reset and clock generators
clk_h       1777.78    ``u_clock_gen.u_mux_h.u_mux/Y``    lanes, summation, trigger output
clk_q       3555.56    ``u_clock_gen.u_mux_q.u_mux/Y``    lanes, control, acquisition output
pclk        10 ns      port ``pclk``                      APB slave and its bridge half
==========  =========  =================================  ==================================

clk_h and clk_q are generated clocks, divide by 2 and 4 from the ``clk_s``
port, on the AO22 outputs of the clock muxes. A generated clock on a divider
flop's output stops the tree builder, and each mux output carries one
clock, so the tree builder's CTS-0114 does not arise. The mux's other input
is ``test_mode``, not a register, so OpenSTA traces the divided clocks'
latency only through the divider flops.

The clk_s trunk enters on the west pin at the middle channel and runs along
it to the column. The clock generator is fixed at the west side of the
column, level with the midpoint of the four lanes' ``clk_s`` pins (y = 138.8
um). From there the branches to lanes 0 and 3 are 97 um long and those to
lanes 1 and 2 are 32 um, so the tree can balance the lanes in pairs. The
lanes' clock pins sit on their east edges, 39.5 um to 44.6 um above each
lane's origin.

The tree must meet these targets at SS and FF, from the die pin to the
registers, the lanes' registers included:

==========================================  =================
figure                                      limit
==========================================  =================
skew within clk_s, clk_h or clk_q           100 ps
insertion delay, clk_s                      595 ps
insertion delay, clk_h and clk_q            714 ps
clk_s to clk_h or clk_q at a crossing       100 ps
==========================================  =================

The tree step must read the constraints again after the tree is built (set
``::clock_tree_built``), so that the port budgets take the mean clock
arrival as their reference pin.

Scan chains 16 to 19 are the top's own, one for each functional clock: 16 on
clk_s (16 flops), 17 on clk_h (195), 18 on clk_q (413) and 19 on pclk (87).
In shift mode the first three all shift on clk_s through the bypass muxes,
but each chain stays within one clock tree. Chains are stitched by
placement after global placement and never end on a synchronizer's first
stage or a divider flop. Nor do they start on a divider flop, which takes
clk_s about 350 ps before the registers that the scan input's budget counts
from, and left the path from ``scan_in[16]`` 3 ps at SS.

The only asynchronous crossings are the APB bridge's. Every crossing
between pclk and clk_q, and the ready level from clk_s into pclk, is bounded
to one clk_q period (3555.56 ps) with clock latency left out, and has no
hold check. ``presetn`` enters a clk_q synchronizer straight from its pin
and gets one pclk period, because its 4 ns input budget is spent outside.

APB wait states
~~~~~~~~~~~~~~~

We count the worst transfer at the rated clocks (pclk 10 ns, clk_q
3.556 ns) with one synchronizer resolving one clock late. A transfer set up
in the pclk cycle before edge P1 is accepted at P1. Its request rises at
P2, or at P3 when the previous transfer's acknowledge is still seen high.
The stages are:

=====================================================  ===========  ============
stage                                                  clk_q        pclk
=====================================================  ===========  ============
request rises, latest                                               P3
request synchronizer, two stages and one late          3
``access_valid``, ``cfg_sel``, lane read, read data,   5
acknowledge
fetch collision in the lane                            1
acknowledge rises, latest P3 + 32.0 ns                 9
acknowledge synchronizer, two stages                                P8
``pready`` rises                                                    P9
=====================================================  ===========  ============

``pready`` is low in the cycles that start at P1 to P8, which gives 8 wait
states. A transfer refused at its setup phase has ``pready`` in the first
access cycle and none.

The ready level crosses into pclk through two stages, so the APB side sees
a change after two pclk edges, or three with a late resolution. A transfer
that is waiting when the level falls and has not raised its request ends at
the next edge with PSLVERR. One that has raised it, at the second or third
edge at the latest, is answered by the clk_q half. At worst this is a full
access whose request came through its synchronizer a cycle late and just
after ``rst_q_n`` released, and it ends with the master's sampling of
``pready`` at the ninth pclk edge after the fall.

Top clock tree
--------------

The tree builder of the flow cannot line the lanes' registers up with the
top's, since they sit a lane's own insertion delay behind its clock pins,
and it would delay clk_s to match the dividers. Our script
(``flow/scripts/top_clock_tree.tcl``) therefore builds clk_s, clk_h and
clk_q before the tree step, and the tree builder makes only pclk's, from
BUFx8.

- The clk_s trunk runs from the west pin along the middle channel through
  three BUFx12f, which are members of the keep-out group, to a BUFx16f
  beside the clock generator. That buffer clocks the two divider flops and
  the bypass muxes' test inputs, and drives the clk_s root. The dividers are
  the early branch that the clock plan calls for.
- From that root, or from the clock mux for clk_h and clk_q, every clock has
  the same four levels: a root level with the mean height of its four lane
  pins, a relay halfway to each pair of lane pins, a half buffer for each
  lane midway between its pair, and a tap level with each lane pin. Each tap drives its lane pin and a segment buffer for the
  top's registers beside it. The generator-to-pin delay is therefore the same
  for all lanes and clocks, and clk_h and clk_q trail clk_s at the lane pins
  by the divider's own delay. clk_q's lane pins have a second tree of the
  same four levels in SLVT (see below), and clk_q's regular taps drive only
  the top's segment buffers.
- The divider flops and their inverters are SDFHx4 and INVx4 in SLVT
  (``flow/scripts/top_clock_gen.tcl``). With the SDFHx1 and INVx1 that
  synthesis chose, the divider flop, its inverter and the mux took 127 ps
  at SS and 66 ps at FF, and flat timing put the lanes' clk_q registers
  62 ps after their clk_s registers on average, with the worst crossing
  116 ps apart (checks_4). The SLVT cells take 37 ps off at SS and 14 ps at
  FF, so the lanes' constraints take 90 ps (50 ps at FF) of divider delay.
- The lanes' clk_q trees are only about 27 ps shorter than their clk_s trees
  at SS (205 and 232 ps from the pin on average in rebuild_13's lane),
  because the lane's branch balance holds every clk_q branch within 45 ps
  of the latest one, beyond the SRAMs. At the capture crossing the lane's
  clk_q register already comes about 15 ps after its clk_s register, so
  every ps of clk_q's lag at the pins adds to the divider alignment there.
  With 85.5 ps of lag at lane 1 that pair stood at +100.8 ps at SS
  (rebuild_13). clk_q's mux is therefore SLVT, and its lane pins have a
  tree of their own in SLVT. Swapped alone on rebuild_13's routed top, the
  mux and the ten buffers of clk_q's tree took its lag at SS from 80 to
  86 ps down to 54 to 59 ps and the pair to +74.5 ps. With that one tree
  for the pins and the top's registers (rebuild_14), the top's clk_q
  registers, balanced at SS, came about 15 ps later at FF than their clk_h
  neighbours, because SLVT cells slow down less than regular ones from FF
  to SS. The acquisition packer's clk_h to clk_q hold then took 335 buffers
  in the fast ECO round, whose route kept 46 violations. The top's clk_q
  registers stay on regular cells for that reason. clk_h keeps regular
  cells throughout, because the lanes' clk_h registers come before their
  clk_s registers (the clk_s to clk_h rows are near -34 ps at SS) and a
  shorter lag would move them further apart.
- Each divided clock has room for a delay chain in front of its root, which
  the script lengthens until the gap at SS is within half a stage of its
  target. clk_h is held to the lanes' 90 ps (``TOP_DIVIDER_DELAY_H``).
  clk_q has a floor of 60 ps (``TOP_DIVIDER_DELAY_Q``). Its lag at FF is
  about 0.56 of that at SS, so the floor keeps it some 25 ps above the
  lower end of the lanes' clk_q window at FF. In rebuild_16 clk_h got one
  stage, to 92.5 ps at the tree's placement estimate, and clk_q's chain
  stayed empty at 66.7 ps. Routed, clk_q's mean lag at the lane pins is
  58.8 to 66.6 ps at SS and 37.9 to 44.4 ps at FF (``top-clock-pins``), the
  larger figures at lanes 0 and 1.
- In shift mode the muxes pass clk_s from their test inputs, which skips
  the divider's clock-to-output and inverter (94 ps at SS, 48 ps at FF). A
  chain of four BUFx4f in front of the test inputs makes up that delay less
  20 ps at SS, so that at FF too the divided clocks come no later in shift
  mode than in functional mode. Without it the shift ports' mean clock
  arrival came 40 ps earlier at FF, and the band inputs missed hold by up to
  63 ps there.
- Every register and clock gate joins the tap nearest to it along the
  column. A leaf buffer drives at most 12 registers, and a clock gate drives
  its own registers through a buffer and leaves.

The top's clk_s registers are aimed at the middle of the range of the
lanes' mean register arrivals on the three clocks at SS. The top's clk_h
and clk_q registers are aimed together, which keeps the top's own clk_h to
clk_q crossings free of skew, midway between the lanes' earliest clk_h
register and their latest clk_q register, which gives the two divided
domains the same skew at SS. Aimed at the middle of the means like clk_s,
the top's clk_q registers come about 40 ps before the lanes' earliest clk_q
register at FF, and a few ps of routing at the lane pins then take clk_q's
skew past 100 ps. Each lane's arrivals are its pin arrival plus the
shortest, mean or longest clock path of the lane's slow view, so the
targets follow the lane views that the flow reads. With the views of the
routed lane (rebuild_23, ``FLW-0963`` to ``FLW-0968``):

=========  ==========================  ==============================
clock      lanes' mean register (ps)   lanes' earliest or latest (ps)
=========  ==========================  ==============================
clk_s      443.0
clk_h      398.9                       393.8 (earliest)
clk_q      489.8                       519.9 (latest)
=========  ==========================  ==============================

The top's clk_s registers are aimed at (398.9 + 489.8) / 2 = 444.4 ps and
its clk_h and clk_q registers at (393.8 + 519.9) / 2 = 456.9 ps. Chains of
BUFx4f in front of each segment buffer, and where a branch still falls
short in front of the branch, reach it. The script measures each chain with
placement parasitics and lengthens it by the missing delay over the delay
of one stage, until no chain changes. The top's own crossings between
clk_h and clk_q, the paths from the trigger to the acquisition registers
among them, thus see almost no skew, those between clk_s and a divided
clock about 12 ps, and each domain keeps the lanes' own spread and a few
tens of picoseconds more.

clk_s reaches the lane pins at about 210 ps at SS, and the lane's longest
clock path of 271 ps brings its latest register to about 495 ps with the
late derate, inside the 595 ps limit. clk_q ends near 590 ps at the latest,
inside 714 ps. The lane's own clk_q registers spread over more than 100 ps
(run record top_cts_2), which no tree at the top can narrow.

The balance holds only while the clock nets route as straight as the
script's estimate. Without the relays each root drove its two half buffers,
65 um above and below it, over 130 um of wire. In rebuild_3 clk_s's root
net routed over 268 um (139 um on M7, 31 um on M2) and its halves took
115 ps at SS where clk_q's took 31 ps; in top_eco_5 it was clk_q's, over
308 um, and the global route's guides already held the detour. Either way
one clock moved by some 80 ps at every lane pin. Wire delay grows with the
square of a net's length, so the relays, which keep every net within
65 um of span and every arm within 33 um, bound what a detour can cost.
With them every clock net of the column routed within 1.4 times its span,
and the lags at the lane pins came within 10 ps of the aim (top_route_3).
The relays add about 12 ps of insertion.

Each lane has a half buffer of its own, placed 0.54 um towards its tap
from the pair's midpoint, so every net from the half level down joins two
pins. A half buffer that drives both taps of its pair leaves global route
free to join one tap to the other over the next lane. In rebuild_17 that
detour made clk_q's wire to lane 2's tap 125 um long, and lane 2's clk_q
came 18 ps after the other lanes.

After the top's detailed route, ``make top-clock-pins`` measures every lane
pin's clk_h and clk_q lag behind its clk_s at SS and FF in both modes and
stops ``make signoff`` before the ECO rounds when one lies outside the
lane's clock pin window (see Lane clock trees).

``scan_en`` and ``test_mode`` reach the whole column from their south pins.
Both sign-off modes hold them constant, so neither ``buffer_ports`` nor
repair would build their trees. The same script builds them: ``scan_en``
gets leaves of 16 pins, six middle buffers and a root at its pin, and
``test_mode`` a buffer beside each pair of its eight pins. Those four
buffers form a chain up the column, each driving its pins and the next:
all on the root's net, the far ones saw 965 ps of slew at SS (rebuild_3).
The flow times ``scan_en`` with the scan ports' 350 ps on clk_s (``TOP_SCAN_EN_FREE``),
which sign-off never sets.

``scripts/top_clock_report.tcl`` (``make top-clocks``) reads one corner
and gives insertion delay, skew and the clk_s to divided-clock alignment at
every crossing, counting the lanes' registers from their pin arrivals and
views with the views' 5% derates taken out. It names the dividers as left
out of clk_s, lists the paths into them and fails on any target above. A
lane register's place in the alignment is its lane's mean, so paths across
the lane boundary are estimates.

Top timing repair
-----------------

OpenSTA gives a generated clock the first corner's source latency at every
corner of a session. With both corners loaded, clk_h and clk_q took the
slow delay of the trunk, the dividers and the muxes at the fast corner,
which showed about 120 ps of false hold miss on every path from clk_s into
them (run record top_cts_1). The flow's sessions therefore hold the slow
corner alone, and ``flow/scripts/top_hold.tcl`` repairs hold after the tree
in a session of each other corner and mode: fast func, fast shift and slow
shift, with 5 ps of margin as in the flow.

In shift mode the divided-clock registers take clk_s through the bypass
muxes, earlier than through the dividers, and the shift ports' mean clock
arrival moves earlier with them. The band inputs then need hold buffers
between their port buffers in the west strip and the lanes' west pins. The
hold script adds every new buffer west of the column to the keep-out group,
so that it stays in the strip.

Top routing
-----------

Signals route on M2 to M7 and M8 and M9 carry only the grid. The top needs
no wire over a lane's interior, but global route takes some long column
nets over the lanes on M7 when the column is full, which is allowed.

The column's vertical layers carry the APB buses the length of its north
end, where lane 3's configuration pins also enter it on M4. Global route
therefore keeps less than the platform's 25% in reserve on those layers:

=====  ========  ==============================================
layer  reserve   reason
=====  ========  ==============================================
M3     15%       vertical, column buses
M4     15%       lane pins into the column
M5     10%       vertical, column buses
M6     5%        only horizontal layer over a lane, 6% used
M7     10%       vertical, column buses and routes over the lanes
=====  ========  ==============================================

It runs up to 50 iterations.

Repair after global route puts its buffers on the nets' routes, and the
column's long vertical nets detour through the channels and over the lanes,
so many of those buffers land in a channel, 10 to 50 um west of the
column. Within the stage, legalization may move a cell up to 150 um to
bring them back to the column, at their own height. The stock incremental
route of their nets did not end, so our own script
(``flow/metope_brc/post_global_route.tcl``) repairs slew and capacitance,
then setup and slow-corner hold, and routes the whole design again after
each. Each new route changes the detours, so the last route again shows
some misses. Repair rounds on each new route took them from 202 to 58 but
overflowed the route after the fourth (run record top_grt_3), so the flow
keeps one round and leaves the rest to the ECO rounds below. Extraction
gives those nets about 0.47 fF for each micron of their straight length,
nearly three times the platform's estimate of 0.17 fF. Hold at the fast corner and in shift mode is repaired
only after the tree, on placement parasitics, and measured again on the
routed design's SPEF. Guides read back into a session of one corner gave
some routed clock nets no wire at all, so global route is judged by its
own stage's reports.

Detailed routing, filler cells and the final report are the platform's.
The final report first gives M8 and M9 their resistance (see the power
grid). ``make top-gds`` merges the lane flow's GDS
(``build/brc_lane/results/asap7/brc_lane/base/6_final.gds``), whose SRAM
cells have no layout in the kit and stay empty (``GDS_ALLOW_EMPTY``), and
stops with a message while that GDS does not exist.

ECO on the routed top
---------------------

The last misses are repaired on the routed database by a scripted stage
(``flow/scripts/top_eco.tcl``, ``make top-eco``), which writes a new flow
variant and then runs the platform's final report and GDS on it. A round
takes one corner, because a session with several mixes the generated
clocks' latencies. ``make top-eco-rounds`` runs seven on the flow's result:

- slow (``eco1``): the clk_s port registers, slew and capacitance, setup
  and hold;
- slow again (``eco2`` to ``eco5``), for the nets that each round's
  repeaters leave over their limit once routed (two slow rounds left four
  pins in top_eco_5, and three left seven in rebuild_7, where a fourth
  left two and a fifth none);
- fast (``eco6``): hold in functional mode;
- fast in shift mode (``eco7``): hold. The flow repairs shift-mode hold only
  before routing (``top_hold.tcl``), and the routed top of rebuild_3 missed
  it by up to 34 ps on 60 band and scan inputs of the lanes. This is the
  top that is signed off.

The port budgets count from the mean clock arrival of the top's clk_s
registers. The top has only 16 of them, and two are the divider flops,
which take clk_s ahead of the tree, so that mean lies some 45 to 60 ps
before the leaves of the registers at ``rst_n`` and at the scan ports. The slow round finds every clk_s register that
captures from an input or launches to an output, and gives each one
outside the port skew bar (5% of the period, less 5 ps) a leaf buffer of
its own. It is driven from the stage of its segment's delay chain that
brings it nearest the middle of the bar's late half, once the mean has
moved with the port registers. The first rounds took the stage nearest the
mean of the other registers, which put the port registers at 397.5 ps at
SS, 15 ps before the lanes' earliest clk_s registers, and the whole
design's clk_s skew to 103.6 ps (checks_4). The latest stage inside the bar
left them 2.5 ps inside it, because the other registers came 23 ps earlier
once their leaf had lost the port registers' load (variant ``ecotest9``).
A leaf that has lost all its registers this way drives nothing, and the
round removes it with its net. rebuild_5 still kept two such buffers, whose
nets had no wire and therefore no parasitics for the flat checks.

Every routed net keeps its extracted parasitics. A net that a round makes
has none, so the round does not let repair buffer nets: with the SPEF read,
repair's long-wire buffers stood beside their drivers, 110 um short of
their loads, and a fresh global route gives no parasitics, since it leaves
routed nets alone. Instead, a buffer or inverter that drives a net over its
slew or capacitance limit takes the next size of its family until none is
over, and a net still over its limit gets repeaters (BUFx6f) evenly along
the line from its driver to its loads' centre, inside the column, one for
each multiple of the limit that its slew reaches, at most three. Setup and
hold repair follow. A trial that let repair_design buffer those nets on
placement estimates in place of the repeaters added two buffers, since the
estimates see no violation, and left 82 pins over the limit (top_route_3).

Setup is repaired with a margin of 10 ps (``TOP_SETUP_MARGIN``). The
round times the lanes by their views, which read the lanes' setup checks
at most 5.0 ps better than flat timing does (``cfg_sel`` into lane 0 at
SS, with the new views on rebuild_6's top, views_1), and the
round's own estimate read the trial top's worst path 4.5 ps better than
flat timing (top_eco_7). The two give 9.5 ps. The margin was 50 ps while
the views read those inputs 44 ps too well (rebuild_5). Hold is repaired
with a margin of 10 ps. The port budgets count from the port registers'
clock arrival, which the slow round moves, and with 5 ps four scan inputs
of lane 0 came out 0.6 ps short at sign-off after the first trial of the
setup margin (top_eco_6).

The slow rounds repair slew to 300 ps, 20 ps inside the 320 ps limit,
because routing their repeaters again left ``u_lane0/cfg_addr[4]`` 1.2 ps
over 320 ps in the trial (top_eco_7). Clock nets stay far below either
figure.

Cells that existed before and kept their size are locked during
legalization. Every signal net then loses its wires, and the whole design
is routed again from a new global route with the flow's arguments. On the
guides of an incremental global route, which keeps the other nets' guides
from the database, the detailed route started at about twice the
violations of a fresh route and did not converge in two hours; from a new
global route it ends clean in about ten minutes at 4 threads, like the
flow's own route (run record eco_route_1). Each round therefore changes
the wires of every net, of long nets by much. In rebuild_23 each slow
round met some 50 other nets over its 300 ps target after the previous
round's route, the top grew by about 20 um2 a round, and the hold rounds'
routes left 129 pins over 320 ps at SS, so the full route does not yet
serve the rounds (see the pending list).

When every register of a leaf moves to a leaf of its own, the leaf goes,
and so does every buffer above it that then drives nothing, up to a net
that still has loads. A segment buffer left driving an empty net stops
the detailed route with DRT-0222, since global route gives a net of one
pin no guide.

Top constraints
---------------

``constraints/metope_brc_func.sdc`` holds the four clocks above, with
``test_mode`` and ``scan_en`` at 0. ``constraints/metope_brc_shift.sdc``
holds clk_s and pclk at 10 ns, with both at 1. Both have 5% derates early
and late on cells and nets, 3% of each period as setup uncertainty and 8 ps
for hold. The SRAMs' 10% derate stays in the lane's constraints, because at
the top the SRAMs are inside the lane's views. Every input is driven by BUFx2_ASAP7_75t_L and every output
drives 5 fF. Port delays count from the mean clock arrival
(``at_mean_arrival``).

==============================  ======  ==========  ==========  ==========
ports                           mode    clock       input (ps)  output (ps)
==============================  ======  ==========  ==========  ==========
``band*``, ``rst_n``            func    clk_s       350
``trig_*``                      func    clk_h                   800
``acq_*``                       func    clk_q                   1780
APB ``p*``                      func    pclk        4000        4000
``scan_*`` chains 0 to 16       func    clk_s       350         350
``scan_*`` chain 17             func    clk_h       350         350
``scan_*`` chain 18             func    clk_q       350         350
``scan_*`` chain 19             func    pclk        350         350
``scan_*`` chains 0 to 18       shift   clk_s       4000        4000
``scan_*`` chain 19             shift   pclk        4000        4000
every other port                shift   clk_s/pclk  4000        4000
==============================  ======  ==========  ==========  ==========

Minimum delays are 0. The scan ports keep delays in functional mode, and the
functional ports in shift mode, because the scan flops' setup arcs on D and
SI do not depend on ``scan_en``, so those paths exist in both modes.

In shift mode OpenSTA passes no clock through a clock gate whose test enable
is held at 1, so the flow's own reports leave the registers behind the eight
gates untimed there (about 275 endpoints). Sign-off times them.

The flow sets ``TOP_SCAN_EN_FREE``, which leaves ``scan_en`` free in the
functional constraints and gives it 350 ps on clk_s, so that its tree is
timed and repaired.

Top power grid
--------------

=====  ==========  ===========  =========  =======================================
layer  width (um)  spacing      pitch      use
=====  ==========  ===========  =========  =======================================
M1/M2  0.018       rows         0.54       rails on every row
M7     0.288       0.2          5.4        vertical straps over the whole die
M8     1.6         1.6          10.8       horizontal straps over the whole die
M9     1.6         1.6          21.6       vertical straps, the supply pins
=====  ==========  ===========  =========  =======================================

The rails of the column, the strip and the channels rise straight to M7,
one cut on each layer, so their landing pads leave the column's M3 to M6
tracks free. The lanes block M5, and straps there would break into pieces
too short to connect the channels' rails. The M7 pairs start at x = 0.394
um, so the 1.08 um strip holds the first pair's VDD strap (0.394 to 0.682
um); its VSS strap would overlap the lanes, and pdngen's channel repair
gives the strip's VSS rails a strap of the minimum width, 32 nm, at x =
0.794 um beside each lane. The via pads of the strip's rails leave 0.24 um
of M3 and M4 tracks free before the lanes' west pins. One pair lies in the
column. M7 meets M8, and M8 meets M9 with a 0.114 um cut pitch.

pdngen trims every M7 strap flush with its last cut. Its vias give a cut no
M7 enclosure across the strap: the V7 arrays fill the strap's width, and
the V6 cut from a rail to a 0.288 um strap is one bar as wide as the strap.
At the end of a strap such a cut then has neither pair of opposite sides
enclosed by 11 nm, as the design rule manual asks (V6.M7.EN.2,
V7.M7.EN.1). ``flow/scripts/top_pdn_ends.tcl`` runs after pdngen and
extends each strap 11 nm past every such cut: 212 strap ends, those of the
strap pieces in the channels, of the strip's 32 nm straps and of the long
straps at the die's north and south rows. The rails' stacks leave 18 by 34
nm pads on M3, which ``pdn_m3_pads.tcl`` lays 38 nm long as in the lane
(left as they are, about 105 of them get M3 wires 23 nm beside them, run
record layout_rules_1).

The lanes' supply pins are their M5 straps. The top joins them to each M8
strap that crosses them with two rows of cuts through M6 and M7, at a cut
pitch of 0.34 by 0.08 um, which keeps V6 cuts 45 nm apart. A full via array
would fill the 1.6 um of each M8 strap with landing pads on M6 and M7, where
the top routes over the lanes.

``check_power_grid`` finds every shape of VDD and VSS connected on the placed
top. The top's share of the static IR drop limit is 2%. The platform gives
M8 and M9 no resistance, so the final report first sets them to the values
of the kit's extraction rules (8.4e-3 and 8.9e-3), and the flow's own drop
analysis then runs.
