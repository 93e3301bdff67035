top_eco_7: the top on the measured lane views
=============================================

We built the top again from placement to its last ECO round on rebuild_6's
routed lane, with the lane views of ``flow/scripts/block_views.tcl`` and an
ECO setup margin of 10 ps in place of 50 ps, at 4 threads. The lane views
of this trial still held a second clock-to-output arc, which OpenSTA does
not read (views_1), and the top's constraints did not yet derate the lanes'
delay arcs by 10% early. Otherwise the flow is that of rebuild_7.

======================  ================  ================
step                    time (s)          rebuild_6 (s)
======================  ================  ================
top-place               129               136
top-cts                 57                66
top-grt                 276               310
top-route               530               508
top-eco-rounds          1,953             1,876
======================  ================  ================

Before the ECO rounds the routed top had -5.1 ps of setup on the new views,
where rebuild_6's had +31.6 ps on the old ones. The sign-off command's
timing group on ``eco5`` (``--only timing``) gave setup +15.8 ps and hold
+4.6 ps, and failed one pin on slew::

    fail slew/func/SS: 1 pins over; worst u_lane0/cfg_addr[4] 0.3212 ns (at most 0.32)

The third slow round had left four nets over 320 ps before routing and
added six repeaters, and the route moved ``cfg_addr[4]`` of lane 0 back over
the limit. The slow rounds now repair slew to 300 ps.

Flat timing with the port delays as sign-off reads them:

==============  ==============  ==============
mode, corner    setup (ps)      hold (ps)
==============  ==============  ==============
func SS         +11.3           +26.6
func FF         +216.3          +7.0
shift SS        +5,194.7        +13.1
shift FF        +5,407.3        +5.9
==============  ==============  ==============

Sign-off read the worst setup path 4.5 ps better than flat timing did,
which with the views' largest input optimism of 5.0 ps gives the ECO
rounds' setup margin of 10 ps (implementation notes, "ECO on the routed
top").

Not checked on this trial: the rest of sign-off, our other checks and the
hand-off.
