lane_place_2: placement of the carry-save lane at TAPS 5
========================================================

The committed lane RTL at TAPS 5, synthesized flat (lane_synth_2), went
through the floorplan of the implementation notes (137.106 x 62.91 um) and
placement, with the same scripts and settings as lane_place_1. Timing is the
lane's own report: func constraints with scan_en held low, SS libraries,
placement parasitics, ideal clocks, 5% derates, 10% on the SRAMs and the
setup uncertainty.

.. image:: lane_place_2.png

A flat netlist names only its registers by block, so the picture colours
the registers: branches yellow, active coefficients magenta, capture cyan,
configuration slave red, Horner steps dark green, weight multiplies green,
clk_h output register blue. The branches fill the west part and the strip
under the SRAMs, the configuration slave sits at the coefficient SRAM's pin
edge, and the output register lines the east edge.

Global placement::

    [INFO GPL-1005] Routability final weighted congestion: 1.1022
    [INFO GPL-1004] Minimum Feasible Density        0.6300 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 3718.10 (+4.40%)

Detailed placement moved no cell more than 0.9 um. The SLVT recovery had
nothing to do::

    vt_recover: 0 cells to LVT, 0 restored, SLVT 6.6% of 24183 cells (target 30%),
                worst slack 76.4 -> 76.4 ps

Figures
-------

=============================  ==================  ==================
figure                         lane_place_1        lane_place_2
=============================  ==================  ==================
RTL, TAPS, synthesis           first, 4, kept      carry-save, 5, flat
outline (um)                   140.076 x 62.91     137.106 x 62.91
cells (taps included)          28,385              25,356
cell area (um2)                3,520.1             3,429.3
utilization                    57.67%              57.94%
SLVT, share of all cells       28.7%               6.3%
clk_s worst setup slack        +31.0 ps            +76.4 ps
clk_h worst setup slack        +465.7 ps           +464.5 ps
clk_q worst setup slack        +467.4 ps           +449.8 ps
failing endpoints, setup       0                   0
worst hold slack (ideal)       +16.5 ps            +14.8 ps
=============================  ==================  ==================

Worst paths
-----------

The clk_s paths nearest the limit end in the branches' last stage, the
carry-propagate add of the carry-save sum with rounding and saturation. The
worst::

    start   u_branch2.second_q[3]      branch 2, carry-save sum register
    end     u_branch2.value[12]        branch 2 output v_2, bit 12
    depth   17 cells, data arrival 762.1 ps, slack +76.4 ps

Two placement buffers sit on it: a BUFx6f whose next cell takes 85 ps on its
wire, and a BUFx3 that drives the saturation select into 18 output bits
(62 ps). The next group, from branch 0, has 14 cells and +126 ps. The first
path of another kind is ``rst_s_n`` into the active tap registers (5 cells,
+123.5 ps). clk_h paths are the output register to ``prod_data`` (one cell),
and clk_q paths are clk_s registers into the capture word and ``ctl_ovr``
(up to three cells).

SRAM hold
---------

With the FF libraries and ideal clocks, 312 of the 340 SRAM inputs miss hold,
by 16.5 ps at worst (coefficient SRAM 261 of 265, capture SRAM 51 of 75).
One or two buffers an input would mend that before the tree's skew, well
inside the room kept for five.

Checks
------

``make lane-checks`` and ``make lane-rules`` passed on the globally and the
detail placed databases. The early sign-off run on the global placement
reached SIGNOFF PARTIAL (lock, placement, constrained, exceptions and sdc
passed, 11,762 timed endpoints), with a configuration of our own as in
lane_place_1.

Not run: clock tree, routing, hold at the fast corner, timing with
propagated clocks and a global route of this database.
