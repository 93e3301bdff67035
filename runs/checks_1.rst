checks_1: the whole-design checks on the routed lane and the top's clock tree
=============================================================================

The own checks of the whole design (``make checks``, doc/checks.rst) ran on
copies of the lane's routed result (``6_final`` with its extracted SPEF) and
of the top's clock-tree database (``4_cts``, placement-estimated
parasitics). Every figure here is therefore an estimate for the top's wires,
and each report says so on its first line. The routed lane is older than the
lane's current clock tree. The SRAMs have typical-only views with a 10%
derate. The command::

    make checks CHECK_LANE_STAGE=6_final CHECK_TOP_STAGE=4_cts \
        CHECK_LANE_RESULTS=build/checks/snapshot/brc_lane \
        CHECK_TOP_RESULTS=build/checks/snapshot/metope_brc

Flat timing, worst slack in ps (setup / hold)
---------------------------------------------

==========  ===============  ===============  ===============  ===============
mode        clk_s            clk_h            clk_q            pclk
==========  ===============  ===============  ===============  ===============
func SS     +20.9 / +32.7    +607.3 / +30.1   +296.4 / +4.9    +5318.5 / +27.7
func FF     +185.6 / +8.0    +704.2 / +8.9    +469.0 / -2.8    +5499.6 / +6.3
shift SS    +5231.8 / +7.5                                     +5324.1 / +25.3
shift FF    +5390.3 / -16.7                                    +5501.9 / +5.4
==========  ===============  ===============  ===============  ===============

The func FF hold miss is 7 endpoints on lane 0's scan path from
``u_pack.hold_first[77]`` (clk_s) into a clk_q register's SI: in the flat
design clk_q reaches the lane pins 86 ps after clk_s there, where the lane's
constraints assume 65 ps. The shift FF miss is 287 output ports, the worst
``acq_data[77]``.

Clock tree and divider alignment
--------------------------------

======================================  ================  ================  ======
figure                                  SS                FF                limit
======================================  ================  ================  ======
clk_s skew / insertion                  80.3 / 525.5 ps   69.8 / 355.3 ps   100 / 595
clk_h skew / insertion                  52.0 / 503.0 ps   25.8 / 295.0 ps   100 / 714
clk_q skew / insertion                  109.3 / 594.3 ps  92.4 / 378.9 ps   100 / 714
divider alignment, worst crossing       -114.0 ps         -62.8 ps          100
SLVT share (lane, top, whole)           9.3%, 15.6%, 9.8%                   32%
======================================  ================  ================  ======

The clk_q skew at SS comes from inside the lanes (444 to 549 ps). The worst
crossing at SS is clk_q to clk_s in lane 0 (``u_config.shadow[210]`` into
``u_coef.tap[136]``). Enables into clock gates are listed apart and not held
to the 100 ps limit; the worst of them, ``ctl_frame`` into the lanes' tap
gates, is -143.4 ps at SS.

The four-state run passed on the RTL and on the netlists (top at its clock
tree, lane routed): every control output is known at every clk_s cycle from
R+40 to R+1200.

Misses to close: flat hold at FF in both modes, clk_q skew at SS and the
divider alignment at SS. Not run: the checks on the routed top with
extracted parasitics, and a scan shift simulation of the top's chains.
