rebuild_8: port cells at the lane pins, three starts
====================================================

``make signoff SIGNOFF_RECORD=--record`` ran on clean clones of the commits
that place the lane's port cells at their pins (views_2). None reached the
top's ECO rounds, and each start stopped on a fault of the new placement
step:

======  =======  ====================  ===============================================
start   commit   stopped at            cause
======  =======  ====================  ===============================================
1       56cc726  lane-cts, 5 min in    the port cells were FIRM and dont_touch, among
                                       them the tie cells at ``scan_out``, which the
                                       chain stitching then could not remove
                                       (``ODB-0362 Attempt to destroy dont_touch
                                       instance``)
2       efdbd23  lane-cts, 5 min in    hold repair tried a buffer at the input port
                                       ``cfg_wdata[11]``, whose only load was a
                                       dont_touch port cell (``RSZ-3009 insert_buffer
                                       failed``)
3       551656f  top-clock-pins,       clk_q's lag at the lane pins left the lane's
                 47 min in             window at FF in func
======  =======  ====================  ===============================================

The third start kept the port cells movable and placed them three times:
after detailed placement (362 cells, farthest 1.16 um from its pin), after
the scan chains were stitched (370, 1.16 um) and after the tree's timing
repair (370, 2.99 um). The lane routed and signed off (SIGNOFF PASS,
28 checks; with ``--release`` 29), with setup +48.3 ps at SS and hold
+6.6 ps at FF, against +23.8 and +4.9 ps in rebuild_7.

The last placement moved cells after hold repair, and the hold from clk_s
into clk_q at the chain link into ``u_config.shadow[35]`` fell to +20.9 ps
at FF (about +32 ps in rebuild_7). The lane's clock pin window for clk_q at
FF closed from 11.1 to 70.4 ps to 5.1 to 59.0 ps, and the routed top's lags
reached past it::

    u_lane0  clk_q            +46.4       +32.9 to +59.8       9.3        +5.1 to +59.0  FAIL
    u_lane2  clk_q            +49.2       +35.1 to +63.2       9.3        +5.1 to +59.0  FAIL
    clock_pins: FAIL 4 lags outside the lane's window (func, fast)

bd99beb drops the placement after the repair, so that the repair sees the
port cells where they stay. rebuild_9 is the run of that commit.
