rebuild_7: the design on measured timing views
==============================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of 22ba626,
the first commit with the measured views (views_1), the sign-off port
delays in the flat checks, a 10 ps setup margin and a 300 ps slew target
in the slow ECO rounds. The lane came out the same as rebuild_6's to the
last figure (global route 170,443 um, the same views), and every build step
passed:

==================  ========  ==================  ========
step                time (s)  step                time (s)
==================  ========  ==================  ========
lane-place          305       top-place           144
lane-cts            52        top-cts             59
lane-global-route   163       top-grt             265
lane-route          450       top-route           500
lane-final          70        top-final           35
lane-gds            8         top-clock-pins      47
lane-views          185       top-gds             7
lane-clock-window   137       top-eco-rounds      1,990
==================  ========  ==================  ========

The lane signed off, but the top failed slew on seven pins::

    fail slew/func/SS: 7 pins over; worst place1576/A 0.5992 ns (at most 0.32), place1587/A 0.4303 ns (at most 0.32)

The three slow rounds had left 40, 25 and 10 nets over 300 ps before
routing and added repeaters for each, and routing them again made new
misses. ``place1576`` is driven by a repeater of the third round, and the
worst net left after a fourth round, ``cfg_addr[8]`` of lanes 0 to 2, is
one repeater driving three lanes along 130 um of the column. We stopped the
run and tried more slow rounds on the same build from ``eco3``:

=========  ================================  ====================================
round      nets over 300 ps before routing   sign-off slew after routing
=========  ================================  ====================================
eco3       10                                7 pins over, worst 599 ps
eco4       3                                 2 pins over, worst 344 ps
eco5       1                                 none over 320 ps, worst 296 ps
=========  ================================  ====================================

7841357 makes the rounds five slow and two fast, and ``eco7`` the final
top. We ran ``eco6`` (fast, func) and ``eco7`` (fast, shift) on the same
build, then the sign-off command at both levels, the lane's scan shift and
``make checks``, as ``make signoff`` does after its build. The lane, the
top's flow and its first three rounds are those of the clean run, and the
rounds from ``eco4`` on are those that a clean run of 7841357 makes. A
first ``--record`` of the top was lost with the clone's working tree and
was made again on the same build. The top's first release run came
before it and failed only its record check, against rebuild_6's figures.

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lane_scan_sim: PASS build/brc_lane/results/asap7/brc_lane/base/6_final.v, four chains of 703 703 702 702 flops, 2810 scan flops
    SIGNOFF PASS metope_brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff run signoff/brc_lane.toml --release -j 4 --out build/signoff_release_brc_lane
    SIGNOFF PASS brc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/metope_brc.toml -D variant=eco7 --release -j 8 --out build/signoff_release_metope_brc
    SIGNOFF PASS metope_brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Our checks
----------

``make checks`` ended with ``checks: FAIL check-utilization`` on the placed
top alone (47.76% against 52% within 3 points, 53.16% routed). Every other
check passed: flat timing in both modes at SS and FF, divider alignment,
clock skew and insertion, scan through all 20 chains, netlist latency 18
and 20, the four-state run, the SLVT share (lane 8.9%, top 15.0%, whole
9.4%) and the lane's utilization (57.82% placed, 63.01% routed).

Against rebuild_6
-----------------

==================================  ================  ================
figure                              rebuild_6         rebuild_7
==================================  ================  ================
top sign-off setup, func SS         +53.1 ps          +24.0 ps
top sign-off hold, FF               +4.2 ps           +4.9 ps
top worst slew, SS                  316 ps            296 ps
top cell area (sign-off)            1,175.9 um2       1,192.6 um2
top cells in rows, final            10,613            10,641
top hold buffers, area              467, 34.0 um2           519, 37.8 um2
ECO repeaters, area                 7.7 um2           17.1 um2
repair buffers, area                121.7 um2         125.9 um2
power, whole design (estimate)      64.5 mW           64.5 mW
flat setup, func SS                 +7.4 ps (+16.4)   +19.2 ps
flat hold, func FF                  +5.3 ps (-9.0)    +7.0 ps
flat hold, shift SS                 +26.4 ps          +12.0 ps
flat hold, shift FF                 +2.7 ps           +5.9 ps
==================================  ================  ================

The flat figures of rebuild_6 in brackets are those with the port delays
as sign-off reads them (views_1), which is how rebuild_7's are measured.
With the old views the top's sign-off read the worst path 45.7 ps better
than flat timing did; now it reads it 4.8 ps better, inside the ECO
rounds' 10 ps margin. The rounds' setup margin fell from 50 to 10 ps, and
the top gained 16.7 um2 of cells, most of it the repeaters of the two
added slow rounds. The hold miss that the old views hid at FF (-9.0 ps at
``u_lane3/u_input.sample[0]``) is repaired.

Not checked here: the hand-off views' comparison fails on the lane's
outputs (handoff_4). The typical corner is judged by sign-off alone.
