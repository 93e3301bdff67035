lane_signoff_4: the routed lane signs off
=========================================

The whole sign-off run of lane_route_3 (build ``signoff_lane_2``) failed
only ``record``, because runs/signoff.csv had no row for the lane. We ran it
again on the same routed database with ``--record`` (6 cores, 12 min 10 s,
build ``signoff_lane_3``)::

    PASS  slack        36 of 36 items passed, 151 s
    PASS  gatesim      16 of 16 items passed, 542 s
    PASS  drc          3 of 3 items passed, 698 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal those of signoff_lane_2: setup +19.4 ps at SS, hold
+7.5 ps at FF, 15.6 mW, 3,761.3 um2 of cells. The recorded row is the
reference that later runs of ``record`` compare against within 2%.

Still open at this level, outside the command's checks: clk_q's skew of
103.9 ps at SS (``make lane-clocks``, lane_route_3), over the 100 ps of the
specification. The SRAMs have typical-only views, so their paths, power and
IR drop are estimates.
