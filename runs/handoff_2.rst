handoff_2: hand-off views of rebuild_5
======================================

``make handoff`` and then ``make handoff-compare`` ran on the build of
rebuild_5, a clean clone of 01f3e4f: the lane ``base`` and the top's variant
``eco5``, which took five ECO rounds. Both levels pass sign-off in that run
(SIGNOFF PASS, 28 checks on the lane and 29 on the top). The two targets
took 1 min 49 s at 3 threads while rebuild_5 was still running its sign-off
and whole-design checks on the same machine. Every view was read back::

    top_views: 988 tool arc values measured again, largest difference 0.03 ps (prdata[0] rising_edge cell_fall)
    top_views: arcs added to 310 ports; no timing path at scan_en, test_mode, paddr[1], paddr[0]
    top_views: 320 ps slew limit on 129 input pins
    handoff_lef: brc_lane 139.428 x 62.910 um, 373 signal pins, VSS and VDD
    handoff_lef: metope_brc 149.418 x 259.740 um, 473 signal pins, VSS and VDD
    handoff_liberty: .../brc_lane/brc_lane_slow.lib, 453 arc sets, all 295 outputs timed
    handoff_liberty: .../brc_lane/brc_lane_typical.lib, 453 arc sets, all 295 outputs timed
    handoff_liberty: .../brc_lane/brc_lane_fast.lib, 453 arc sets, all 295 outputs timed
    handoff_liberty: .../metope_brc/metope_brc_slow.lib, 594 arc sets, all 344 outputs timed
    handoff_liberty: .../metope_brc/metope_brc_typical.lib, 594 arc sets, all 344 outputs timed
    handoff_liberty: .../metope_brc/metope_brc_fast.lib, 594 arc sets, all 344 outputs timed
    handoff_netlist: .../brc_lane/brc_lane.v linked, every loaded driver annotated by .../brc_lane/brc_lane.spef
    handoff_netlist: .../metope_brc/metope_brc.v linked, every loaded driver annotated by .../metope_brc/metope_brc.spef
    handoff_netlist: metope_brc_func.sdc, SS, worst setup slack 27.8 ps
    handoff_netlist: metope_brc_func.sdc, SS, worst hold slack 20.6 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst setup slack 5297.2 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst hold slack 27.3 ps
    handoff: PASS, views of brc_lane and metope_brc (eco5) in .../build/handoff

The three ``top_views`` lines came out the same for SS, TT and FF, and are
shown once. The netlist and SPEF read with the functional constraints give
the top's sign-off figures at SS in rebuild_5 (+27.8 ps setup, +20.6 ps
hold).

The hand-off started before either sign-off had finished, so we compared
the files afterwards. The GDS of both levels, the lane's LEF and SS Liberty
and the top's ``6_final.odb``, from which its abstract and Liberty were
written, have the SHA-256 that the two sign-off reports record as their
inputs. The handed-off netlists and SPEF files are byte for byte those of
``base`` and ``eco5``.

Liberty against the routed top
------------------------------

At SS, the Liberty arc of each port against the routed top's own timing
(``report_checks`` on ``eco5`` with its SPEF and functional constraints,
derates included, port driver left out as in the views). Setup and hold
are the values at the port, from the clk_s or pclk pin. Clock-to-output is
the latest arrival from the clk_s or pclk pin at the constraints' 5 fF, and
the clock named is the one that launches the output register. Figures are
rise / fall in ps.

==============  ===================  ===================  ===================
port            arc                  Liberty              routed
==============  ===================  ===================  ===================
band0_data[0]   setup, clk_s         -194.6 / -173.0      -179.0 / -156.7
band0_data[0]   hold, clk_s          250.3 / 233.3        266.1 / 249.8
band3_ovr       setup, clk_s         -188.6 / -177.3      -173.3 / -161.4
band3_ovr       hold, clk_s          239.5 / 228.8        255.0 / 244.9
rst_n           setup, clk_s         -171.0 / -187.6      -139.1 / -156.0
rst_n           hold, clk_s          207.9 / 231.0        240.3 / 263.0
pwdata[0]       setup, pclk          -17.4 / -15.0        -8.0 / -5.3
pwdata[0]       hold, pclk           40.0 / 45.0          49.5 / 55.0
psel            setup, pclk          122.1 / 118.6        130.3 / 127.1
psel            hold, pclk           17.4 / 16.6          27.7 / 27.7
trig_data[0]    clock to output,     590.7 / 588.9        621.0 / 619.1
                clk_h
trig_phase      clock to output,     589.2 / 587.7        618.8 / 617.2
                clk_h
acq_data[0]     clock to output,     579.8 / 578.2        609.5 / 607.6
                clk_q
acq_data[191]   clock to output,     580.5 / 578.5        610.1 / 608.0
                clk_q
acq_phase       clock to output,     587.2 / 585.5        617.6 / 615.6
                clk_q
prdata[0]       clock to output,     243.8 / 240.3        257.5 / 253.5
                pclk
pready          clock to output,     230.9 / 228.4        242.8 / 240.1
                pclk
==============  ===================  ===================  ===================

As in handoff_1, every Liberty figure is the optimistic one, because
write_timing_model leaves out the block's 5% derates. For the outputs the
gap is 5% of the arc. The Liberty figures times 1.05 come within 1.5 ps of
the routed ones (prdata[0] the worst, the clk_h and clk_q outputs within
1.1 ps). For the inputs the gap is 8.2 to 11.0 ps on APB, 15.2 to 16.5 ps
on the band inputs and 31.5 to 32.3 ps on ``rst_n``. No chip derate
reaches a setup or hold value, so these stay optimistic in a chip run on
the views.

Against handoff_1
-----------------

=====================================  ====================  ====================
figure (SS)                            handoff_1             handoff_2
=====================================  ====================  ====================
source                                 rebuild_3 lane,       rebuild_5, both
                                       top_eco_5 ``eco4``    levels signed off
arc values measured again, worst       0.06 ps               0.03 ps
worst setup slack, functional          +19.2 ps              +27.8 ps
worst hold slack, shift                +26.9 ps              +27.3 ps
trig_data[0] clock to output, routed   700.8 / 692.8 ps      621.0 / 619.1 ps
acq_data[0] clock to output, routed    675.0 / 673.2 ps      609.5 / 607.6 ps
prdata[0] clock to output, routed      248.3 / 245.5 ps      257.5 / 253.5 ps
band0_data[0] hold, Liberty            230.0 / 215.8 ps      250.3 / 233.3 ps
outputs, Liberty x 1.05 to routed      within 3.0 ps         within 1.5 ps
setup and hold optimism, inputs        8.0 to 30.3 ps        8.2 to 32.3 ps
=====================================  ====================  ====================

The clk_h and clk_q outputs now leave the block 62 to 88 ps sooner after
the clk_s pin (routed). The hold arc of ``band0_data[0]`` grew by 17 to
20 ps and that of ``band3_ovr`` by less than 4 ps. The read-back above
also lists the lane's views, the functional hold, the shift setup and the
slew limit, which handoff_1 did not quote. ``mk/signoff.mk`` no longer holds the
earlier ``handoff`` target, and the log shows no override warning.

Not checked
-----------

- The TT and FF views against the routed top, shift mode (the views are
  functional only), the lane's views against the routed lane, the scan
  ports, output slews, and an input driven by a real cell.
- The abstracts against the GDS.
- The shift-mode read-back gives +27.3 ps of hold at SS, where the top's
  sign-off reports +20.6 ps for shift at SS. We have not traced the
  difference.
- The failure cases of handoff_1 (missing input, derates left in, the
  tool's own view, renamed macro, mismatched SPEF) were not repeated.

Open
----

- The setup and hold arcs are 8 to 32 ps optimistic at SS. They could be
  written from the derated measurement instead, which would make them
  differ from write_timing_model's on purpose.
- The whole-design checks of rebuild_5 do not all pass. Flat timing in
  functional mode at SS misses setup by 16.5 ps at a lane's tap gate
  enable, and the utilization rule fails at both levels. These views may
  have to be taken again after the fixes.
