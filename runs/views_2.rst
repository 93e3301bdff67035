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
fifths at FF were this and no view error. With CRPR off, pin slack and
worst path agree in both sessions (222.3 ps on both sides there). The credit lies in the top's tree,
which both sessions share, so the comparison now runs with CRPR off. On
rebuild_7 that takes the arcs over 3 ps from 437 to 295 at SS and from 551
to 314 at FF, nearly all of them at a cell away from its pin. A path search for each pin instead (``find_timing_paths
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
- After the early looks below: the 39 lane outputs other than
  ``prod_data`` get a BUFx6f at the pin (928bd77), and the views give
  every input (928bd77) and clock pin (7342cf6) its capacitance range.

Early looks
-----------

Before the top was routed again, we timed rebuilt lanes inside rebuild_7's
routed top (the same pins joined to the same top nets) with the
comparison's two sessions in func. First rebuild_8's lane (port cells at
the pins, ten-step views):

==========  ====================  ==========================================
corner      arcs over 3 ps        largest optimism
==========  ====================  ==========================================
SS          33 (437 before)       6.5 ps, ``u_lane1/cfg_rdata[2]`` setup
FF          26 (551 before)       7.9 ps, ``u_lane1/cfg_rdata[2]`` setup
==========  ====================  ==========================================

No ``prod_data`` arc was left over 3 ps. The rest had three causes:

- A view's input pin had one capacitance (1.2499 fF at ``rst_h_n``, the
  port buffer's largest pin capacitance and its wire) for both edges and
  for early and late paths. The BUFx6f behind it has 0.865 to 1.159 fF,
  and flat timing loads the top's net with the smallest on hold paths, so
  the view's early arrival at the pin was later. With the range written
  into a copy of the view by hand, ``u_lane0/rst_h_n`` hold went from 5.5
  to 0.6 ps optimistic and ``u_lane1/rst_h_n`` from 4.1 to 0.5 ps.
- The clock pins have the same single value (12.72 fF at ``clk_s`` against
  11.54 to 12.72 fF), which slowed the top's clk_s tree in the views
  session and put ``ctl_frame``'s setup up to 4.3 ps on the optimistic
  side.
- ``cfg_rdata`` and ``scan_out`` drive long top nets (32.4 fF behind
  2 kohm at ``u_lane1/cfg_rdata[2]``) from a BUFx2 at the pin. OpenSTA
  gives the cell 9.47 fF of effective load and the view's table 12.69 fF,
  and the far end 7.6 ps apart.

Then a lane of 928bd77 (BUFx6f at the 39 outputs other than
``prod_data``, input capacitance ranges in the views), routed at 4 threads
beside rebuild_10, and the same lane's views with the clock pins' ranges
added by hand, as 7342cf6 writes them:

==========  ========================  ========================
corner      928bd77                   with clock pin ranges
==========  ========================  ========================
SS          26, largest 4.3 ps        20, largest 3.9 ps
            (``ctl_frame`` setup)     (``scan_out`` setup)
FF          12, largest 3.8 ps        12, largest 3.8 ps
            (``scan_out`` setup)      (``scan_out`` setup)
==========  ========================  ========================

Every ``cfg_rdata`` and input hold arc is then within 3 ps. The
``scan_out`` arcs that remain (3.0 to 3.9 ps, lanes 1 and 2) end on the
top's ``scan_out`` ports, whose budget counts from
``u_reset_gen.release_h``. That register's clock leaves ``clk_s_tap3``,
which also drives lane 3's clk_s pin, 2.3 ps later in the views session
(23.4 against 21.4 ps at FF): inside the lane, 12 fF of clk_s wire lies
between the pin and the tree's first buffer, and a pin capacitance, even as
a range, cannot carry that wire's resistance. The other 1.4 ps are the
long top net behind the lane's BUFx6f. A clock buffer at each lane clock
pin would remove the first part; it moves the lanes' insertion delay and
is not built yet.

The result on the rebuilt design is in rebuild_10 and handoff_5.
