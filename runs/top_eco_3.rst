top_eco_3: the ECO rounds with their faults mended, and the top's sign-off
==========================================================================

``make top-eco-rounds`` ran again on top_route_2 with the incremental route
started before any edit and the band inputs' hold buffers in the keep-out
group (variants ``eco1`` to ``eco3``, 27 min on 6 threads; the first trial's
variants are kept as ``trial1`` to ``trial3``). Every round routed clean::

    [INFO FLW-0996] 32 nets still over their slew limit, 35 repeaters.      (eco1)
    [INFO FLW-0996] 16 nets still over their slew limit, 22 repeaters.      (eco2)
    [INFO RSZ-0032] Inserted 44 hold buffers.                               (eco3)
    [INFO DRT-0199]   Number of violations = 0.

=======================  ==============  ==============  ==============  ==============
figure                   base            eco1 (slow)     eco2 (slow)     eco3 (fast)
=======================  ==============  ==============  ==============  ==============
slew, pins over (SS)     194             47              13              13
worst slew (SS)          911 ps          1,027 ps        648 ps          648 ps
setup, SS                -38.0 ps        +3.9 ps         +6.4 ps         +6.5 ps
hold, FF                 -1.0 ps         -2.3 ps         -2.9 ps         +5.4 ps
port skew, clk_s         62.9 ps         passes          passes          passes
open nets                0               0               0               0
=======================  ==============  ==============  ==============  ==============

Sign-off of eco3
----------------

``signoff run signoff/metope_brc.toml -D variant=eco3 --record -j 8``
(11 min 30 s, build ``signoff/metope_brc``)::

    PASS  slack        30 of 30 items passed, 25 s
    FAIL  electrical   7 of 13 items passed, 25 s
            fail slew/func/SS: 13 pins over; worst _11035_/A 0.6482 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 688 s
    SIGNOFF FAIL metope_brc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both modes pass setup and hold at SS, TT and FF, and DRC, LVS, IR drop,
crossings, equivalence, gatesim, levels and the goals pass. The run wrote
the top's row of ``runs/signoff.csv``. The slew misses now stand in
``signoff/pending``, which makes the same failure open: a run of
``--only electrical`` on eco3 then ends in ``open: electrical``.

The 13 pins lie on column nets that the repeaters did not bring under the
limit, because their routes still detour. Left for the next pass: a
buffer tree for ``ctl_frame``, whose four lane pins see over 1 ns of slew
that no check of the top counts, since the lanes' Liberty gives those pins
no limit (flat timing shows it, checks_4), and repeaters that follow a
net's route rather than the straight line.

=========================  ==============
figure (eco3)              value
=========================  ==============
cell area, top             1,150.3 um2
wire length                168,590 um
power (typical workload)   64.5 mW
setup / hold               +6.5 / +5.4 ps
=========================  ==============
