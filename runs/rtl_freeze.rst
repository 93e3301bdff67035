RTL freeze
==========

The RTL is frozen at commit de47ca7 ("Hold the lane's clk_s sources across
the divided clocks' capture edges"). ``rtl/`` and ``sim/`` are unchanged
from it at the commit that declares the freeze. ``design.json`` and
``designs/brc_lane.json`` have since changed only in their list of bench
runs and macros (330f828, f2bfed0). From here on an RTL change needs a reason from a
report, a review or a failing test, and its own run record.

What the freeze rests on:

- The bench and the lane-port bench pass at both levels, with coverage of
  99.7% of lines and 99.2% of branches at the top and 100% of both in the
  lane, and mutants caught 29/30 and 20/20 (control) at the top, 30/30 and
  17/20 in the lane (bench_2). CI runs the same checks
  (``make bench-top bench-lane``).
- The routed lane signs off (lane_signoff_4), its netlist passes the bench
  from every start (gatesim), and the top's netlist with four lane
  netlists shows the RTL's latencies, 18 and 20 clk_s cycles, across three
  resets and a coefficient switch (``make check-latency``, checks_2).
- The first full pass at both levels (top_route_2, top_eco_1, checks_2)
  called for no RTL change: its misses are in the clock trees, the column's
  routing and the constraints.

Still open and not RTL: the surviving mutants without a test (top 10,
lane 92, 96 and 107, see the README), and the phase-marker timing against
a clk_s capture (design review R12), which needs a constraint that the
locked limits do not allow.
