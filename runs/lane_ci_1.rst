lane_ci_1: the CI gate through global placement
===============================================

``make lane-ci`` runs the lane flow through global placement in its own
variant (ci), then the placement checks, the floorplan rules and the early
sign-off run on the placed database.

The first attempt stopped at the supply check::

    place_checks: FAIL supply: u_horner_first/place2176/VSS is not on a GROUND net
    place_checks: FAIL supply: 2148 more supply pins are not connected

The buffers that timing-driven global placement inserts join no supply net,
because ORFS runs global_connect only at the final report. A hook after
global placement, resizing and detailed placement now runs global_connect.
The grid check itself uses ``check_power_grid -floorplanning`` at this stage,
because globally placed cells do not yet sit on their rails, and each SRAM
must take vias from the M5 straps on both nets.

The floorplan rules first failed on two points that were the checks' own:
scan enables reach most flops through the buffers that placement adds, and
three globally placed cells overlapped an SRAM halo by less than a row. The
rules now follow scan_en through buffers, and judge cells in the halos only
once they are legalized, while rows in the halos are judged at every stage.

Run on the committed lane RTL with 8 threads, on a shared machine::

    place_checks: PASS build/brc_lane/results/asap7/brc_lane/ci/3_3_place_gp.odb with constraints/brc_lane_func.sdc
    floorplan_rules: PASS build/brc_lane/results/asap7/brc_lane/ci/3_3_place_gp.odb
    SIGNOFF PARTIAL brc_lane (not signed off): 5 passed; ...
    lane-ci: passed in 340 s

==========================================  =========
step                                        time (s)
==========================================  =========
synthesis (Yosys and the database)          57
floorplan, four steps                       53
global placement, with the two pin steps    152
checks, rules and early sign-off            61
make and ORFS start-up                      17
total                                       340
==========================================  =========

With the carry-save RTL at TAPS 5 and flat synthesis (lane_synth_2), the
same target passed in 312 s, most of the gain in global placement.

Each check was seen to fail on a bad input: an SDC with a misspelled port and
no output delay on ``prod_data`` (STA-366, one input and 256 outputs without
a delay, 256 unconstrained endpoints), a database with the coefficient SRAM
turned, moved onto the other SRAM and off the north edge, one cell without
VSS and one pin on the north edge (overlaps, rows and cells under the SRAM,
the open ground, the SRAM's side and tracks, the hold buffer room, the pin
side), a database without rows (utilization), and a flow routed to M7.

The early sign-off run used a configuration of our own (modes, port budgets,
design file), as in lane_place_1.
