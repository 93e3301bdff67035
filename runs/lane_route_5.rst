lane_route_5: the shadow register's far leaves on a buffer of their own
=======================================================================

lane_route_3 left clk_q's skew at 103.9 ps at SS. Its earliest registers were
the 45 ungated ones, and its latest the 27 registers of the shadow register
that lie west of the SRAMs, while the shadow gate stands east of them::

    clk_q  ungated                                  45     141.0     142.4     145.3       4.3
    clk_q  u_config.u_gate_shadow.u_icg            218     197.7     214.1     244.9      47.2

Those 27 registers hung on two leaves under the gate's west middle buffer,
which also drove six leaves below the coefficient SRAM. Its net ran 118 um
through the strip south of the SRAMs, and the net above it 90 um. The leaves
under the east middle buffer reached their registers at 198 to 201 ps, the
near leaves under the west one at 218 to 226 ps and the far ones at 243 to
245 ps. The estimate at the tree had the same three groups at 193 to 196,
205 to 207 and 214 to 218 ps, so most of the spread comes from long wires
in the strip, which route slower than the straight lines of the estimate.

Fix
---

The variant ``qskew`` started from lane_route_3's placed database:

- ``lane_clock_tree.tcl``: leaves on the other side of the SRAMs from their
  gate hang on a second buffer beside the gate, without a middle buffer.
  The shadow gate keeps two middle buffers for its 14 near leaves.
- ``lane_clock_tree.tcl``: clk_q's ungated registers take two buffers more
  than the leaves and middles instead of one. With one they were the
  earliest registers of clk_q, 14 ps before the earliest gated branch.
- ``lane_clock_balance.tcl``: a clk_s gate below the SRAMs (the tap gate)
  gets a buffer of its own beside the driver of the west wire, which it
  shared with the capture group's gate.
- ``lane_clock_balance.tcl``: a register more than 40 um from its leaf
  buffer moves to the nearest leaf of its branch. Only ``branch0_d3[9]``
  was, at 50 um.

The variant took three passes through the tree, routing and final steps:

- With the far leaves alone, clk_q's skew was 92.2 ps, with the shadow
  register at 202 to 233 ps. clk_s's ungated registers, from the same tree
  builder's tree as lane_route_3, came out 21 ps earlier (266.0 against
  286.6 ps), because ``clknet_0_clk_s_regs`` routed on M4 and M5 this time,
  where lane_route_3 had 22 um of it on M2 and 43 um on M3. The tap
  registers then lay 48.7 ps after the clock's mean (``make lane-clocks``;
  sign-off was not run on that pass), against 44.4 ps, and the tap gate's
  clock pin saw 184 ps of slew.
- With the ungated clk_q registers deeper and the tap gate's buffer, clk_q's
  skew was 82.7 ps and the tap registers within the bar, but sign-off failed
  ``clocks`` on 63.9 ps of clock slew at TT at ``branch0_d3[9]``, against
  60 ps (49.8 ps in lane_route_3). That pass also left out ``make
  lane-gds``, so ``drc`` and ``lvs`` had no layout.
- The third pass added the leaf move and the GDS, and is the one recorded
  below.

.. image:: lane_route_5.png

The routed clock trees of the third pass: clk_s green, clk_h yellow, clk_q
cyan. The shadow gate's far wire runs south of both SRAMs to the leaves at
the west edge.

Results
-------

Clock figures from ``make lane-clocks`` with the final SPEF, from the lane's
pins; port skew and slew from sign-off:

===============================  ===========================  ===========================
figure                           lane_route_3                 lane_route_5
===============================  ===========================  ===========================
clk_s mean (range), SS           280.8 (243.6 to 309.2) ps    270.2 (243.2 to 308.9) ps
clk_s skew, SS                   65.6 ps                      65.7 ps
clk_s mean (range), FF           182.9 (146.2 to 211.6) ps    172.1 (145.9 to 202.5) ps
clk_s skew, FF                   65.3 ps                      56.6 ps
clk_h mean (range), SS           98.3 (96.3 to 100.4) ps      98.1 (96.0 to 100.3) ps
clk_h mean (range), FF           62.2 (59.9 to 64.6) ps       62.1 (59.7 to 64.5) ps
clk_q mean (range), SS           185.2 (141.0 to 244.9) ps    187.6 (157.0 to 239.2) ps
clk_q skew, SS                   103.9 ps                     82.2 ps
clk_q mean (range), FF           128.4 (91.2 to 174.1) ps     129.3 (107.1 to 174.6) ps
clk_q skew, FF                   82.9 ps                      67.5 ps
shadow branch, SS                197.7 to 244.9 ps            202.9 to 239.2 ps
clk_q ungated, SS                141.0 to 145.3 ps            166.4 to 171.0 ps
clk_s tap branch, SS             290.9 to 309.2 ps            287.5 to 308.9 ps
port skew clk_s, SS (44.4)       35.7 ps, early end           38.7 ps, late end
port skew clk_q, SS (177.8)      44.2 ps                      30.6 ps
clock slew, TT (60)              49.8 ps                      46.8 ps
setup, func SS                   +19.4 ps                     +50.2 ps
hold, func FF                    +7.6 ps                      +6.4 ps
hold, shift FF                   +7.5 ps                      +8.0 ps
hold buffers                     2,105                        1,994
cells, cell area                 27,196, 3,760.3 um2          27,080, 3,752.5 um2
===============================  ===========================  ===========================

Within the shadow branch, the leaves under the west middle buffer, which no
longer carries the far ones, came 15 ps earlier (208 to 218 ps), the far
leaves 6 ps earlier (236 to 239 ps) and the leaves under the east middle
buffer 5 ps later (203 to 207 ps), since the gate now drives two buffers.
The skew gained 16 ps at its early end, where the stage gates' registers
(157 ps) are now the first, and 6 ps at its late end.

lane_route_3's record gave 44.2 ps as clk_s's port skew. That figure is
clk_q's, whose bar is 177.8 ps, and clk_s's was 35.7 ps.

lane_route_3's worst setup path, from ``rst_s_n`` to the capture group
gate's enable, is now +50.6 ps: the port's budget counts from clk_s's mean,
which came 10.6 ps earlier, and repair left the path two stages shorter. The
worst at SS is now ``u_coef.tap[106]`` into ``u_branch2.first_q[29]``
(+54.7 ps in lane_route_3). The worst hold at FF is now on clk_q, at
+6.4 ps.

Between clk_s and the divided clocks, the worst alignment is +80.3 ps at SS
(``u_capture.group_data[28]`` to ``u_capture.capture_word[36]``, +78.1 ps in
lane_route_3) and -67.7 ps from clk_q to clk_s (-69.1 ps). At FF it is
+56.8 and -51.9 ps (+54.2 and -45.6 ps).

Flow and checks
---------------

On 4 threads: tree 62 s, global route and repair 418 s, detailed route
1,175 s (0 violations), fill and final report 96 s, GDS 9 s. ``make
lane-rules`` passes on the final database (62.5% utilization, four chains
of 703, 703, 702 and 702 flops), and ``lane_scan_sim.sh`` shifts all four
chains of the final netlist.

Sign-off ran from a copy of the lane's configuration pointed at this
variant, ``signoff run build/brc_lane_qskew.toml -j 4 --out
build/signoff_lane_qskew``, in about 17 minutes::

    PASS  clocks       22 of 22 items passed, 496 s
    PASS  drc          3 of 3 items passed, 945 s
    SIGNOFF FAIL brc_lane_qskew (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` fails because runs/signoff.csv has no row under that name.

Still open
----------

- clk_s's mean is 10.6 ps earlier at SS and 10.8 ps at FF than in
  lane_route_3, from routing alone. The top's tree was balanced against
  lane_route_3's views, so adopting this variant needs the top's clk_s taps
  checked again. clk_q's mean moved by 2.4 ps at SS and 0.9 ps at FF.
- The clk_s port registers keep 5.7 ps of the 44.4 ps bar, where
  lane_route_3 kept 8.7 ps. The mean of the ungated clk_s registers moved by
  up to 21 ps between runs of the same tree.
- The far leaves' wire is still slow (158 um routed, 166 ps of slew at the
  leaves at SS), so the lane's clk_q to clk_s alignment is no better. Lane
  0's ``shadow[210]`` to ``tap[136]`` pair, which the whole-design check
  flagged, moved from -69.1 to -64.1 ps in the lane at SS, and
  ``shadow[66]`` to ``mu_second[2]`` from -61.2 to -67.6 ps.
- Not run on this variant: the lane views, the whole-design checks, the
  early sign-off of CI and ``make lane-clocks`` at TT.
