top_grt_3: repair rounds after global route overflow
====================================================

Repair after global route left 148 slew misses in the first routed top,
because each route after a repair changes the column nets' detours through
the channels and over the lanes. We let repair run again on each new route,
up to four rounds with 20% of the limits in hand (variant ``r5``, from the
tree of top_route_2). The misses fell, but each round added buffers and
routing demand, and the route after the last repair overflowed::

    [INFO FLW-0981] Repair round 1: 202 slew and 0 capacitance misses before repair.
    [INFO FLW-0981] Repair round 2: 116 slew and 0 capacitance misses before repair.
    [INFO FLW-0981] Repair round 3: 104 slew and 0 capacitance misses before repair.
    [INFO FLW-0981] Repair round 4: 58 slew and 0 capacitance misses before repair.
    Total          1715357        328114           19.13%             2 /  3 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

The stage took 79 min against 14 min for one round. A variant that also
split every wire over 40 um added 2,023 buffers in the ECO trial of the
same idea and was stopped (top_eco_1).

=========================  ===============  ===============
figure                     one round        four rounds
=========================  ===============  ===============
buffers added by repair    88               516
routing demand             299,434          328,114
global route overflow      0                16
stage time                 14 min           79 min
=========================  ===============  ===============

The flow keeps one round, which routed clean in top_route_2, and the slew
misses that it leaves are repaired on the routed database by the ECO
rounds, which size drivers and place repeaters on the extracted
parasitics (top_eco_1).
