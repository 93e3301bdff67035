Project checks
==============

The ``signoff`` command judges the design. The checks below are our own and
cover what it does not measure, or hold the flow to the floorplan before
sign-off. Each one fails when it cannot run (missing tool, file or report
line), and each was seen to fail once on a bad input, as listed.

=====================================  =========================================  ==========================================
check                                  holds                                      seen to fail on
=====================================  =========================================  ==========================================
``model/test_model.py``                hand-worked cases of the numerics          a middle-tap expectation changed from
                                                                                  50 to 100 (scratch copy)
``model/check_farrow.py``              Farrow with pre-adds equals direct         ``--plant-middle-tap-bug``: fails at
                                       convolution at TAPS 3 to 6, and the        TAPS 3 and 5, passes at 4 and 6;
                                       rounded path stays within its bound        ``--cases 0`` and TAPS 7 also fail
``make cases-check``                   committed cases equal a fresh run of the   one changed digit in line 5 of
                                       generator                                  ``samples.hex`` (scratch clone)
``tb/brc_tb.sv`` vector loading        the model's files read in full             a missing ``samples.hex``, one cut to
                                                                                  4,000 lines, one changed digit
``scripts/lane_place_checks.tcl``      SDC read without warnings, no              a misspelled port and missing
                                       unconstrained endpoint, legal fixed        ``prod_data`` delays; an SRAM turned and
                                       SRAMs, supplies connected                  moved; one cell without VSS
``scripts/lane_floorplan_rules.tcl``   utilization 55 to 61% at global            a pin on the north edge; a flow routed
                                       placement, SRAMs flush north facing        to M7; a database without rows
                                       their logic, halos, pin sides and
                                       layers, top routing layer, scan flops
``scripts/lane_utilization.tcl``       cell area over the rows that can take      a database without rows
                                       cells, SLVT share
``scripts/top_utilization.tcl``        the same at the top, against 52%           a missing database; unplaced cells (the
                                       within 3 points                            floorplan database); a 40% target
``flow/scripts/top_timing.tcl``        every clock timed, worst setup within      clk_s set to 500 ps: ``TIMING FAIL:
                                       5% of its period                           clk_s worst slack -167.6 ps``
=====================================  =========================================  ==========================================

The lane checks are described in the implementation notes ("Lane checks")
and the failures in the run record lane_ci_1. The scan shift simulation,
the flat timing, the skew, insertion and divider-alignment scripts and the
four-state run belong to the routed design and are not written yet.
