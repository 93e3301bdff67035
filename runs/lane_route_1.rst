lane_route_1: the first routed lane and its first sign-off
==========================================================

The lane of lane_cts_1 (own divided trees, chains along the leaves) went
through global and detailed routing, fill, extraction and the GDS in the
base variant, and then through a whole sign-off run in both modes
(``signoff run signoff/brc_lane.toml --out build/signoff_lane_1``).

.. image:: lane_route_1.png

Registers are coloured by block: branches yellow, weight multiplies green,
Horner steps dark green, active coefficients magenta, capture cyan,
configuration slave red, output packing blue.

Routing
-------

The first global route of this lane overflowed M4 in a column of cells at
x = 60 um, under the coefficient SRAM::

    M4              172097         40580           23.58%             1 /  0 / 18
    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Horizontal congestion ... capacity:15 usage:16 overflow:1
        bbox = (59.8500, 2.8500) - (60.4200, 3.4200)

The strip under both SRAMs carries the coefficient bus west and the
datapath east on M2 and M4 alone, and an M5 strap stands at x = 59.7 um
with its via stacks down to the M2 rails. M4 was at 24% over the whole
lane, so its reserve went from 25% to 20% in the global route's hook, and
the route then had no overflow (M2 50%, M3 38%, M4 24%, M5 7%). Detailed
routing went from 5,672 markers to none in seven passes::

    [INFO DRT-0199]   Number of violations = 5672.
    ...
    [INFO DRT-0199]   Number of violations = 0.

============================  =========  ==============================
stage                         time (s)   result
============================  =========  ==============================
tree, repair (4_1_cts)        45         1,075 hold buffers
global route, repair (5_1)    376        no overflow, 375 hold buffers
detailed route (5_2)          624        0 violations, 0 antenna
fill cells, final report      109        SPEF from OpenRCX
GDS                           9
============================  =========  ==============================

Timing
------

The lane's own reports (``make lane-timing`` and ``lane-clocks`` on
6_final.odb with its SPEF, functional mode, ``scan_en`` held low):

=======  ==========  ==========  ==========  ==========
clock    setup SS    hold SS     setup FF    hold FF
=======  ==========  ==========  ==========  ==========
clk_s    +42.2 ps    +32.7 ps    +260.6 ps   +8.0 ps
clk_h    +451.7 ps   +35.9 ps    +541.6 ps   +11.5 ps
clk_q    +285.6 ps   +36.1 ps    +473.8 ps   +10.7 ps
=======  ==========  ==========  ==========  ==========

=======  ====================  ====================
clock    SS mean (range), ps   FF mean (range), ps
=======  ====================  ====================
clk_s    274 (245 to 325)      175 (147 to 216)
clk_h    98 (96 to 100)        62 (60 to 64)
clk_q    184 (141 to 233)      127 (91 to 163)
=======  ====================  ====================

The worst alignment was -82.5 ps at SS (``u_config.shadow[210]`` to
``u_coef.tap[136]``, clk_q to clk_s) and -56.6 ps at FF, within 100 ps.

Sign-off
--------

The run took 7 minutes 45 seconds and ended in SIGNOFF FAIL with 20 checks
passed, among them placement, grid, routing, drc, lvs, ir, power, bench,
coverage, mutants, sdc, constrained and exceptions. What failed:

==============  ===============================================  ===========================================
check           figure                                           cause, and what follows
==============  ===============================================  ===========================================
electrical      5 pins up to 350 ps against 320 ps, SS           long single-load nets; repair after global
                                                                 route now keeps 15% slew in hand
slack           output hold -49 ps (260 outputs) and hold        shift mode had one clock for three pins, so
                -45 ps (77 endpoints), shift mode                prod_data counted from the clk_s registers'
                                                                 mean; now a clock of its own on each pin,
                                                                 and no hold from clk_q or clk_h into clk_s
                                                                 in shift mode, where only D inputs see it
clocks          port skew 50.1 ps against 44.4 ps, clk_s, SS     the capture group's gate lies west of the
                (``u_capture.group_data[38]`` at 324.5 ps,       SRAMs, and its wire runs south of them; the
                mean 274.4 ps)                                   two delay buffers above it now go
crossings       546 crossings between clk_s and the divided      the configuration needs the three clocks
                clocks unlisted                                  declared related
equiv, rtl      4 scan outputs and 2,810 registers' next         the configuration needs the chains and
                states differ                                    ``scan_en`` under [[inserted]]
gatesim         14 of 16 runs fail, on the synthesized           not the layout: it fails alike on
                netlist as on the final one, from random starts  1_2_yosys.v
record          no row in runs/signoff.csv
==============  ===============================================  ===========================================

``scan_out`` also moved to count from clk_h in both modes, because every
chain ends on clk_h flops.

Not run: the scan shift simulation and the views on this database.
