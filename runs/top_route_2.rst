top_route_2: the top routed to GDS, and its first whole sign-off
================================================================

With the strip's M7 pair moved west (top_route_1), the top ran from
synthesis to GDS on the routed lane's views in 28 min 41 s on 8 threads
(``make top-place top-cts top-grt top-route top-final top-gds``, variant
``base``). Global route ended without overflow, and detailed routing
converged in 12 iterations::

    [INFO DRT-0199]   Number of violations = 4807.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The GDS holds the four lanes from the lane flow's GDS (52 MB). The flow's
routing picture (written by the final report, ``runs/top_route_2_routing.png``)
shows the column's vertical nets on M7 over the east third of the lanes.

Sign-off
--------

The whole run (``signoff run signoff/metope_brc.toml -j 8``, 20 min 7 s,
build ``signoff/metope_brc``) passed 22 checks, DRC, LVS, IR drop, levels
and the goals among them, and failed eight::

    FAIL  structure    unread_input: paddr[0], paddr[1]
    FAIL  slack        setup/func/SS: -0.037987 ns, u_frame_ctrl.ctl_frame$_SDFF_PN0_/QN to u_lane0/ctl_frame
                       hold/func/FF: -0.000961 ns, u_clock_gen.divide_q$_DFF_P_/QN to u_reset_gen.rst_capture$_DFF_P_/SI
    FAIL  electrical   slew/func/SS: 194 pins over; worst _08712_/A 0.9111 ns (at most 0.32)
                       capacitance/func/SS: 1 pins over; worst place1015/Y 104.2 fF (at most 92.16)
    FAIL  equiv        4 of 344 outputs differ from the synthesised netlist: scan_out[16] ... scan_out[19]
    FAIL  crossings    84 crossings with no [[crossing]] entry
    FAIL  clocks       port_skew/func/SS/clk_s: 0.062912 ns (at most 0.044444), u_reset_gen.phase_load$_DFF_P_/CLK
    FAIL  rtl          4 of 344 outputs differ from the RTL: scan_out[16] ... scan_out[19]
    ERROR record       runs/signoff.csv has no row for metope_brc

Causes and fixes
----------------

- structure, equiv, rtl and crossings were gaps in the configuration: the
  unused byte-address bits, the inserted scan and the APB bridge's
  crossings were not listed. With them listed, the four checks pass on the
  same database (``--only crossings,structure,equiv,rtl``, build
  ``signoff_top_cfg``).
- The slew misses are long column nets and lane outputs (``prod2[87]``
  from a lane's BUFx2 over 68 fF). Repair after global route had fixed
  them, but legalization then moved the buffers it put over the lanes up
  to 150 um back into the column, where they no longer split their nets,
  and the following route showed 148 misses again. The setup miss is one
  of them: ``ctl_frame`` drives the four lanes from one INVx4 with an
  824 ps slew at lane 0. Repair after global route now runs again on each
  new route until it finds no miss (run top_route_3).
- Port skew: the top has only 13 clk_s registers, and the mean that the
  port budgets count from includes the two divider flops, which take clk_s
  ahead of the tree. The reset generator's leaf, which holds the port
  registers of ``rst_n`` and of scan chain 16, lies 63 ps after that mean.
  The ECO stage gives those registers a leaf of their own from an earlier
  stage of their segment's delay chain.
- The hold miss of 1 ps is a scan path from a divider flop into
  ``rst_capture``, which the same leaf change moves 80 ps earlier.

==========================  ================
figure                      top_route_2
==========================  ================
detailed route markers      0
wire length                 170,840 um
cell area (top)             1,125 um2
setup, SS                   -38.0 ps
hold, FF                    -1.0 ps
slew misses, SS             194
power                       64.4 mW
sign-off                    22 passed, 8 failed
==========================  ================

Not run on this database: the ECO stage, and ``--record``.
