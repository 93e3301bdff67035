views_1: timing views against flat timing of rebuild_6
======================================================

The top is signed off on the lanes' Liberty views, and the chip takes the
block's own views. In rebuild_6 the top's sign-off gave +53.1 ps of setup
where flat timing of the same routed design gave +7.4 ps. We timed the same
pins three ways on rebuild_6's build (lane ``base``, top ``eco5``): flat,
the top on the lane views as sign-off reads it, and the lane alone as its
views were written. Each difference was then taken apart one assumption at
a time, and ``make handoff-arcs`` (flow/scripts/handoff_lane_arcs.tcl,
handoff_top_arcs.tcl and handoff_arcs_compare.py) compared every arc at
both corners, first with the views of rebuild_6 and then with those of
``flow/scripts/block_views.tcl``. All figures are in ps at SS unless FF is
named, and positive means the view is optimistic.

Causes
------

==========================  ======  =========  ==========  =========  ===========
arc (lane 0 pin)            derate  data slew  clock slew  pin load   total
==========================  ======  =========  ==========  =========  ===========
setup, clock gate enable    18.3    37.6       -5.6        2.5        51.4
(``ctl_frame``)
setup, ``rst_s_n``          18.6    19.3       -5.6        -1.6       33.9
setup, ``smp_data[0]``      15.9    4.4        -5.6        2.6        15.8
setup, ``cfg_wdata[0]``     22.0    52.2       -3.2        0.3        71.3
hold, ``smp_data[0]``       19.4    -4.0       6.1         -2.3       21.2
hold, ``cfg_wdata[0]``      17.4    -47.2      3.7         1.5        -25.3
clock to output, early      0       0          -3.2        0.3        5.8 (one
(``prod_data[0]``)                                                    table: 8.8)
==========================  ======  =========  ==========  =========  ===========

- Derates. write_timing_model leaves the lane's 5% derates out, and the
  view written with and without them is the same file. The top's own cell
  derate reaches delay arcs but never a check arc, so 5% of the data delay
  and the capture latency inside the lane was lost on every check.
- Slew. The views were measured from an ideal edge at every pin, where the
  top brings 117 to 136 ps to ``ctl_frame`` and ``rst_s_n``, 147 to 168 ps
  to ``scan_in[3]`` and 228 to 232 ps to ``cfg_wdata``. The first hold
  buffer behind ``ctl_frame`` alone took 38 ps more with the top's slew.
- The clock gate enable checks were in the arcs, and the SRAMs' 10% derate
  moved no arc. The lumped pin capacitance and the wire behind the pin took
  up to 2.7 ps each.
- One table serves early and late clock-to-output paths, so the early
  arrival was 8.6 to 11.2 ps late (optimistic for hold).
- Port reference, a constraint effect and no view error. The port budgets
  count from the clk_s register nearest the mean arrival. Sign-off's
  library leaves hardened blocks out of that mean, and flat timing took the
  lanes' registers in, so flat ports started 39.2 ps later for setup and
  30.5 ps for hold (55.9 and 46.0 at FF). The flat checks and the
  comparison now read the port delays as sign-off does
  (``flow/scripts/port_delays.tcl``). With them rebuild_6's flat func SS
  setup is +16.4 ps (was +7.4) and flat func FF hold is -9.0 ps at
  ``u_lane3/u_input.sample[0]`` (was +7.0), a hold miss that the old views
  had hidden.

Comparison
----------

Every lane pin's setup and hold in the top (5,888 arcs a mode and corner)
and every top port's arcs (1,868), func mode:

==============  =====================  =====================  ======================
views           lane SS                lane FF                top SS
==============  =====================  =====================  ======================
rebuild_6       96.5 (5,147 over 3)    60.0 (2,230 over 3)    94.0 (1,836 over 3)
22ba626         23.2 (362 over 3)      29.4 (346 over 3)      7.0 (755 over 3)
85004dd         23.2 (362 over 3)      29.4 (346 over 3)      0.8 (none over 3)
==============  =====================  =====================  ======================

Each cell gives the largest optimism and the number of arcs more than
3 ps optimistic. With the measured views, 6 of 28 kinds of lane input arc
still reach 3.1 to 5.0 ps (``cfg_sel`` and ``cfg_write`` setup, lane 0 to
3 ``ctl_frame`` setup at 3.9 to 4.6, ``rst_q_n`` setup, ``rst_h_n`` and
``cfg_wdata`` hold), all at SS, and every lane input is within 3 ps at
FF. The lane outputs are the largest misses: ``prod_data`` into the top's
summation misses by up to 23.2 ps (SS) and 29.4 ps (FF) on setup. The
lane's BUFx2 output buffer drives a long top net there, and flat timing
gives ``u_lane2/prod_data[107]`` a wire delay of 61.2 ps with 186 ps of
slew at its load at FF, where the top on the view gives 30.3 ps and
110 ps. A table characterized with a lumped load cannot carry that. The
top's views inherit the lanes' errors where their paths cross a lane or
share the clock tree with the lane pins: 3.1 to 3.7 ps on the band inputs'
setup, 4.3 to 4.6 ps on every trigger and acquisition output, up to 7.0 ps
on ``scan_out``.

Two more faults lay in the top's views, both mended in 85004dd. After a
new slew at a clock pin, OpenSTA kept the generated clocks' latency from
the first timing update, so every table through clk_h or clk_q held the
first clock-slew row (308 of the 344 clock-to-output tables, in the views
of rebuild_6 as well). And the top's views were measured on the lanes'
views and took their errors. Measured in flat timing of the routed design
and with the arrivals refreshed after each clock slew, every func arc of
the top's views on rebuild_6's top comes within 3 ps, the largest 0.8 ps
at SS and 1.0 ps at FF (``scan_out[10]`` late arrival), and the lane views
came out byte for byte as before. In shift mode, which the top's view does
not serve, 600 top arcs at SS and 588 at FF are reported over 3 ps.

The largest pessimism is 42.1 ps, on ``rst_s_n`` hold of lane 1.

One arc for early and late
--------------------------

We first wrote a second clock-to-output arc for the earliest arrival.
OpenSTA reads both arcs but times early and late paths on the first, so
the second changed nothing (with the early arc first, the late paths took
it). A view therefore holds the latest arrival, and the top derates the
lanes' delay arcs by 10% early, since the earliest arrival comes up to
5.1% sooner (``ctl_capture_busy``, 0.9012 of the latest with the 5% early
derate). ``block_views.tcl`` checks every arc against that figure.

Seen to fail
------------

- The comparison: with the flat table relabelled as views it passes,
  with one slack raised by 10 ps it fails on that arc; a copy of the lane's
  SS view with ``ctl_frame`` setup lowered by 10 ps fails on exactly that
  arc in all four lanes; a top view with one arc lowered and one with an
  arc group deleted fail; tables with rows removed, cut short, empty,
  missing or with an unparsed line fail.
- ``block_views.tcl`` with an early derate of 0.91: ``the early derate of
  0.91 leaves ctl_capture_busy rise optimistic for hold, it needs 0.9012``.
- ``port_delays.tcl`` on constraints without port delays, and the flat
  checks with a port delay file that does not exist.

Not checked: the typical corner, and shift mode against its own criterion
(it is reported, see rebuild_7).
