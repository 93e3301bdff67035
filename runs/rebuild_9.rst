rebuild_9: lane slew after the port cells moved
===============================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of bd99beb, which
places the lane's port cells after detailed placement and once more after
scan stitching, ahead of the tree's timing repair (rebuild_8). The build
passed the lane and its clock pin window, and the top reached global route,
when the lane's sign-off failed::

    FAIL  electrical   11 of 13 items passed, 79 s
            fail slew/func/SS: 6 pins over; worst _44507_/A1 0.3247 ns (at most 0.32), _27170_/A1 0.3247 ns (at most 0.32)
    SIGNOFF FAIL brc_lane (not signed off): 27 passed; failed: electrical

All six pins are loads of one net, ``net2134``, which the placement repair
buffer ``place2135`` (BUFx2) drives from x = 99 um to five AO21 gates and a
buffer at x = 29 to 31 um, across the SRAMs. Repair after global route keeps
15% of the slew limit in hand, and the routed net still came out 1.5% over.
Everything else of the lane passed: setup +55.9 ps at SS, hold +4.9 ps at
FF, power 15.59 mW, and the scan shift through all four chains. The clk_q
window at FF is 13.4 to 68.8 ps again (rebuild_7: 11.1 to 70.4 ps).

We stopped the run, since the top's sign-off needs the lane's verdict. The
lane's repair after global route now keeps 20% in hand (928bd77). A lane
of the same flow with the stronger output buffers of 928bd77, routed at 4
threads beside this run, had no pin over 320 ps.
