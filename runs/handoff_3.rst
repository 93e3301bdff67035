handoff_3: hand-off views and hold census of rebuild_6
======================================================

``make handoff``, ``make handoff-compare`` and ``make hold-census
TOP_VARIANT=eco5`` ran on the build of rebuild_6, a clean clone of 6feb634,
with the lane ``base`` and the top's ``eco5``. Both levels sign off in that
run (SIGNOFF PASS, 28 checks on the lane and 29 on the top). The two hand-off
targets took 1 min 58 s and the census 3 min 2 s at 3 threads, while
rebuild_6 was still running its sign-off on the same machine. The read-back gave::

    top_views: 988 tool arc values measured again, largest difference 0.03 ps (prdata[0] rising_edge cell_fall)
    handoff_netlist: metope_brc_func.sdc, SS, worst setup slack 53.1 ps
    handoff_netlist: metope_brc_func.sdc, SS, worst hold slack 26.4 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst setup slack 5283.1 ps
    handoff_netlist: metope_brc_shift.sdc, SS, worst hold slack 33.5 ps
    handoff: PASS, views of brc_lane and metope_brc (eco5) in .../build/handoff

The other read-back lines are those of handoff_2 word for word, except
that the FF view's largest arc difference is now on ``cell_rise``. The
functional figures equal the top's sign-off at SS. In shift mode the
read-back again gives more hold than sign-off (+33.5 against +26.4 ps).
After both sign-offs had ended we compared the files. The GDS of both
levels, the lane's LEF and three Liberty views, the top's ``6_final.odb``
and both SDC files have the SHA-256 that the sign-off reports record. The
netlists and SPEF files are byte for byte those of ``base`` and ``eco5``.

Liberty against the routed top
------------------------------

At SS, as in handoff_2, rise / fall in ps:

==============  =======================  ===============  ===============
port            arc                      Liberty          routed
==============  =======================  ===============  ===============
band0_data[0]   setup / hold, clk_s      -195.5 / -173.9  -179.9 / -157.6
                                         251.2 / 234.2    267.1 / 250.7
band3_ovr       setup / hold, clk_s      -212.9 / -204.9  -198.8 / -190.4
                                         262.9 / 255.7    277.2 / 270.5
rst_n           setup / hold, clk_s      -171.1 / -188.0  -139.1 / -156.4
                                         208.1 / 231.4    240.5 / 263.5
pwdata[0]       setup / hold, pclk       -17.3 / -15.0    -7.9 / -5.2
                                         40.0 / 45.0      49.5 / 54.9
psel            setup / hold, pclk       122.3 / 118.8    130.5 / 127.3
                                         17.0 / 16.3      27.4 / 27.3
trig_data[0]    clock to output, clk_h   591.4 / 589.7    621.8 / 619.9
trig_phase      clock to output, clk_h   589.1 / 587.6    618.8 / 617.2
acq_data[0]     clock to output, clk_q   582.0 / 580.3    611.8 / 610.0
acq_data[191]   clock to output, clk_q   580.8 / 578.8    610.4 / 608.3
acq_phase       clock to output, clk_q   590.4 / 588.7    621.0 / 619.1
prdata[0]       clock to output, pclk    244.7 / 241.2    258.4 / 254.5
pready          clock to output, pclk    230.6 / 228.1    242.5 / 239.9
==============  =======================  ===============  ===============

The Liberty outputs times 1.05 come within 1.5 ps of the routed ones
(prdata[0] the worst). The setup and hold arcs are optimistic by 8.2 to
11.0 ps on APB, 14.1 to 16.5 ps on the band inputs and 31.6 to 32.5 ps on
``rst_n``. Against handoff_2, the setup arcs of ``band3_ovr`` fell and its hold
arcs rose by 22 to 29 ps. The census puts two top hold buffers on its
path, where rebuild_5 had three.
``acq_phase`` is 3.2 to 3.5 ps later, and no other arc moved by more than
2.4 ps.

Hold census
-----------

=============  ===========  ===========  ===========  ===========
kind           lane         lane         top          top
               (rebuild_5)  (rebuild_6)  (rebuild_5)  (rebuild_6)
=============  ===========  ===========  ===========  ===========
SRAM input     1,519        1,519
crossing       601          601          50           126
scan           171          171          49           91
port           100          100          263          249
same clock     2            2            4            1
untimed        2            2
total          2,395        2,395        366          467
area (um2)     174.6        174.6        26.7         34.0
=============  ===========  ===========  ===========  ===========

The lane's census equals hold_census_2 in every row. The top gained 101
buffers, all in the ECO rounds (209 against 108), and its 34.0 um2 are
2.9% of the top's 1,175.9 um2 of cells at sign-off.

The cause is the ECO rounds' hold margin, now 10 ps where the flow's own
hold sessions keep 5 ps. With 5 ps, a trial in top_eco_6 failed hold at FF
by 0.6 ps on four scan inputs, where the ECO's estimate was 5.6 ps better
than sign-off. The fast functional round (``eco4``) inserted 208 buffers,
against the 106 that hold_census_2 counts from it. Of these the census puts
125 on crossings (49 in rebuild_5), nearly all from clk_h into
``u_acq_pack.acq_data`` (clk_q), and 53 on scan links (11). The median
slack of the crossing, scan and port kinds rose by 0.4 to 2.8 ps. The
smallest port slack, 4.2 ps, equals the top's sign-off hold at FF (+5.0 ps
in rebuild_5).

Not checked: the items that handoff_2 did not check, the shift-mode
difference between read-back and sign-off hold, and how many of the
``eco4`` buffers sign-off needs at FF.
