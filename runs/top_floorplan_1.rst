top_floorplan_1: lane stack, keep-outs and grid of the top
==========================================================

The top's floorplan was brought up on the synthesized top (7,281 cells,
926.9 um2) with a lane abstract from the lane flow's placed database
(``make top-lane-abstract``, then ``make top-floorplan``). Five faults
showed on the way, and each changed the scripts.

.. image:: top_floorplan_1.png

The picture shows the lanes, the M8 straps (purple) and the M7 straps over
the whole die, with the column on the east.

Lanes off the row grid
   ``place_macro`` snaps a block to the M4 track grid. Lanes placed at row
   multiples moved by up to 36 nm, lane 3 ended outside the die, and a
   channel lost a row::

       [ERROR MPL-0006] Found macro that does not fit in the core.

   Lanes now start at multiples of 2.16 um, which is both 8 rows and 45 M4
   tracks, and the channels grow to the next such step (1.89 um).

Channels that pdngen cannot repair
   With M5 straps in the top's grid, as in the lane, the lanes cut every
   strap at their edges and pdngen found the channels' rails unconnected::

       [WARNING PDN-0178] Remaining channel (0.5400, 64.9190) - (144.6600, 67.1110) on M5 for nets: VDD, VSS
       [ERROR PDN-0179] Unable to repair all channels.

   The rails now rise straight to M7 straps that cross the whole die, over
   the lanes too, since the lanes stop at M5.

Rails on the die edge
   The rows first filled the core up to the die edges. pdngen trims the
   outer rails there and ``check_power_grid`` failed on both nets::

       [WARNING PSM-0038] Unconnected shape on net VSS at (142.398um, -0.009um) - (150.498um, 0.009um), layer: M2.
       [ERROR PSM-0069] Check connectivity failed on VSS.

   The rows now keep one row clear of the north and south edges.

Keep-outs
   tapcell dropped the strip's 1.08 um rows, so the rows are cut first with
   a 0.5 um minimum. Hard blockages over the strip and channels then failed
   the placement check, which counts every cell under one as out of its row,
   the fixed taps and port buffers included::

       [WARNING DPL-0004] Placed in rows check failed (2013).
       [ERROR DPL-0033] detailed placement checks failed.

   Soft blockages keep the global placer out. Four repair buffers were then
   legalized 0.05 um into the middle channel, so after global placement the
   same areas become an exclusive region. Made any earlier, the region
   stopped the global placer::

       [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Clock generator rows
   The generator's six cells were fixed with an orientation computed from
   the row index, which the one-row inset shifted, so their supply pins sat
   on the wrong rails (PSM-0038 on a 4.2 um stretch of M1). They now take
   the orientation of the row they are placed in.

The floorplan then passed: every row segment has a tap, both supply nets
connect, and the lanes sit at y = 2.16, 66.96, 131.76 and 196.56 um.
Not run here: IR drop, DRC.
