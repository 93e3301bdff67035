lane_place_1: first placement of the lane
=========================================

The committed lane RTL at TAPS 4 went through synthesis, the floorplan of
the implementation notes (140.076 x 62.91 um), global and detailed placement
(``make lane-place``). Timing is the lane's own report
(``make lane-timing``): the func constraints with scan_en held low, SS
libraries only, placement parasitics, ideal clocks, 5% derates, 10% on the
SRAMs, and the setup uncertainty of 3% of each period.

.. image:: lane_place_1.png

Cells are coloured by block: branches magenta, input register blue, capture
green, configuration slave red, active coefficients purple, Horner steps
yellow, weight multiplies cyan, clk_h output register dark green. The data
flows from the west pins through the branches to the east pins, and the
configuration slave sits at the coefficient SRAM's pin edge.

Global placement::

    [INFO GPL-1005] Routability final weighted congestion: 1.1363
    [INFO GPL-1004] Minimum Feasible Density        0.6400 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 3840.21 (+3.64%)

Detailed placement moved no cell more than 1 um and left no violation.

SLVT share
----------

Synthesis left 41.6% of the cells in SLVT, and 35.8% were still SLVT after
global placement, against the limit of 32%. Most SLVT cells had more setup
slack than they needed (about 2,300 with 150 ps or more), so a recovery step
after detailed placement swaps the cells with the most slack to their LVT
twins until 30% of the logic cells are SLVT, which leaves room for later
repair::

    vt_recover: 2030 cells to LVT, 0 restored, SLVT 30.0% of 27132 cells (target 30%),
                worst slack 31.0 -> 31.0 ps

Figures
-------

=============================  =================  =================
figure                         before recovery    after recovery
=============================  =================  =================
clk_s worst setup slack        +31.0 ps           +31.0 ps
clk_h worst setup slack        +465.7 ps          +465.7 ps
clk_q worst setup slack        +467.4 ps          +467.4 ps
failing endpoints, setup       0                  0
worst hold slack (ideal)       +16.5 ps           +16.5 ps
SLVT, share of all cells       35.8%              28.7%
utilization                    57.67%             57.67%
=============================  =================  =================

The utilization counts 28,385 cells (3,520.1 um2, taps included) over
6,104.2 um2 of rows.

Worst paths
-----------

Every clk_s path near the limit is in the branch multiply stage, from a
pre-add or tap register into the product halves' registers (edge E+1 to
E+2). The worst::

    start   u_input/g_pair[0].sum_q[5]          pre-add sum s_0, bit 5
    end     u_branch2/g_tap[0].low_q[21]        branch 2, tap 0, low product half
    depth   18 cells, data arrival 799.6 ps, slack +31.0 ps

The first 140 ps of it are the launch and one BUFx2 that drives the sample
bit into 22 partial product gates (165 ps slew). The remaining 16 cells are
the 13 x 10 bit partial product sum. clk_h paths are the output register to
``prod_data`` (one cell), and clk_q paths come from clk_s registers into the
capture word and ``ctl_ovr`` (up to three cells).

Routability
-----------

A global route of the placed database on M2 to M5, run by hand outside the
flow with the platform's 0.25 layer adjustment and no clock tree, found no
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              166635         74537           44.73%             0 /  0 /  0
    M3              223642         70196           31.39%             0 /  0 /  0
    M4              173077         29530           17.06%             0 /  0 /  0
    M5              163875          5489            3.35%             0 /  0 /  0

Checks
------

``make lane-checks`` and ``make lane-rules`` passed on the globally and the
detail placed databases. The early sign-off run on the global placement
reached SIGNOFF PARTIAL, with the lock, placement (taps), constrained,
exceptions and sdc checks passed. It used a configuration of our own with
the modes, the port budgets and a design file, since the lane's committed
sign-off configuration does not yet name them.

Not run: clock tree, routing, hold at the fast corner, timing with
propagated clocks. The hold figure rests on ideal clocks and says little.
