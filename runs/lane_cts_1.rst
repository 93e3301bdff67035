lane_cts_1: clock trees and scan chains of the placed lane
==========================================================

The placed lane of lane_place_3 went through the tree step with the tree
builder alone, given ``-sink_clustering_enable -repair_clock_nets -apply_ndr
none``, clock wires estimated with M5's resistance and scan chains stitched
by position before the tree. The constraints then carried the divider delay
ahead of clk_h and clk_q as source latency (120 ps at SS, 65 ps at FF).

.. image:: lane_cts_1.png

The picture is the routed trees of lane_route_1: clk_s green, clk_h yellow
along the east edge, clk_q cyan, with its branch to the capture group west
of the SRAMs running south of them.

The tree builder alone
----------------------

The builder puts the clock gates on a tree of their own and pads the ungated
registers to the depth of the gates' trees with delay buffers::

    [INFO CTS-0011]  Clock net "clk_q" for macros has 9 sinks.
    [INFO CTS-0011]  Clock net "clk_q_regs" for registers has 45 sinks.
     ^ delaybuf_3_clk_q/Y ... delaybuf_7_clk_q/Y (five BUFx24 in a row)

On clk_q, whose nine gates drive 494 of its 539 registers, that made the
tree longer than clk_s's, where it must be 120 ps shorter at SS. Hold repair
after the tree then found 1,150 endpoints, inserted 2,900 buffers and left
43 ps::

    [INFO RSZ-0046] Found 1150 endpoints with hold violations.
        final |       1 |       0 |            0 |    +3.6% | -43.360 | -339.979 | u_capture.capture_address[7]$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Neither ``-delay_buffer_derate 0``, ``-balance_levels`` with larger
clusters, ``-no_insertion_delay`` (clk_q gates then 150 ps behind the
ungated registers) nor ``-clk_nets`` (the gates' branches of clk_s then
unbalanced, 75 ps of skew) gave a usable tree. The divided clocks now get
trees of our own (``flow/scripts/lane_clock_tree.tcl``): a root buffer at
the pin, middle buffers and leaves of at most 20 pins for ungated registers,
and a buffer beside each clock gate that drives the gate's leaves. The
ICGx2 took 153 ps at SS into 16 leaves directly, and 45 ps into one buffer.
The builder still makes clk_s, and does not see the divided clocks, which
are deleted before it runs and come back with the constraints.

Figures at placement parasitics, tree latency from the lane pin, in ps:

===================  =================  =================  ==============
clock                builder alone, SS  own trees, SS      own trees, FF
===================  =================  =================  ==============
clk_s mean (range)   264 (250 to 284)   265 (250 to 283)   164 (151 to 177)
clk_h mean           111                101                64
clk_q mean (range)   289 (278 to 299)   172 (141 to 219)   116 (91 to 151)
worst alignment      not measured       -81 (clk_q->clk_s) -56
===================  =================  =================  ==============

The alignment is the capture register's clock arrival less the launch
register's, the divider delay included, on every path between clk_s and a
divided clock. It must lie within 100 ps.

Scan chains
-----------

With chains stitched by position before the tree, 1,063 of the 2,806 links
joined flops on different leaves, and 470 of those had less than 10 ps of
hold slack at FF. The first global route then left 2,934 hold buffers in
the lane (utilization 63.5%). Links between flops on one leaf had 14 ps of
slack at least. The chains are now stitched after the tree, along its
leaves (``flow/scripts/lane_scan_stitch.tcl``): 179 links cross leaves, 47
have less than 10 ps, and the global route left 1,450 hold buffers
(61.8%).

==============================  ===============  ===============
figure                          by position      along leaves
==============================  ===============  ===============
links on one leaf               1,743            2,627
links across leaves             1,063            179
hold buffers after global route 2,934            1,450
chain wire (um)                 5,933            7,099
==============================  ===============  ===============

The chains are 703, 703, 702 and 702 flops long and run from clk_s flops to
clk_q and then clk_h flops.

The scan shift simulation (``make lane-scan``) passed on the stitched
netlist of the tree step in 3 minutes: all four chains showed the 4,096-bit
pattern at the length above. With one scan input tied low
(``u_config.shadow[44]``, chain 2) it failed as it should::

    SCAN CHAIN 2 FAIL: the pattern never reaches scan_out[2]
    lane_scan_sim: FAIL a chain did not shift its pattern

Not checked here: routed timing, which is in lane_route_1.
