handoff_4: hand-off views of rebuild_7 against flat timing
==========================================================

``make handoff HANDOFF_THREADS=4`` ran on rebuild_7's build (lane ``base``,
top ``eco7``) at 7841357, beside the top's release run, in 24 min. The
lane's views are those that the build wrote, and the top's were measured
in flat timing of the routed design (85004dd). Every view was read back,
and the comparison of every arc with flat timing then failed on the lane's
views, so the views stay in ``build/handoff.part`` and ``build/handoff`` was
not replaced.

Read-back
---------

::

    handoff_netlist: metope_brc_func.sdc, SS, worst setup slack 24.0 ps
    handoff_netlist: metope_brc_func.sdc, SS, worst hold slack 26.3 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst setup slack 5263.2 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst hold slack 6.2 ps

The functional figures equal the top's sign-off. In shift mode the
read-back had given +33.5 ps of hold on rebuild_6 where sign-off gave
+26.4 ps. The cause was the kit's ICG Liberty: with ``scan_en`` held at 1,
its falling CLK to GCLK arc's condition ``(ENA) + (!ENA * SE)`` is true,
and OpenSTA then disables the default arc set that holds the rising arc,
so 263 of the top's 716 register clock pins had no rising edge and every
register behind a clock gate went untimed. The sign-off command reads the
SEQ libraries without that condition. The read-back now does the same and
fails if a register clock pin misses an edge of its clock, and on
rebuild_6 it gave +26.4 ps, equal to sign-off, with the worst path equal
at all 48 points.

On rebuild_7 the read-back gives +6.2 ps where sign-off gives +9.6 ps, on
a path from ``scan_in[18]``. The port budgets count from the register
nearest the mean clock arrival. In sta the lanes' clock pins count among
the registers, so the read-back picks another reference register than
sign-off does in OpenROAD, where the lanes are hardened blocks. We tried
the read-back with the port delays that OpenROAD writes from the flow's
SPEF: it gave +12.5 ps, because sign-off, which extracts afresh, picks
``u_acq_pack.acq_data[155]`` and the flow's SPEF ``acq_data[145]``. The
read-back reads the constraints as a chip's sta run will, so we left it so,
and the integration notes give the difference.

Comparison
----------

=============  =====================================  =====================================
mode, corner   lane views (5,888 arcs)                top views (1,868 arcs)
=============  =====================================  =====================================
func SS        437 over 3 ps, largest 22.2: FAIL      none over, largest 0.6: pass
func FF        551 over 3 ps, largest 28.7: FAIL      none over, largest 0.8: pass
shift SS       1,490 over 3 ps, largest 29.9          600 over 3 ps, largest 16.5
shift FF       1,230 over 3 ps, largest 28.7          584 over 3 ps, largest 9.6
=============  =====================================  =====================================

Shift mode is reported and does not fail: the lane's views are measured
in functional mode with ``scan_en`` free, and the top's in functional mode.

In func mode the lane's misses are:

- ``prod_data`` into the top's summation: setup up to 22.2 ps at SS and
  28.7 ps at FF (320 and 334 arcs), hold up to 12.4 and 7.6 ps. The lane's
  BUFx2 output buffers drive long top nets, whose wire delay and slew a
  table measured with a lumped load cannot carry (views_1, boundary_1).
- ``scan_out`` setup up to 4.2 ps (SS) and 4.9 ps (FF), ``ctl_ovr`` setup
  3.6 ps at FF.
- 31 input arcs at SS, 3.3 to 5.6 ps (``ctl_switch``, ``rst_q_n``,
  ``rst_h_n`` hold, ``ctl_frame``, ``ctl_set``, ``cfg_sel``, ``cfg_write``,
  ``cfg_wdata`` hold), where the top's slew reaches a lane pin over a
  resistive net. Every input arc is within 3 ps at FF.

The largest pessimism is 42.8 ps on lane 1's ``rst_s_n`` hold at SS.

``make hold-census TOP_VARIANT=eco7`` counts 519 top hold buffers
(37.8 um2) against 467 (34.0 um2) in rebuild_6: 301 on ports, 115 on
crossings, 102 on scan links and one on a path within a clock. The base
flow added 321 of them and the fast functional round 198. The lane's 2,395
are unchanged. The census listed only five ECO rounds, so it failed on a
buffer of ``eco6`` until it took all seven.

Not checked: the typical corner.
