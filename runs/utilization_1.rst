utilization_1: one definition and one rule for both levels
==========================================================

Until now the lane was judged by its floorplan rules (55% to 61% at
placement, up to 65% from the tree on) and the top by its own script after
routing (52% within 3 points), and the two scripts differed in what they
left out. We measured both levels at every stage of the current build with
the new ``scripts/utilization.tcl``, which both levels now share, and
propose one rule for the two.

Definition
----------

Standard-cell area over the area of the rows that can take cells. Taps,
endcaps, tree, repair, port and hold buffers and ECO repeaters count. Fill
and decap do not. Row stretches under a macro or its halo, a hard placement
blockage or an exclusive region are left out, and so are the cells on them.
Soft and partial blockages stay in, because repair may use them. For the
lane nothing changes. At the top the keep-outs are soft blockages and one
exclusive region, so the figures equal those of the old top script from
detailed placement on.

Figures
-------

The lane of rebuild_3 (``base``) and the top of top_eco_5, whose placement
comes from the same build (``base/3_place``) and whose ECO rounds are
``eco1`` to ``eco4``:

=====================  ===========  ==========  ===========  ===========
database               lane (um2)   lane        top (um2)    top
=====================  ===========  ==========  ===========  ===========
floorplan              3,519.7      58.05%      1,034.1      44.78%
placed (``3_place``)   3,506.1      57.82%      1,103.5      47.78%
tree (``4_cts``)       3,749.5      61.83%      1,147.8      49.70%
global route           3,776.9      62.29%      1,174.7      50.86%
routed (``6_final``)   3,776.9      62.29%      1,174.7      50.86%
eco1                                            1,218.6      52.77%
eco2                                            1,225.3      53.05%
eco3                                            1,264.8      54.77%
eco4 (final)                                    1,312.3      56.82%
=====================  ===========  ==========  ===========  ===========

Rows that can take cells: 6,063.8 um2 in the lane, 2,309.5 um2 at the top.
The top's floorplan figure adds the column's taps to the synthesized cells,
because its keep-outs become an exclusive region only after global
placement, and the script reads 30.0% on the floorplan database itself.

Growth by group, from the script's breakdown (um2):

=========================  ==========  ==========  ==========
step                       group       lane        top
=========================  ==========  ==========  ==========
placement                  repair      +91.8       +81.1
                           logic       -105.4      -11.7
tree stage                 tree        +103.7      +34.0
                           hold        +126.8      +9.8
                           logic       +12.9       +0.4
global route               repair      +16.7       +26.6
                           hold        +9.9
                           logic       +0.9        +0.4
ECO rounds                 hold                    +114.9
                           repair                  +11.7
                           repeaters               +10.6
                           tree                    +0.4
=========================  ==========  ==========  ==========

From placed to routed the lane grows 270.8 um2 (4.47 points) and the top
71.2 um2 (3.08 points) before its ECO rounds and 208.8 um2 (9.04 points)
after them. 113.7 um2 of the ECO rounds' hold buffers come from clock skew
(hold_census_1).

Rule
----

- The placed database (``3_place``) lies within 3 points of the target that
  its floorplan was sized for: 58% for the lane, 52% for the top.
- Every later database, the ECO rounds included, stays at or below the
  level's routability limit: 62.6% for the lane, 56.82% for the top.
- The routed figure is printed at both levels.

The tolerance is the placement step's own change, which the floorplan can
estimate only from an earlier run. The top's placement added 81.1 um2 of
port and repair buffers and resized or removed 11.7 um2, a net 69.4 um2 or
3.0 points of its rows. The lane's added 91.8 um2 and removed 105.4 um2, a
net 0.2 points. The tolerance takes the larger, 3 points.

Each limit is the densest clean route of its level on record. lane_route_3
routed the lane at 62.6% with 2,105 hold buffers, no overflow and no
violations. The top of top_eco_5 was routed from scratch at 50.86% and
brought by four incremental ECO routes to 56.82%, each with no violations,
and passed sign-off's DRC. The top's limit therefore comes from the very
run it judges and leaves no margin. A figure above a limit needs a routing
trial before it is accepted. The limits are not failure points: no run has
failed to route on its mean utilization alone, and the top's one global
route failure (top_grt_1, 54.4%) came from 74% to 90% local density at the
north end, which a mean cannot catch.

Result
------

``make check-utilization TOP_VARIANT=eco4`` on the current build, with
each database's lines cut to the figure and the verdict::

    == LANE build/brc_lane/results/asap7/brc_lane/base/3_place.odb
    utilization:              57.82%
    UTILIZATION PASS
    == LANE build/brc_lane/results/asap7/brc_lane/base/6_final.odb
    utilization:              62.29%
    UTILIZATION PASS
    == TOP build/metope_brc/results/asap7/metope_brc/base/3_place.odb
    utilization:              47.78%
    UTILIZATION FAIL: 47.78% placed is more than 3 points from 52%
    == TOP build/metope_brc/results/asap7/metope_brc/eco4/6_final.odb
    utilization:              56.82%
    UTILIZATION PASS
    check-utilization: FAIL TOP:3_place.odb

The lane passes at both stages. The top misses at placement, because its
column (8.91 um, 165 sites) was widened to hold 52% after routing and the
ECO rounds. We leave the miss in. To meet the rule, the column would take
1,103.5 / 0.52 = 2,122 um2 of rows, or 152 sites (8.21 um), for about 52%
placed. At that width the routed top before its ECO rounds would reach
about 55.2%, and with this build's ECO growth about 61.7%, over the limit.
Without the 113.7 um2 of skew-caused ECO hold buffers it would reach about
56.3%, under it. The column and the skew are therefore one decision, which
this run does not take.

The tightened limit fails as it should. With ``UTIL_LANE_LIMIT=60`` the
lane's floorplan rules and the judge both stop on the routed lane::

    floorplan_rules: FAIL utilization: 62.29% is outside 0 to 60%
    UTILIZATION FAIL: 62.29% is over the routability limit of 60%
    check-utilization: FAIL lane-rules LANE:6_final.odb TOP:3_place.odb

Not done here: no database was rebuilt and no column width was tried. The
top's floorplan figure is computed from the groups and not read from a
database. The lane's limit is taken from the record of lane_route_3, whose
database no longer exists.
