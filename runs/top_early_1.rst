top_early_1: early sign-off of the top's constraints
====================================================

``signoff run --early`` read both modes' constraints on the synthesized top
(``1_2_yosys.v``, 7,281 cells) with ideal clocks. The committed sign-off
configuration of the top names no modes and no ``brc_lane`` macro yet, so
the run used a configuration of our own in the build folder with the two
modes, ``brc_lane`` as a macro, and port budgets for the scan ports in func
(350 ps) and for every port in shift (4 ns). The committed one stops at::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: openroad exited with 1: [ERROR ORD-2013] instance u_lane0 LEF master brc_lane not found.

The first run failed the sdc check on two counts::

    fail uncertainty/func: clk_h setup: 0 ns (above 0 and at least 0.05333); clk_q setup: 0 ns (above 0 and at least 0.10666)
    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

The uncertainty was taken as 3% of ``get_property period``, which a
generated clock does not have before timing is updated, so clk_h and clk_q
got none. The constraints now write the four periods out. The port failures
need entries in the sign-off configuration, not in the constraints: a port
with a delay must have a budget there, and the scan ports need delays in
func (and every port in shift) because the scan flops' setup arcs on D and
SI do not depend on ``scan_en``. Without them ``check_setup`` reports the
ports as unconstrained.

After the fix::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  constrained  12 of 12 items passed, 38 s
            note: 16 scan pins have no driver yet, which only an early run allows: scan_out[0], scan_out[10], ...
            note: there is no Liberty yet for brc_lane (no lib given), so its paths, unconstrained endpoints and unclocked registers were not judged
    PASS  sdc          21 of 21 items passed, 38 s
    figures: exceptions=15 excepted_endpoints=337 max_delays_ns=13.556
    SIGNOFF PARTIAL metope_brc (not signed off): 4 passed; not applicable: placement

The run took 40 s. On the placed top it also judged the taps (placement,
2 of 2, 8,020 cells on rows) in 25 s. With views of the lane written by
``make top-lane-abstract`` (slow, typical and fast), constrained judged 19
items and passed, with 2,632 timed endpoints.

The 16 undriven scan pins are the lanes' chain outputs, which the lane ties
low until its chains are stitched.
