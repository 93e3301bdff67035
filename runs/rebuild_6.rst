rebuild_6: make signoff from a clean clone of 6feb634
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command on a clean clone
of 6feb634 in 2 h 4 min (7,418 s), at 8 threads for the lane and 4 for the
top, with the
top's ECO rounds repairing setup with a 50 ps margin and hold with 10 ps
(top_eco_6). Every build step passed:

==================  ========  ==================  ========
step                time (s)  step                time (s)
==================  ========  ==================  ========
lane-place          312       top-place           136
lane-cts            58        top-cts             66
lane-global-route   152       top-grt             310
lane-route          425       top-route           508
lane-final          80        top-final           42
lane-gds            8         top-clock-pins      54
lane-views          81        top-gds             10
lane-clock-window   131       top-eco-rounds      1,876
==================  ========  ==================  ========

The steps took longer than in rebuild_5 because trial runs shared the
machine during the lane and the top's first stages. The lane and the
top's flow up to its ECO rounds are the same as rebuild_5's to the last
figure (lane clk_q window 11.1 to 70.4 ps at FF, lane setup +23.8 ps,
hold +4.9 ps).

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lane_scan_sim: PASS build/brc_lane/results/asap7/brc_lane/base/6_final.v, four chains of 703 703 702 702 flops, 2810 scan flops
    SIGNOFF PASS metope_brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Then, on the same build, with the release bars:

::

    signoff run signoff/brc_lane.toml --release -j 4 --out build/signoff_release_brc_lane
    SIGNOFF PASS brc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/metope_brc.toml -D variant=eco5 --release -j 6 --out build/signoff_release_metope_brc
    SIGNOFF PASS metope_brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  ==============  ==============  ==============
figure                 brc_lane        metope_brc      rebuild_5 top
=====================  ==============  ==============  ==============
setup, func SS         +23.8 ps        +53.1 ps        +27.8 ps
hold, func and shift   +4.9 ps (FF)    +4.2 ps (FF)    +5.0 ps (FF)
worst slew             283 ps          316 ps          318 ps
cell area              3,784.4 um2     1,175.9 um2     1,166.9 um2
static IR drop         0.44%           1.98%           1.98%
power (estimate)       15.6 mW         64.5 mW         64.5 mW
DRC, LVS               pass            pass            pass
=====================  ==============  ==============  ==============

The top's figures come from its own timing with the lanes' Liberty views.
The SRAMs have typical-only views, so power, IR drop and every path through
an SRAM are estimates.

Our checks
----------

``make checks`` ended with ``checks: FAIL check-utilization``, on the placed
top alone::

    utilization:              47.78%
    UTILIZATION FAIL: 47.78% placed is more than 3 points from 52%
    check-utilization: FAIL TOP:3_place.odb

Every other check passed:

=====================  ==============================================  =======
check                  result                                          verdict
=====================  ==============================================  =======
SLVT share             lane 8.9%, top 15.2%, whole design 9.4%         pass
utilization, lane      57.82% placed, 63.01% routed (limit 63.01%)     pass
utilization, top       47.78% placed (52% within 3 points), 52.60%     fail
                       routed
four-state, RTL and    control outputs known from R+40 to R+1200,      pass
netlists               APB from R+86
scan shift             20 chains, 708 top and 4 x 2,810 lane flops     pass
netlist latency        18 (trigger) and 20 (acquisition) after three   pass
                       resets and a coefficient switch
flat timing, func SS   setup +7.4 ps, hold +26.4 ps                    pass
flat timing, func FF   setup +195.9 ps, hold +5.3 ps                   pass
flat timing, shift SS  setup +5,200.6 ps, hold +26.4 ps                pass
flat timing, shift FF  setup +5,389.8 ps, hold +2.7 ps                 pass
divider alignment, SS  -32.7 / +85.7 / -76.5 ps (registers)            pass
divider alignment, FF  -32.2 / +45.9 / -51.2 ps (registers)            pass
clock skew, SS         clk_s 67.8, clk_h 67.0, clk_q 87.6 ps           pass
clock skew, FF         clk_s 79.8, clk_h 38.5, clk_q 84.8 ps           pass
insertion, SS (late)   clk_s 538.4, clk_h 509.8, clk_q 582.0 ps        pass
=====================  ==============================================  =======

Against rebuild_5, the setup margin of the ECO rounds took flat setup at SS
from -16.5 to +7.4 ps, and the 10 ps hold margin took the top's routed
utilization from 52.13% to 52.60% (1,166.9 to 1,175.9 um2 of cells). The
flat func SS setup now has 7.4 ps where the margin was meant to leave
about 6 ps over the view's 44 ps optimism, so the lane's view still reads
these inputs about 45 ps better than flat timing does.

The placed top's utilization is the one miss left. Three column widths
have been tried (top_place_3, and narrow1 and narrow2 of top_place_4), and
it stays in ``signoff/pending``.

The hand-off views and the hold census of this build are in handoff_3.

Not checked here: the release bars ran once at each level with the default
mutant draw. At a release the lane's mutants 91 and 96 survive (16 of 20
control mutants, at least 70 needed), because only the lane-port bench
catches them and a release does not count it.
