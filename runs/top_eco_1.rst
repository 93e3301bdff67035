top_eco_1: ECO rounds on the first routed top
=============================================

We wrote the ECO stage (``make top-eco``) and tried it on the first routed
top (top_route_2, variant ``base``), each try a variant of its own. The
figures come from ``signoff run --only slack,electrical,clocks`` on each
variant.

What failed
-----------

- Repair with the SPEF read: ``repair_design`` found 96 slew misses and
  inserted 42 buffers, and once routed the design had 157 pins over the
  limit, worst 1.22 ns (variant ``ecotest``). The nets it made had no
  parasitics (``EST-0027 no estimated parasitics``), so its long-wire
  buffers stood beside their drivers: ``wire1848`` at y = 163.6 um drove
  loads at y = 57 um.
- Placement parasitics instead: repair found no miss at all, since they
  take a column net at its straight length (``ecotest2``).
- Placement parasitics and ``-max_wire_length 40``: 2,023 buffers in 1,092
  nets, most of them prod buses that need none; stopped (``ecotest3``).
- A fresh global route: it leaves routed nets alone (``Routed nets: 2``),
  and repair stopped with ``RSZ-0074 Failed to build tree from global
  routes`` (``ecotest4``). Placement estimates and the SPEF together stop
  it with ``EST-0104 inconsistent parasitics state`` (``ecotest5``).

Extraction gives the column's long nets about 0.47 fF a micron of their
straight length, nearly three times the platform's 0.17 fF, because global
route takes them through the channels and over the lanes. Their wire
resistance binds too: a driver sized up to BUFx24 still left 758 ps at
the far loads of ``net1310``.

What served
-----------

The round keeps the SPEF and does not buffer through repair. A driver of a
net over its limit takes the next size of its family, round after round,
and a net still over gets BUFx6f repeaters along the line from its driver
to its loads, one for each multiple of the limit, at most three. The clk_s
port registers get a leaf of their own from an earlier stage of their
delay chain. Setup and hold repair follow (``ecotest7``)::

    [INFO FLW-0992] u_reset_gen.rst_capture$_DFF_P_ at +87.8 ps from the mean: clocked from clk_s_segment2_delay8_net through a leaf of its own.
    [INFO FLW-0995] Sizing round 1: 91 drivers of nets over a limit, 88 resized.
    [INFO FLW-0995] Sizing round 12: 26 drivers of nets over a limit, 0 resized.
    [INFO FLW-0996] 32 nets still over their slew limit, 34 repeaters.
    [INFO FLW-0993] 227 nets are routed again.

=========================  ===============  ===============
figure                     base             ecotest7
=========================  ===============  ===============
slew, pins over (SS)       194              37
worst slew (SS)            911 ps           879 ps
setup, SS                  -38.0 ps         +2.9 ps
hold, FF                   -1.0 ps          -2.4 ps (4 band inputs)
port skew, clk_s (SS)      62.9 ps          passes
detailed route markers     0                0
=========================  ===============  ===============

A second slow round takes the nets that the first one's repeaters leave
over the limit, and a fast round the hold misses at FF, so
``make top-eco-rounds`` runs slow, slow, fast on the flow's result.
The second round first stopped on repeater names that the first had
taken, and its names now carry the variant's.
