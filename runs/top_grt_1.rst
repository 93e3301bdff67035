top_grt_1: global route after the tree, and what stopped it
===========================================================

Global route of the first tree that met timing (top_cts_1 after its fix)
failed after the stock 30 iterations, with the platform's 25% reserve on
every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              126589         68652           54.23%             0 /  3 / 68
    M4               86002         30805           35.82%             1 /  0 /  8
    M5               93663         45821           48.92%             0 /  2 / 58
    M6              381371         41663           10.92%             4 /  0 / 241
    M7              700039        122118           17.44%             1 /  2 / 42
    Total          1478558        343729           23.25%             6 /  7 / 417
    [ERROR GRT-0116] Global routing finished with congestion.

The run took 11 min 42 s. Four more runs, each stopped by the next fault
below, led to the global route of top_grt_2.

The north end of the column
---------------------------

Ten-iteration global routes of the placed and the tree databases, with the
same settings, put the difference at the north end of the column::

    overflow by 20 um of height    placed    after the tree
    y = 240 to 259.7 um            0         335 (247 in the column, 88 at the lanes' edge)
    all other heights              99        193

The nets there were the APB buses (``pwdata``, ``hold_wdata``,
``access_wdata``, ``cfg_rdata``, ``access_rdata``, ``prdata``). Global
placement had filled the top 30 um of the column to 74% to 90% of its row
area, against 35% to 60% elsewhere, and the tree step added 149 cells
there: 80 hold buffers on the APB inputs, 23 BUFx24 of the tree builder's
pclk tree (1.62 um each in an 8.1 um column) and 46 cells of our trees.

Fixes, each judged on the same probe where it could be:

- Global route keeps a smaller reserve on the layers of the north end's
  buses: M3 and M4 15%, M5 and M7 10%, and M6, the only horizontal layer
  over a lane at its east edge and 6% used, 5%. It runs up to 50
  iterations, since the last misses were still falling at the 30th.
- Hold repair keeps 5 ps (20 ps before), and pclk's tree uses BUFx8.
- A partial blockage holds the top 45 um of the column to 55% during
  global placement. The north end then lies at 41% to 43%.

=====================================  ===========================
probe, ten iterations on the tree      overflow
=====================================  ===========================
25% reserve on every layer             528
M3 15%, M5 and M7 10%                  42
and M6 15%                             27
=====================================  ===========================

With all three, the tree database routed without overflow in 18
iterations (top_grt_2), against 37 before the placement blockage.

scan_en and test_mode
---------------------

With the overflow gone, the repair that follows global route stopped::

    [INFO RSZ-0034] Found 102 slew violations.
    [INFO RSZ-0038] Inserted 86 buffers in 67 nets.
    [INFO DPL-0034] Detailed placement failed on the following 51 instances:
    [ERROR DPL-0036] Detailed placement failed.

``scan_en`` was one net from its port to 720 pins over the whole column,
with a slew of 17 ns at the far SE pins, and ``test_mode`` one net of 8
pins at 480 ps. Both sign-off modes hold them constant, so neither
``buffer_ports`` nor repair had built their trees. The tree script now
builds both (see the implementation notes), and the flow times ``scan_en``
(``TOP_SCAN_EN_FREE``). A first budget of 350 ps on clk_s could not be met
at the dividers, which take clk_s 350 ps ahead of the tree (-93.3 ps at the
dividers' SE after global route, 312 endpoints), so the flow holds the tree
to the shift ports' 4 ns from the pin, since ``scan_en`` changes only
between 10 ns shift cycles.

Repair buffers over the lanes
-----------------------------

The repair still placed buffers where no row can take them::

    wire1923   98.87   65.07 net net1200   driver place1201
    wire1892   99.47  129.87 net net1086   driver place1087
    wire1908  118.10    1.35 net net1364   driver place1365

These nets run along the column (``place1201`` at y = 146 um drives gates
at y = 39 um), and global route takes some of them over the lanes on M7.
The repair puts its buffers on the route, over a lane or in a channel, and
legalization at its stock reach of 27 um failed on 56 of them. Within the
global route stage, legalization may now move a cell 150 um, which brought
them back into the column (largest move 59.3 um). The stock incremental
route of the moved buffers' nets then had not ended after 50 minutes, so
our own script repairs after global route and routes the whole design again
after each repair, in about 4 minutes each.

Not run here: detailed routing. The records of the runs are in the flow's
logs only.
