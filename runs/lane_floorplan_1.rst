lane_floorplan_1: SRAM halo, outer rails and the north edge
===========================================================

The first lane floorplans took four short runs, each stopped at the first
fault.

The macro placer, which ORFS runs after our own macro script, checks fixed
macros with its own halo, 10 um by default, and rejected the SRAMs::

    [ERROR MPL-0006] Found macro that does not fit in the core.

With MACRO_PLACE_HALO at our row halo of 2 um, it only finds both SRAMs fixed
and stops (MPL-0017, MPL-0013).

With the rows on the whole outline (CORE_AREA equal to DIE_AREA), pdngen
dropped the vias of the outer rails, whose shapes reach past the outline,
which left the south VSS rail joined to nothing::

    [WARNING PDN-0195] Removing 3925 via(s) between M1 and M2 at (70.6590 um, 0.0010 um) for VSS
    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (0.3000 um, 0.0010 um) for VSS

The rows now stop one row short of the north and south edges and four sites
short of the pin edges. That put the SRAMs, still at the outline's edge,
outside the rows::

    [ERROR MPL-0034] Cannot place u_config/u_capture_ram/u_ram at (34.992, 20.64)
                     (51.712, 62.64), outside of the core (0.216, 0.27) (141.102, 62.37).

The SRAMs now sit flush with the north edge of the rows. The outline is 233
rows tall (62.91 um), so that the rows end at 62.64 um, a multiple of the
0.048 um M4 pitch, and the SRAMs' M4 pins fall on the tracks. The fourth run
placed both SRAMs, cut 231 rows into 412 segments, inserted 824 endcaps and
413 taps, and built the grid with no warning.

These floorplans were built from a copy of the lane RTL taken just before it
was committed, which matches the committed files. Only the floorplan faults
are recorded from them.
