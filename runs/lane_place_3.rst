lane_place_3: the lane after the clock crossing changes, resized to 58%
=======================================================================

The lane RTL then changed its clk_s registers that the clk_h and clk_q
registers sample (hold registers that load at the odd edge, a capture group
that loads the edge before each clk_q edge). Synthesis grew from 24,366 to
24,919 cells and from 2,631 to 2,810 flops, and on the old outline the
floorplan measured 59.42%. The outline was widened from 137.106 to
139.428 um, as derived in the implementation notes, and the lane placed
again with the same scripts and settings.

.. image:: lane_place_3.png

Registers are coloured by block as in lane_place_2: branches yellow, active
coefficients magenta, capture cyan, configuration slave red, Horner steps
dark green, weight multiplies green, clk_h output register blue.

Global placement and the SLVT recovery::

    [INFO GPL-1005] Routability final weighted congestion: 1.1372
    [INFO GPL-1004] Minimum Feasible Density        0.6300 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 3799.21 (+4.15%)
    vt_recover: 0 cells to LVT, 0 restored, SLVT 9.8% of 24655 cells (target 30%),
                worst slack 124.9 -> 124.9 ps

Detailed placement moved no cell more than 1.5 um.

Figures
-------

=============================  ==================  ==================
figure                         lane_place_2        lane_place_3
=============================  ==================  ==================
synthesized cells              24,366              24,919
outline (um)                   137.106 x 62.91     139.428 x 62.91
utilization, floorplan         57.96%              58.05%
utilization, placed            57.94%              57.86%
cells (taps included)          25,356              25,919
cell area (um2)                3,429.3             3,508.5
SLVT, share of all cells       6.3%                9.3%
clk_s worst setup slack        +76.4 ps            +146.3 ps
clk_h worst setup slack        +464.5 ps           +462.2 ps
clk_q worst setup slack        +449.8 ps           +499.4 ps
failing endpoints, setup       0                   0
worst hold slack (ideal)       +14.8 ps            +16.5 ps
=============================  ==================  ==================

The clk_s gain comes from synthesis, whose mapping of the branches' last
stage changed with the new netlist, and not from the floorplan.

Worst paths
-----------

The worst clk_s path is still in a branch's last stage::

    start   u_branch2.second_q[37]     branch 2, carry-save sum register
    end     u_branch2.value[4]         branch 2 output v_2, bit 4
    depth   14 cells, data arrival 679.0 ps, slack +146.3 ps

Its carry chain takes 12 cells (about 510 ps from the register), and a BUFx3
that drives the saturation select into the output bits adds 54 ps. The next
kind is the second Horner step into the weight multiplies
(``u_horner_second.result[5]`` to ``g_weight[1].u_weight.first_q[7]``, 12
cells, +148.4 ps). clk_h paths are the output register to ``prod_data``, and
clk_q paths are clk_s registers into the capture word and ``ctl_ovr``.

Checks
------

``make lane-checks`` and ``make lane-rules`` passed on the globally and the
detail placed databases. The early sign-off run on the global placement
reached SIGNOFF PARTIAL (12,480 timed endpoints) with a configuration of our
own that adds the modes and the port budgets. With the lane's committed
configuration it fails in sdc, for want of ``[[timing.port]]`` entries and of
the shift mode.

Not run: clock tree, routing, hold at the fast corner with this netlist,
timing with propagated clocks.
