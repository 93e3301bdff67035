top_route_1: detailed routing stuck at the lanes' west pins
===========================================================

Detailed routing of top_grt_2 fell from 5,071 markers to 52 in five
iterations and then stayed at 52 through the stubborn-tile iterations, 16 of
them in about 20 minutes, so the run was stopped::

    [INFO DRT-0199]   Number of violations = 5071.
    [INFO DRT-0199]   Number of violations = 680.
    [INFO DRT-0199]   Number of violations = 538.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 52.
    Viol/Layer          M2     V3     M4
    CutSpcTbl            0      6      0
    Metal Spacing        2      0     14
    Short                0      0      6
    eolKeepOut           0      0     24

Cause
-----

Every marker lay at x = 0.95 to 1.07 um, in the west strip beside a lane's
band input pins (y = 33, 98, 163 and 228 um), between VSS and a band input
net::

    Metal Spacing  M4  0.9530  163.2720  net:VSS net:net1594
    Short          M4  0.9970  162.8160  net:VSS net:net1652
    CutSpcTbl      V3  0.9850  162.8160  net:VSS net:net1652

The lanes' ``smp_*`` pins are on M4 at the lanes' west edge (x = 1.08 um),
three tracks apart, and can only be reached on M4 from the strip. The strip's
M7 pair stood at x = 0.15 to 0.93 um, and each strip row's VSS rail rises to
it through a via stack whose M3 to M6 pads are as wide as the strap, so they
ended at 0.93 um. Where a pin's track met a VSS rail row, the last 0.15 um
before the pin had room for neither an M4 jog nor a V3 cut beside the pad.

Fix
---

The M7 straps move 0.1 um west (offset 0.05 um), which puts the strip's
pair at 0.05 to 0.83 um and leaves 0.25 um before the pins. The floorplan
and every later stage were run again.

=============================  ===============  ===============
figure                         top_route_1      see top_route_2
=============================  ===============  ===============
M7 pair in the strip           0.15 to 0.93 um  0.05 to 0.83 um
room before the lane pins      0.15 um          0.25 um
detailed route markers         52, stuck
=============================  ===============  ===============
