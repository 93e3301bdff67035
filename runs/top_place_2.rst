top_place_2: output pins grouped, grid vias trimmed
===================================================

The east pins now stand in groups of three, one for each bit of the summed
clk_h word (``trig_data[i]``, ``acq_data[i]``, ``acq_data[96 + i]``), and the
power grid uses one cut a layer from the rails up to M7 and two rows of cuts
where the lanes' M5 straps meet M8. Everything else is as in top_place_1:
the lane abstract of 137.106 x 62.91 um, the 8.10 um column and the func
constraints (``make top-place``, ``make top-timing``, ``make
top-utilization``).

.. image:: top_place_2.png

.. image:: top_place_2_column.png

The lanes are hatched. APB and control registers (magenta) sit at the north
end, the clock generator (orange) at the west side of the column level with
the midpoint of the lanes' clock pins, and the summation, trigger and
acquisition registers (green, cyan and yellow) along the east edge, each
sample beside its pins. The second picture is the column from y = 110 to
160 um, with the middle channel.

Cause and fix
-------------

In top_place_1 the global route probe overflowed at the boundary between
the lanes and the column, mostly on M6. Two things caused it. Bit i of the
sum went to a trigger pin in the middle of the east edge and to two
acquisition pins, one in the south half and one in the north half, so 96
nets ran the height of the die. And the grid's via arrays left landing
pads on the layers that the top needs there: the lane connections filled
the 1.6 um of every M8 strap with M6 and M7 pads at each lane strap, and
the rail stacks left a 0.8 um wall of pads on M3 to M6 down the column.

Ten-iteration global routes of the same placement, one fix at a time::

    placement as top_place_1           overflow 2097 (H 1349, V 748)
    lane vias two rows deep            overflow 1284 (H 525, V 759)
    and one cut a layer to M7          overflow  780 (H 307, V 473)
    and east pins grouped (this run)   overflow  106 (H 63, V 43)

The full route of this run, with the platform's 0.25 layer adjustment and
no clock tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               90441         30043           33.22%             0 /  0 /  0
    M3              126287         64104           50.76%             0 /  0 /  0
    M4               86485         22515           26.03%             0 /  0 /  0
    M5               93115         43467           46.68%             0 /  0 /  0
    M6              376288         38572           10.25%             0 /  0 /  0
    M7              690089        124716           18.07%             0 /  0 /  0
    Total          1462705        323417           22.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 209468 um

Figures
-------

=============================  ===============  ===============
figure                         top_place_1      top_place_2
=============================  ===============  ===============
clk_s worst setup slack        +224.9 ps        +221.3 ps
clk_h worst setup slack        +722.2 ps        +729.5 ps
clk_q worst setup slack        +673.5 ps        +672.6 ps
pclk worst setup slack         +5373.7 ps       +5372.0 ps
failing endpoints, setup       0                0
global route overflow          1,397            0
global route wirelength        262,550 um       209,468 um
cells in the column            10,010           9,859
cell area in the column        1,105.5 um2      1,094.1 um2
utilization                    52.7%            52.1%
=============================  ===============  ===============

Timing is at SS with placement parasitics, ideal clocks, 5% derates and the
setup uncertainty of 3% of each period. The worst paths::

    clk_s  u_reset_gen.rst_s_n to u_lane0/rst_s_n     slack +221.3 ps (lane setup 415 ps)
    clk_h  u_reset_gen.release_h to rst_h_n (clk_s)   slack +729.5 ps
           u_lane0 to u_sum.g_sample[7].sample[8]     arrival 930.2 ps, slack +756.9 ps
    clk_q  u_reset_gen.release_q to rst_q_n (clk_s)   slack +672.6 ps
    ports  band*_ovr to u_lane*/smp_ovr               slack +423.4 ps
           rst_n to u_reset_gen.rst_capture           slack +329.2 ps
           trig_data[17]                              slack +769.2 ps

``check_power_grid`` finds VDD and VSS connected, the placement check is
clean, and the utilization check passes at 52.1%.

Not run: clock tree, detailed routing, hold at the fast corner, timing with
propagated clocks, IR drop. The lane figures rest on an abstract written
by ``make top-lane-abstract`` from the lane flow's placed database with
placement parasitics, so every path into or out of a lane is an estimate.
