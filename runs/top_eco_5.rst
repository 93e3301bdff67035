top_eco_5: the top of 04f4f78 on rebuild_3's lane
=================================================

We reran the top from its tree stage at 04f4f78, with the ``test_mode``
buffers chained up the column and a fourth ECO round that repairs hold at
the fast corner in shift mode, on the lane that rebuild_3 had built (the
same lane, relA). Steps at 4 threads: top-cts 64 s, top-grt 325 s,
top-route 544 s, top-final 45 s, top-gds 10 s, top-eco-rounds 2,383 s. Then
``make signoff-lane`` and ``make signoff-top`` with ``--record`` (the
lane's run first, so that the top's levels check finds its verdict) and
``make checks TOP_VARIANT=eco4``.

ECO rounds::

    [INFO FLW-0996] 32 nets still over their slew limit, 32 repeaters.     (eco1, slow)
    [INFO RSZ-0032] Inserted 382 hold buffers.                             (eco1)
    [INFO FLW-0996] 18 nets still over their slew limit, 19 repeaters.     (eco2, slow)
    [INFO RSZ-0032] Inserted 541 hold buffers.                             (eco3, fast, func)
    [INFO RSZ-0046] Found 188 endpoints with hold violations.              (eco4, fast, shift)
        final |       0 |       2 |            0 |    +0.1% |   5.163 |   0.000 | acq_data[173]

Every round routed to zero violations.

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        30 of 30 items passed, 46 s
            fail slew/func/SS: 4 pins over; worst eco2_repeater4/A 0.6926 ns (at most 0.32), place1519/A 0.4936 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 860 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN metope_brc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

A first top run in this build failed the levels check, since the lane's
verdict in its folder was a copy from rebuild_3 and no run of this build
had judged the lane's GDS; it passed once the lane's own run was repeated
here. The top's figures: setup +19.2 ps (func SS), hold +3.5 ps (func FF)
and +5.1 ps (shift FF), IR drop 1.98%, 64.5 mW, 1,269.4 um2 of cells.

==============================  ==============  ==============
figure                          rebuild_3       top_eco_5
==============================  ==============  ==============
top slew pins over (SS)         24              4
top hold, shift FF              -34.0 ps        +5.1 ps
top setup, func SS              +16.0 ps        +19.2 ps
top cells                       1,165.5 um2     1,269.4 um2
top utilization, routed         52.2%           56.8%
flat setup, func SS             -19.7 ps        -45.2 ps
flat hold, func FF              -42.3 ps        -82.3 ps
flat hold, shift FF             -51.9 ps        -70.5 ps
divider alignment, SS           +82.9 ps        +174.6 ps
clk_q skew (flat, SS)           129.3 ps        185.8 ps
clk_q insertion (late, SS)      580.8 ps        661.9 ps
scan, latency, four-state, VT   pass            pass
==============================  ==============  ==============

Cause
-----

The top's own sign-off improved as intended, but the whole design got
worse. This time clk_q's root net, from the root beside the generator to
its two half buffers 65 um above and below, routed over 308 um (218 um of
them on M7 and 37 um on M2), where clk_s's took 169 um. In rebuild_3 it was
clk_s's root net that took 268 um. The tree script balances the three
clocks on straight-line estimates, so whichever root net the router
stretches moves that clock by some 80 ps at every lane pin. Here clk_q came
late: the divided-clock crossings in lane 0 spread to +174.6 and -166.5 ps,
the fast ECO round added 541 hold buffers for it, and the top went to
56.8%.

The next pass has to route the three root nets as the tree plans them, or
balance the divided clocks against clk_s on the routed database before the
ECO's hold round, and check the lanes' pin arrivals against the lanes'
divider delay after routing.
