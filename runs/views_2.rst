views_2: lane outputs read early through the view
==================================================

handoff_4 left 437 of the lane's arcs at SS and 551 at FF more than 3 ps
optimistic, nearly all setup at ``prod_data`` outputs (up to 22.2 ps at SS
and 28.7 ps at FF). We took the worst of them apart on rebuild_7's build
(lane ``base``, top ``eco7``) with ``report_checks`` and ``report_dcalc``
in the two sessions of ``make handoff-arcs``, and grouped every lane pin by
the distance from its pin to the one cell behind it. Figures are in ps,
and positive means the view is optimistic.

Wire between port buffer and pin
--------------------------------

``u_lane2/prod_data[107]`` at FF, worst setup path to ``u_sum``:

=============================  ==============  ===========
figure                         flat            view
=============================  ==============  ===========
driver                         ``output141``   lane pin
                               (BUFx2)
pi model C2                    2.65 fF         8.20 fF
pi model Rpi                   2.28 kohm       1.37 kohm
pi model C1                    23.61 fF        18.06 fF
effective capacitance          5.59 fF         16.57 fF
wire delay to ``_09370_/A``    58.3            27.8
slew at ``_09370_/A``          177.2           103.5
arrival at ``_09370_/A``       391.9           373.5
setup slack                    1222.9          1251.6
=============================  ==============  ===========

The lane's port buffer stood 31.6 um from its pin, at the east edge but
31 um north of it, and its 5.8 fF net inside the lane put about 1 kohm in
series with the top's 18.6 fF net. The view's clock-to-output table was
measured with a lumped load at the pin, so it carries the wire's delay into
that load, but OpenSTA drives the top's net from the pin with the
resistance that it derives from the table, and the far end then switches
30 ps too early. No single-pin table can carry a resistance in series with
the next net.

The placer had left the cells of 31 ``prod_data`` outputs more than 10 um
from their pins and 59 more 2 to 10 um away, while 166 stood within 2 um.
With pin slacks compared as in the next section:

==================  ======  ==========  ==============  ==============
lane pins           cells   distance    worst SS        worst FF
                                        (over 3 ps)     (over 3 ps)
==================  ======  ==========  ==============  ==============
``prod_data``       166     < 2 um      2.2 (0)         2.7 (0)
``prod_data``       59      2 to 10 um  5.5 (43)        7.7 (78)
``prod_data``       31      > 10 um     22.3 (215)      28.7 (214)
other               114     any         5.2 (37)        4.9 (22)
==================  ======  ==========  ==============  ==============

The other pins over 3 ps were again cells away from their pins
(``ctl_frame`` 8.7 um, ``cfg_addr[0]`` 31.3 um, ``scan_out`` buffers
3.3 to 4.0 um), and the hold of ``rst_h_n`` (up to 5.1 ps at SS), whose
buffer stood 1.4 um away and whose data slew of 132 ps fell between the
table's steps of 120 and 200 ps.

Pin slack under CRPR
--------------------

The comparison reads each load pin's slack. At the load of
``u_lane2/prod_data[42]`` (hold, SS) the view session gave 270.8 ps of pin
slack where its worst path through the lane pin, from ``report_checks``
and ``find_timing_paths``, has 257.3 ps, as in flat timing (257.3 ps by
path, 259.3 ps by pin). OpenSTA's pin slacks take the clock reconvergence
credit only approximately, and a third of handoff_4's misses at SS and two
fifths at FF were this and no view error. With CRPR off, pin slack and worst path agree in both
sessions (222.3 ps on both sides there). The credit lies in the top's tree,
which both sessions share, so the comparison now runs with CRPR off. On
rebuild_7 that takes the arcs over 3 ps from 437 to 295 at SS and from 551
to 314 at FF, every one of them at a cell away from its pin or at
``rst_h_n``. A path search for each pin instead (``find_timing_paths
-rise_through``) gave the same figures but took 18 minutes a session on
the flat design.

Fix
---

- ``flow/scripts/lane_port_cells.tcl``, run after detailed placement and
  again after scan stitching, moves every port's one cell (the port buffer;
  ``test_mode``'s inverter) to its pin, legalizes, and makes it FIRM and
  dont_touch. On rebuild_7's placed lane the farthest then stood 1.16 um
  from its pin and the wire length grew by 2%.
- The comparison switches CRPR off in both sessions
  (``flow/scripts/handoff_lane_arcs.tcl``).
- ``block_views.tcl`` steps its tables over ten data slews and loads in
  place of seven, closer from 60 to 250 ps.

First look
----------

Before the top was routed again, we timed rebuild_8's lane (port cells at
the pins, ten-step views) inside rebuild_7's routed top, the same pins
joined to the same top nets, with the comparison's two sessions in func:

==========  ====================  ====================
corner      arcs over 3 ps        largest optimism
==========  ====================  ====================
SS          33 (437 before)       6.5 ps, ``u_lane1/cfg_rdata[2]`` setup
FF          26 (551 before)       7.9 ps, ``u_lane1/cfg_rdata[2]`` setup
==========  ====================  ====================

No ``prod_data`` arc is left over 3 ps. Two causes remain:

- A view's input pin has one capacitance (1.2499 fF at ``rst_h_n``, the
  port buffer's largest pin capacitance and its wire) for both edges and
  for early and late paths. The BUFx6f behind it has 0.865 to 1.159 fF,
  and flat timing loads the top's net with the smallest on hold paths, so
  the view's early arrival at the pin is later. With
  ``rise_capacitance_range`` and ``fall_capacitance_range`` written into a
  copy of the view by hand, ``u_lane0/rst_h_n`` hold went from 5.5 to
  0.6 ps optimistic and ``u_lane1/rst_h_n`` from 4.1 to 0.5 ps. The view
  writer does not write these ranges yet.
- ``cfg_rdata`` and ``scan_out`` drive long top nets (32.4 fF behind
  2 kohm at ``u_lane1/cfg_rdata[2]``) from a BUFx2 at the pin. OpenSTA
  gives the cell 9.47 fF of effective load and the view's table 12.69 fF,
  and the far end 7.6 ps apart. A stronger buffer at these 36 pins a lane,
  or a repeater at the top, would shrink the error with the driver's
  resistance; neither is built yet.

The result on the rebuilt design is in rebuild_9 and handoff_5.
