eco_route_2: ECO rounds that keep the wires of untouched nets
=============================================================

In rebuild_23 every ECO round routed the whole top again, and every new
route moved long nets that earlier rounds had repaired. We ran the rounds
again on rebuild_23's lane and routed base top, at 8 threads as
``make top-eco-rounds TOP_ECO_PREFIX=ek`` in a clone of b3d9b99 whose
``top_eco.tcl`` clears only the nets of new, resized or moved cells, of
reconnected leaves and of repeater chains, then runs a full global route
with ``-allow_congestion`` around the wires that stay, then the detailed
route. The change is not committed, since the trial did not reach sign-off
in the session (below). Its core:

.. code-block:: tcl

   foreach name [lsort -unique $::touched_names] {
     set net [$block findNet $name]
     if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] != "NULL" } {
       odb::dbWire_destroy [$net getWire]
       incr cleared
     }
   }
   global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

Without ``-allow_congestion`` the global route stopped with GRT-0116 on
one overflow (``ecotrial1``, one round on rebuild_23's eco7). Global route
then routes only the cleared nets (171 in that round) and counts the kept
wires as used capacity.

Slow rounds
-----------

======  =================  ==============  ============================  ===========
round   nets over 300 ps,  nets cleared    detailed route violations      top util.
        repeaters
======  =================  ==============  ============================  ===========
ek1     64, 69             174             4,958, 165, 63, 4, 4, 0        54.96%
ek2     37, 45             82              4,019, 306, 181, 24, 1, 1, 0   55.61%
ek3     28, 33             57              3,342, 227, 173, 39, 36 ...    56.12%
                                           32, 0
ek4     19, 20             40              2,448, 229, 145, 58, 9, 9, 0   56.47%
ek5     14, 17             33              1,872, 131, 109, 38, 29, 29,
                                           0
======  =================  ==============  ============================  ===========

Against rebuild_23's rounds (64, 50, 45, 51 and 42 nets over the target,
54.96% to 58.29%), the count falls by a third or more each round and the
top grows about half as fast. Each round took 10 to 17 minutes.

Sign-off's electrical and slack checks alone on ``ek4``::

    fail slew/func/SS: 31 pins over; worst place1474/A 1.045 ns (at most 0.32), u_acq_pack.acq_data[138]$_SDFF_PN0_/SE 1.043 ns (at most 0.32)
    fail hold/func/FF: -0.010248 ns (at least 0), u_clock_gen.divide_q$_DFF_P_/QN to u_reset_gen.phase_load$_DFF_P_/SI; 76 of 1671 endpoints miss, by 0.2523 ns in all
    fail setup/func/SS: -0.008877 ns (at least 0), u_frame_ctrl.ctl_frame$_SDFF_PN0_/QN to u_lane0/ctl_frame; 1 of 1722 endpoints miss, by 0.008877 ns in all

The hold misses are for the two hold rounds that follow. The worst slew
is on ``ek4_repeater3_net``: the last repeater of a chain (BUFx6f at
y = 134 um) drives 11 loads spread over 111 um of the column, which is
the repeater rule's weakness that rebuild_23 showed on the ``rst_s_n``
net. Kept wires stop the rounds from undoing each other, and the rule
still has to give a net whose loads spread along the column a branch for
each group of loads.

The first hold round, ``ek6``, inserted 313 hold buffers at FF and then
logged ``0 nets lose their wires and are routed again``, so the trial
script does not find the nets that hold repair splits, and the wires of
those nets stay as they were. Its detailed route started at 990
violations. The cause is not yet found, and the script must not go into
the flow before it is.

Not run
-------

The hold rounds ``ek6`` and ``ek7`` were still running when the session
had to land, so neither the top's full sign-off nor our checks ran on this
trial, and ``make signoff`` of this route has not been run.
