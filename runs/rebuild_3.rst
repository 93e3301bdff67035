rebuild_3: make signoff from a clean clone of d40d615
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command on a clean clone
of d40d615 in 6,842 s. Every build step passed:

==================  ========  ==================  ========
step                time (s)  step                time (s)
==================  ========  ==================  ========
lane-place          305       top-place           135
lane-cts            42        top-cts             63
lane-global-route   139       top-grt             396
lane-route          425       top-route           629
lane-final          76        top-final           50
lane-gds            7         top-gds             12
lane-views          68        top-eco-rounds      1,690
==================  ========  ==================  ========

The lane was the same as variant relA of lane_route_7 to the last figure
(setup +40.5 ps, hold +7.5 ps, 3,740.9 um2), so the lane flow repeats at 8
threads.

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    lane_scan_sim: PASS build/brc_lane/results/asap7/brc_lane/base/6_final.v, four chains of 703 703 702 702 flops, 2810 scan flops
    fail slew/func/SS: 24 pins over; worst test_mode_tap2/A 0.9655 ns (at most 0.32), test_mode_tap1/A 0.9651 ns (at most 0.32)
    fail hold/shift/TT: -0.005538 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 2 of 1665 endpoints miss
    fail hold/shift/FF: -0.033959 ns (at least 0), band3_ovr to u_lane3/smp_ovr; 60 of 1665 endpoints miss, by 1.681 ns in all
    SIGNOFF FAIL metope_brc (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stands outside the project's workspace, so the lock check had
nothing to compare with (N/A); CI runs it on every landing. The top's slew
misses counted as open because ``signoff/pending`` held a slew row. The
top's other figures: setup +16.0 ps (func SS), hold +2.9 ps (func FF),
IR drop 1.98%, 64.4 mW, 1,165.5 um2 of cells, DRC and LVS clean.

Our checks
----------

The first pass of ``make checks`` stopped at flat timing, divider alignment
and clock tree: the joined SPEF's folder is made by no other rule on a
routed design. With that mended (0dc2a36), the three ran again on the same
build (``rebuild_3_checks2``):

=====================  ==============================================  =======
check                  result                                          verdict
=====================  ==============================================  =======
SLVT share             at most 32% at every level                      pass
utilization            lane 62.3% (rules 55 to 65%), top 52.2%         pass
four-state, RTL and    control outputs known from R+40 to R+1200,      pass
netlists               APB from R+86
scan shift             20 chains, 708 top and 4 x 2,810 lane flops     pass
netlist latency        18 (trigger) and 20 (acquisition) after three   pass
                       resets and a coefficient switch
flat timing, func SS   setup -19.7 ps (2 endpoints), hold +5.8 ps      fail
flat timing, func FF   setup +177.1 ps, hold -42.3 ps (675 endpoints)  fail
flat timing, shift SS  hold -10.6 ps (63 endpoints)                    fail
flat timing, shift FF  hold -51.9 ps (1,063 endpoints)                 fail
divider alignment, SS  -79.8 / -76.8 / +82.9 ps                        pass
divider alignment, FF  -74.0 / -66.9 / +94.6 ps                        pass
clock skew, SS         clk_s 73.4, clk_h 48.9, clk_q 129.3 ps          fail
insertion, SS (late)   clk_s 575.2, clk_h 488.4, clk_q 580.8 ps        pass
=====================  ==============================================  =======

Causes
------

- The top's clk_s root net routed over 268 um, 139 um of them on M7 and
  31 um on M2, for two loads 65 um above and below the root. The clk_s
  halves took 115 ps at SS and 90 ps at FF, where clk_q's took 31 ps. At FF
  clk_q therefore reached lane 3's pin 26 ps before clk_s, where the lanes
  are built for 50 ps after it, and the clk_q to clk_s paths inside the
  lanes (``u_config.shadow`` into ``u_coef.mu_first``) miss hold by up to
  42 ps in functional mode and 52 ps in shift mode. Nothing checks the
  routed root nets against the tree's estimate yet.
- Flat setup: the top's ``u_reset_gen.rst_s_n`` register, which the ECO
  clocks late in the port skew bar (544.5 ps late arrival), reaches lane 0's
  capture group gate enable through a 66-pin buffer inside the lane. The top
  read +16.0 ps on the lane's Liberty, flat timing -19.7 ps.
- clk_q skew: each lane's coefficient SRAM hangs on a buffer of its own off
  clk_q's root and is clocked 41 to 61 ps before the lane's clk_q register
  mean, the capture word's registers last, and lanes 0 and 1 take clk_q 19
  ps later than lanes 2 and 3 through the top.
- Top slew: the four ``test_mode`` buffers hung on one net along the whole
  column (965 ps), and 20 pins of column nets and lane inputs that the ECO's
  repeaters did not bring under 320 ps.
- Top shift hold: the ECO rounds repaired hold in functional mode only.

04f4f78 chains the ``test_mode`` buffers and adds a fourth ECO round for
hold in shift mode (top_eco_5). The clock root routes and the SRAM clock
stand as the next work.
