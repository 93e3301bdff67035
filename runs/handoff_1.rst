handoff_1: hand-off views of rebuild_3's lane and top_eco_5's top
=================================================================

``make handoff`` and then ``make handoff-compare`` ran at 1df5cae on the
build that top_eco_5 left: the lane of rebuild_3 (``base``) and the top's
variant ``eco4``. At 3 threads the two took 3 min 21 s while two flow
runs shared the machine. A first run of the same scripts before the commit,
on a quieter machine, took 2 min 48 s for the hand-off alone. Every view was
read back::

    top_views: 988 tool arc values measured again, largest difference 0.06 ps (prdata[4] rising_edge cell_fall)
    top_views: arcs added to 310 ports; no timing path at scan_en, test_mode, paddr[1], paddr[0]
    handoff_lef: metope_brc 149.418 x 259.740 um, 473 signal pins, VSS and VDD
    handoff_liberty: .../metope_brc/metope_brc_slow.lib, 594 arc sets, all 344 outputs timed
    handoff_netlist: .../metope_brc/metope_brc.v linked, every loaded driver annotated by .../metope_brc/metope_brc.spef
    handoff_netlist: metope_brc_func.sdc, SS, worst setup slack 19.2 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst hold slack 26.9 ps
    handoff: PASS, views of brc_lane and metope_brc (eco4) in /work/main/build/handoff

The handed-off netlist and SPEF read with the functional constraints give
the same worst setup slack at SS as the top's sign-off in top_eco_5
(+19.2 ps).

Divided-clock ports
-------------------

write_timing_model refers an arc only to a clock defined on a port. The
block's clk_h and clk_q are generated clocks on the clock muxes, so its
first view of the routed top had no arc at 308 of its 344 outputs
(``trig_*``, ``acq_*`` and the lanes' ``scan_out``) and at ``scan_in[17]``
and ``scan_in[18]``. A chip timed on it would have left those 290 data
pins unconstrained.

``flow/scripts/top_views.tcl`` now measures those arcs in the same session
as the tool measures its own: the latest arrival at each output from the
clk_s pin's rising edge at the seven loads of the tool's table, and at each
input the data delay less the capture clock latency plus the register's
margin, all without derates. The same measurement of the 988 values that
the tool did write (clk_s and pclk ports) agrees within 0.06 ps, and the
script fails beyond 1 ps.

Liberty against the routed top
------------------------------

At SS, the Liberty arc of each port against the routed top's own timing
(``report_checks`` on ``eco4`` with its SPEF and functional constraints,
derates included, port driver left out as in the views). Setup and hold
are the values at the port, from the clk_s or pclk pin. Clock-to-output is
at the constraints' 5 fF. Figures are rise / fall in ps.

==============  ===================  ===================  ===================
port            arc                  Liberty              routed
==============  ===================  ===================  ===================
band0_data[0]   setup, clk_s         -169.3 / -144.4      -155.8 / -130.5
band0_data[0]   hold, clk_s          230.0 / 215.8        243.7 / 229.9
band3_ovr       setup, clk_s         -163.9 / -148.4      -150.2 / -134.3
band3_ovr       hold, clk_s          236.2 / 228.5        250.1 / 242.8
rst_n           setup, clk_s         -162.5 / -174.6      -132.6 / -144.9
rst_n           hold, clk_s          198.6 / 217.2        228.9 / 247.4
pwdata[0]       setup, pclk          -21.5 / -18.4        -12.4 / -8.9
pwdata[0]       hold, pclk           44.0 / 48.1          53.2 / 57.8
psel            setup, pclk          118.8 / 115.7        126.8 / 124.1
psel            hold, pclk           20.6 / 19.2          30.6 / 29.9
trig_data[0]    clock to output      666.9 / 659.4        700.8 / 692.8
trig_phase      clock to output      670.2 / 667.3        706.7 / 703.2
acq_data[0]     clock to output      642.6 / 640.9        675.0 / 673.2
acq_data[191]   clock to output      643.9 / 645.1        677.1 / 678.3
acq_phase       clock to output      646.8 / 644.9        679.5 / 677.5
prdata[0]       clock to output      235.3 / 232.8        248.3 / 245.5
pready          clock to output      231.2 / 229.0        243.3 / 241.0
==============  ===================  ===================  ===================

Every Liberty figure is the optimistic one, because write_timing_model
leaves out the block's 5% derates. Taking the same measurement without
derates reproduces the tool's arcs (above), so the whole difference is the
derate. For the outputs it is 5% of the arc: the Liberty figures times 1.05
come within 3.0 ps of the routed ones (trig_phase the worst, the others
within 1.2 ps), which is what a chip run with the same late derate will
see. For the inputs the difference is 5% of the data delay plus 5% of the
capture clock latency, 8.0 to 10.7 ps on APB, 13.4 to 14.3 ps on the band
inputs and 29.8 to 30.3 ps on ``rst_n``, whose data delay and capture
latency add up to some 600 ps. A chip derate does not reach a setup or hold value,
so these stay optimistic in any chip run on the views.

Not compared: the TT and FF views, shift mode (the views are functional
only), the lane's own views, the scan ports, output slews, and an input
driven by a real cell, which the scalar checks cannot show. The abstract
was read back but not compared with the GDS.

Seen to fail
------------

Each check of the target was run once on a bad input:

- an input missing (``TOP_FINAL_VARIANT=eco9``): ``handoff: FAILED,
  missing`` with the four files of ``eco9``, before anything was written;
- the measurement with the derates left in (a scratch copy of the script
  without ``unset_timing_derate``): ``largest difference 46.64 ps
  (scan_out[16] rising_edge cell_rise)``, and the 1 ps limit stops the view;
- the Liberty read-back on write_timing_model's own view of the slow
  corner: ``308 of 344 outputs ... have no arc, first acq_phase``;
- the abstract read-back with the top's macro renamed: ``holds no macro
  metope_brc``;
- the netlist read-back with eco3's SPEF beside eco4's netlist: ``1196
  drivers of metope_brc are not fully annotated``, and with the SPEF cut
  short, a syntax error at its last line.

Open
----

- The setup and hold arcs are 8 to 30 ps optimistic at SS (see above). They
  could be written from the derated measurement instead, which would make
  them differ from write_timing_model's on purpose.
- ``mk/signoff.mk`` still holds the earlier ``handoff`` target, which make
  now overrides with two warnings on every call.
- These views come from top_eco_5's top, which is not signed off (four slew
  pins open), and must be taken again from the next full run.
