release_1_0: Metope-BRC 1.0
===========================

Release 1.0 is commit 6feb634 on main. It holds the frozen RTL at TAPS 5,
both levels routed to GDS with their constraints, floorplan, clock trees,
power grid and five ECO rounds, the testbench, our checks and the hand-off
targets. The commits that followed it up to dd2314f added only documents and run
records.

It rests on rebuild_6, ``make signoff SIGNOFF_RECORD=--record`` from a
clean clone of 6feb634:

- SIGNOFF PASS at ``brc_lane`` (28 checks) and ``metope_brc`` (29), and
  with ``--release`` at each level (29 and 30).
- Every own check passes except the placed top's utilization (47.78%
  against 52% within 3 points), which stands in ``signoff/pending``, so
  ``make signoff`` ends with ``checks: FAIL check-utilization`` and exits
  non-zero.
- At the release bars the benches catch 16 of the 20 control mutants (80%),
  where 14 (70%) are needed. Lane mutants 91 and 96 survive, because only
  the lane-port bench catches them and a release run does not count it.

The tag is not part of what lands on main, so it is made in a checkout:

::

    git tag -a v1.0 6feb634 -m "Metope-BRC 1.0, rebuild_6"

A clean ``make signoff`` of dd2314f (the README of 1.0 on top of 6feb634),
run on another machine of the same kind, gave rebuild_6's figures again to
the last digit. It took 3 h 50 min there and exited with status 2 on the
pending top utilization.

Known limits of 1.0, taken up after it (views_1, rebuild_7, handoff_4):

- The lane's Liberty views read the lane's inputs up to 44 ps better than
  flat timing, and the top's views were 8 to 33 ps optimistic on setup and
  hold at SS. The top's sign-off on the lane views gave +53.1 ps of setup
  where flat timing gave +7.4 ps.
- The hand-off read-back gave +33.5 ps of shift hold at SS where sign-off
  gave +26.4 ps.
