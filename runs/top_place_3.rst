top_place_3: the top on the lane after its clock tree
=====================================================

The lane grew to 139.428 x 62.91 um and now has a clock tree and stitched
chains. Its views were written from the lane flow's clock tree database
(``make top-lane-abstract LANE_STAGE=4_cts``), with propagated clocks, and
the top was placed again with no change to its own scripts. The die grew
with the lane to 148.608 x 259.74 um. The column stays 8.10 um wide.

.. image:: top_place_3.png

Figures
-------

=============================  ===============  ===============
figure                         top_place_2      top_place_3
=============================  ===============  ===============
lane views from                placed lane      lane with tree
lane outline                   137.106 x 62.91  139.428 x 62.91
clk_s worst setup slack        +221.3 ps        +81.4 ps
clk_h worst setup slack        +729.5 ps        +704.0 ps
clk_q worst setup slack        +672.6 ps        +669.0 ps
pclk worst setup slack         +5372.0 ps       +5399.6 ps
global route overflow          0                0
global route wirelength        209,468 um       208,429 um
cells in the column            9,859            9,863
utilization                    52.1%            52.1%
=============================  ===============  ===============

The clk_s figure fell because the lanes' scan outputs now have timing arcs.
The worst path is lane 3's chain 12 output, launched by a clk_h register in
the lane and carried 250 um down the column to its pin on the south edge::

    u_lane3/scan_out[0]     178.2 ps after clk_h at the lane pin
    place1136, place1135, wire544 (BUFx3, BUFx3, BUFx16f)
    scan_out[12]            arrival 430.8 ps, required 512.2 ps, slack +81.4 ps

This path carries no data in functional mode, and in shift mode it has 10
ns. The functional paths keep their margins::

    u_lane0 to u_sum.g_sample[7].sample[9]     arrival 940.1 ps, slack +751.1 ps
    trig_data[53]                              slack +790.4 ps
    band0_data[0] to u_lane0/smp_data[0]       slack +369.5 ps

The shift constraints on the same database give no setup violation and a
worst hold slack of +9.3 ps with ideal clocks. ``check_power_grid`` finds
both supply nets connected and the placement check is clean.

Not run: clock tree, detailed routing, hold with propagated clocks, IR drop.
Paths into and out of the lanes rest on the lane's views with placement
parasitics.
