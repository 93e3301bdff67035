top_place_1: first placement of the top
=======================================

The synthesized top went through the floorplan of top_floorplan_1 and
ORFS placement (``make top-place``) on a lane abstract of 137.106 x 62.91
um, written from the lane flow's placed database. The column is 8.10 um
wide. East pins were in three blocks from the south (``acq_data[95:0]``,
then ``trig_data`` and the phase pins, then ``acq_data[191:96]``), and the
grid used full via arrays.

.. image:: top_place_1.png

The lanes are hatched, APB and control registers (magenta) sit at the north
end, the clock generator (orange) at the middle, and the output registers
along the east edge.

Placement and timing were clean::

    [INFO FLW-0935] Fixed 53 west port buffers in the strip.
    [INFO FLW-0944] Chain 18 holds 413 flops.
    [INFO FLW-0944] Chain 17 holds 195 flops.
    [INFO DPL-0313] Found 0 cells in wrong regions.
    clk_s  worst setup slack 224.9 ps, total negative 0.0 ps
    clk_h  worst setup slack 722.2 ps, total negative 0.0 ps
    clk_q  worst setup slack 673.5 ps, total negative 0.0 ps
    pclk   worst setup slack 5373.7 ps, total negative 0.0 ps
    utilization:              52.7% (target 52%, tolerance 3.0 points)

But the global placer had to inflate the cells by 70% for routability, and
a global route of the placed top, run by hand with the platform's 0.25 layer
adjustment, did not converge in 50 iterations (21 minutes)::

    [INFO GPL-1005] Routability final weighted congestion: 2.2357
    [INFO GPL-1014] Final placement area: 1837.56 (+70.08%)

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              113168         64821           57.28%             0 /  2 / 157
    M5               83169         42722           51.37%             1 /  2 / 71
    M6              366668         60388           16.47%             4 /  1 / 997
    M7              689867        156984           22.76%             1 /  2 / 130
    Total          1429318        395799           27.69%             8 /  9 / 1397
    [INFO GRT-0018] Total wirelength: 262550 um

The overflow lay between x = 120 and 146 um, that is, over the last 18 um
of the lanes and in the column, and three quarters of it was horizontal on
M6. Over a lane the top has only M6 and M7, so every net that climbs to M7
over the lanes for its vertical run needs M6 there. The report named the
reasons, which top_place_2 removes:

- 96 nets of the summed word each ran to a trigger pin at the middle and
  to acquisition pins in both halves of the east edge;
- the lane connections filled the 1.6 um of each M8 strap with landing
  pads on M6 and M7 at every lane strap, and the rails' stacks to M7 made a
  0.8 um wall of pads on M3 to M6 down the column.

A column of 11.0 um (about 39% utilization) on an earlier lane abstract
routed with 8 overflows, which confirmed that the overflow came from the
routing supply at the column's edge. We kept the column at 52% and cut the
demand instead.

Not run: clock tree, detailed routing, hold, IR drop.
