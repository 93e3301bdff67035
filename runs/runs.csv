run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
lane_synth_1,brc_lane,synth,,,,,,3348.4,27217,TAPS 4; TAPS 3 gives 24753 cells; SLVT 41.6%
lane_floorplan_1,brc_lane,floorplan,,,,,,3540.7,28468,rows inset from the outline; SRAMs flush with the last row; 58.0% utilization
lane_place_1,brc_lane,place,0.031,0.0,0.0165,,,3520.1,28385,SS ideal clocks; clk_h +0.466 clk_q +0.467; SLVT 30% of logic cells after recovery; 57.7% utilization
lane_ci_1,brc_lane,global place,,,,,,3520.1,28385,CI gate passed in 340 s with 8 threads
lane_synth_2,brc_lane,synth,,,,,,3204.2,24366,carry-save RTL at TAPS 5; flat; kept hierarchy gave 38307 cells
lane_place_2,brc_lane,place,0.0764,0.0,0.0148,,,3429.3,25356,SS ideal clocks; clk_h +0.465 clk_q +0.450; 137.106 x 62.91 um; 57.9% utilization; SLVT 6.3%
lane_ci_2,brc_lane,global place,,,,,,3429.3,25356,CI gate passed in 312 s with 8 threads on the TAPS 5 lane (record lane_ci_1)
lane_place_3,brc_lane,place,0.1463,0.0,0.0165,,,3508.5,25919,RTL with held clk_s sources; 24919 synthesized cells; 139.428 x 62.91 um; 57.9% utilization; SLVT 9.3%
top_floorplan_1,metope_brc,floorplan,,,,,,926.9,7281,lanes on 2.16 um steps; M7/M8/M9 grid; soft keep-outs and exclusive region; rows clear of die edges
top_early_1,metope_brc,synth,,,,,,926.9,7281,early sign-off PARTIAL in 40 s with an own configuration; periods written out for the uncertainty
top_place_1,metope_brc,place,0.2249,0.0,,1397,,1105.5,10010,SS ideal clocks; 52.7% utilization; global route probe did not converge (M6 997)
top_place_2,metope_brc,place,0.2213,0.0,,0,,1094.1,9859,SS ideal clocks; east pins grouped by summed bit; grid vias trimmed; 52.1% utilization; 209 mm routed globally
top_place_3,metope_brc,place,0.0814,0.0,,0,,1094.4,9863,lane views from its clock tree database (139.428 x 62.91 um); worst clk_s path is lane 3 scan_out; 52.1% utilization
bench_1,both,rtl bench,,,,,,,,8 runs pass at both levels; 4.000 samples/cycle; latency 18 and 20; coverage 99.7/99.2% top and 100% lane; mutants 28/30 and 20/20 top; 30/30 and 16/20 lane
bench_2,both,rtl bench,,,,,,,,lane-port bench added; mutants 29/30 and 20/20 top; 30/30 and 17/20 lane; coverage unchanged
checks_1,whole,lane route + top cts,0.0209,,-0.0167,,,,,flat estimate with the top's placement parasitics; hold misses at FF in func and shift; clk_q skew 109 ps and divider alignment -114 ps at SS
lane_cts_1,brc_lane,cts,0.0709,0.0,-0.0013,,,,,placement parasitics; SS setup and FF hold; own clk_h and clk_q trees; clk_s 265 clk_h 101 clk_q 172 ps mean at SS; builder alone gave clk_q 289 against clk_s 264
lane_route_1,brc_lane,route,0.0422,0.0,0.0080,0,0,3707.1,26508,OpenRCX SPEF; FF hold; 1450 hold buffers; chains along the leaves; M4 reserve 20% after an overflow of 18
lane_signoff_1,brc_lane,signoff,0.0422,,-0.0489,0,0,3708.1,26531,SIGNOFF FAIL; shift output hold; port skew 50 ps on clk_s; 5 slew pins; crossings and equiv want configuration; record
lane_route_2,brc_lane,route,0.0239,0.0,-0.0066,0,0,3742.8,26961,capture group gate above its delay buffers; scan_out on clk_h; FF hold at the coefficient SRAM inputs
lane_signoff_2,brc_lane,signoff,0.0239,,-0.0066,0,0,3743.8,26984,build/signoff_lane_trial with related clocks and inserted scan; 24 passed; fails slack electrical constrained record
lane_route_3,brc_lane,route,0.0194,0.0,0.0076,0,0,3760.3,27196,OpenRCX SPEF; FF hold; 2105 hold buffers; 62.6% utilization; clk_q skew 103.9 ps at SS; views and scan shift simulation pass
lane_signoff_3,brc_lane,signoff,0.0194,,0.0075,0,0,3761.3,27219,build/signoff_lane_2; 27 passed; fails record only; port skew 44.2 of 44.4 ps; IR 0.47%; 15.6 mW
top_cts_1,metope_brc,cts,,,-0.1514,,,,,both corners in one session: 759 false hold misses between clk_s and the divided clocks at FF; RSZ-0060 after 2429 buffers
top_cts_2,metope_brc,cts,0.0866,0.0,0.0028,,,1152.3,10261,own trees on the routed lane views; SS insertion clk_s 495 clk_h 505 clk_q 589 ps; clk_q skew 108 ps from the lane; 408 hold buffers; 54.9% utilization
lane_route_4,brc_lane,route,0.0264,0.0,0.0035,0,0,3764.2,27233,variant skew; four leaves a gated middle buffer; clk_q skew 98.2 ps but clk_s tap registers 52 ps from the mean at SS; not adopted
top_grt_1,metope_brc,global route,,,,417,,,,north end at 74-90% placement density; then DPL-0036 on repair buffers (unbuffered scan_en; buffers over the lanes); incremental route did not end in 50 min
top_grt_2,metope_brc,global route,,,,0,,1169.5,10286,north end held to 55% in global placement; no overflow after 18 iterations; own repair and full reroute after it; no setup or hold violation at SS on its routes
top_route_1,metope_brc,detailed route,,,,0,52,,,stopped: 52 markers stuck at the lanes' west pins beside the strip's M7 pair; straps moved 0.1 um west
lane_signoff_4,brc_lane,signoff,0.0194,,0.0075,0,0,3761.3,27219,build/signoff_lane_3; SIGNOFF PASS with --record; 27 passed
top_route_2,metope_brc,signoff,-0.0380,,-0.0010,0,0,1125,,first routed top; build signoff/metope_brc: 22 passed; failed structure equiv rtl crossings (configuration) slack electrical (194 slew) clocks (port skew 62.9 ps) record
lane_route_5,brc_lane,route,0.0502,0.0,0.0064,0,0,3752.5,27080,variant qskew; far shadow leaves on a buffer of their own; ungated clk_q two buffers deeper; tap gate on a buffer of its own; branch0_d3[9] on a nearer leaf; clk_q skew 82.2 ps SS 67.5 ps FF; sign-off fails only record
top_grt_3,metope_brc,global route,,,,16,,,,variant r5: four repair rounds after global route; slew misses 202 to 58 before the last round; overflow 16 after it; 79 min; reverted to one round
top_eco_2,metope_brc,eco,-0.3631,,-0.0013,0,0,,,first trial of three rounds (trial1-3): slew 194 to 41 pins; one open leaf net; band-input hold buffers moved into the column cost setup; not adopted
top_eco_3,metope_brc,signoff,0.0065,,0.0054,0,0,1150.3,,"eco3: three ECO rounds on top_route_2; build signoff/metope_brc: 28 passed; fails electrical (13 slew pins, worst 648 ps); recorded"
checks_4,metope_brc,checks,-0.1154,-1.7087,-0.0080,,,,,"whole design on lane_route_3 and eco3 with joined extracted SPEF; fails flat timing (ctl_frame setup; lane scan hold), divider alignment SS 116.2 ps, skew clk_s 103.6 clk_q 123.8 ps, top utilization 56.7%; passes SLVT, four-state, scan, latency 18/20, insertion"
top_eco_4,metope_brc,eco,,,,,,,,ecotest9 and ecotest10 on top_route_2: clk_s port registers aimed at the latest stage in the bar (+41.9 ps from the mean) and at the middle of its late half (+19.4 to +27.8 ps); the second adopted
top_grt_4,metope_brc,global route,,,,0,,,,variant p2: SLVT dividers (divider gap at lane pins 80.8/90.5 ps SS); lane views with a 320 ps input slew limit; column 8.91 um; 47.8% placed and 51.2% after global route; no setup or hold violation
lane_route_6,brc_lane,signoff,,,-0.0026,0,,,,variant p2 with BUFx12f clock drive: clk_s skew 71.0 clk_q 70.2 ps SS; sign-off fails slack (FF hold ctl_frame) clocks (port skew 47.6 ps) sdc (driver) record
rebuild_1,brc_lane,signoff,0.0425,,0.0054,0,,3755.3,,make signoff from a clean clone of 48df7c8: every build step passed; lane sign-off fails port skew clk_s SS 53.7 ps (tap registers); later steps lost with the machine
lane_route_7,brc_lane,signoff,0.0405,,0.0075,0,0,3740.9,,variant relA: clk_q relay for the loads beyond the SRAMs; capture word branch 252.9 to 214.3 ps; clk_q skew 82.9 ps; alignment +79.1/-71.1 ps SS; sign-off 27 passed; fails record only
rebuild_3,both,signoff,0.0160,,-0.0340,0,0,1165.5,,make signoff on a clean clone of d40d615 in 6842 s; lane SIGNOFF PASS; top fails slack (shift hold FF -34.0 ps) and electrical (24 slew pins; test_mode chain); checks fail flat timing (-19.7 setup; -42.3/-51.9 hold FF) and clk_q skew 129.3 ps; divider alignment passes at SS and FF
top_eco_5,both,signoff,0.0192,,0.0035,0,0,1269.4,,"top of 04f4f78 from its tree stage on rebuild_3's lane; test_mode chain; fourth ECO round (shift hold); top SIGNOFF OPEN (4 slew pins); checks fail flat timing, divider alignment +174.6 ps, clk_q skew 185.8 ps, utilization 56.8% from the clk_q root net routed over 308 um"
bench_3,both,bench,,,,,,,,lane capture run with divided clocks 100 ps late kills lane mutant 96; lane 92 and 107 and top 10 shown unobservable at their ports; mutants lane 30/30 and 18/20 top 29/30 and 20/20
handoff_1,metope_brc,views,,,,,,,,make handoff on rebuild_3's lane and top_eco_5's eco4: every view read back; top SS Liberty clock-to-output within 3 ps of the routed top with a 5% derate; setup and hold 8 to 30 ps optimistic
hold_census_1,both,census,,,,,,,,lane 1875 and top 1807 hold buffers by kind at FF; 2006 buffers (146.2 um2) come from clock skew: top clk_h to clk_q 920; top shift outputs 640; lane capture word 446
utilization_1,both,utilization,,,,,,,,one definition; placed target within 3 points: lane 57.82% passes; top 47.78% fails; routed lane 62.29% top 56.82% (eco4 of top_eco_5)
lane_window_1,brc_lane,window,,,,,,,,clock-pin window of the relay lane: clk_q at FF 22.9 to 59.5 ps of lag; top check fails on top_eco_5 (clk_q up to +206.7 ps SS) and one row on top_route_3 (+61.0 ps FF)
latency_1,both,netlist sim,,,,,,,,routed netlists (rebuild_3 lane and top_eco_5 eco4): trigger 18 and acquisition 20 clk_s cycles after three resets and a coefficient switch; equal to RTL
lane_route_8,brc_lane,route,0.0238,,0.0049,0,,,,variants qbal1 and qbal2: clk_q branch balance (lane clk_q skew 109.2 to 35.2 and 42.5 ps SS); crossing hold margin widens clk_q window at FF to 11.1 to 70.4 ps; own timing report not sign-off
top_route_3,both,checks,0.0078,,0.0050,0,,,,variant spine1 on rebuild_3's lane: relays on the clock roots; clock nets within 1.4x span; flat timing passes func and shift at SS and FF; divider alignment passes SS; top slew 82 pins (ECO repeaters taken out in that trial)
top_place_4,metope_brc,global route,,,,1,,,,narrow column 8.208 um: placed 51.69%; routed slew up to 849 ps; with SLEW_MARGIN 30 global route overflows 1 on M6; column kept at 8.91 um
rebuild_4,both,signoff,0.0238,,0.0049,0,0,1166.9,,make signoff on a clean clone of 445bcb8; lane SIGNOFF PASS; top failed only on a stale pending row; databases lost with the machine before its checks ended; record in rebuild_5
rebuild_5,both,signoff,0.0238,,0.0049,0,0,1166.9,,make signoff on a clean clone of 01f3e4f in 6256 s; SIGNOFF PASS at both levels; checks rerun with the load-only annotation rule: flat func SS setup -16.5 ps; utilization lane routed 63.01% and top placed 47.78% miss; all else passes
handoff_2,both,views,,,,,,,,make handoff on rebuild_5 (eco5): every view read back; top SS Liberty outputs within 1.5 ps of the routed top with a 5% derate; inputs 8 to 32 ps optimistic
hold_census_2,both,census,,,,,,,,rebuild_5: lane 2395 hold buffers (1519 at SRAM inputs for their 50 ps hold); top 366 against 1807 in top_eco_5
top_eco_6,metope_brc,eco,0.0120,,-0.0006,0,,,,ECO rounds on rebuild_5's top with a 50 ps setup margin and emptied leaves removed: flat timing passes in both modes at SS and FF; top sign-off hold func FF -0.6 ps on 4 scan inputs; hold margin of the rounds raised to 10 ps
rebuild_6,both,signoff,0.0238,,0.0042,0,0,1175.9,,make signoff on a clean clone of 6feb634 in 7418 s; SIGNOFF PASS at both levels and with --release; flat timing passes both modes at SS and FF (func SS setup +7.4 ps); every own check passes but the placed top utilization 47.78%; release v1.0
handoff_3,both,views,,,,,,,,make handoff and hold-census on rebuild_6 (eco5): every view read back; top hold buffers 467 with the ECO rounds' 10 ps hold margin
views_1,both,views,,,,,,,,rebuild_6's build: old lane views up to 96.5 ps optimistic against flat timing (5147 arcs over 3 ps at SS); measured views 23.2 ps (362 over 3 ps) with lane outputs the largest; top views from flat timing within 0.8 ps; flat timing with sign-off's port delays: func SS setup +16.4 ps and func FF hold -9.0 ps
top_eco_7,metope_brc,eco,0.0158,,0.0046,0,,,,top rebuilt on rebuild_6's lane with the measured views and a 10 ps ECO setup margin; sign-off timing fails one pin at 321.2 ps slew; flat func SS setup +11.3 ps and FF hold +7.0 ps
boundary_1,metope_brc,trial,0.0264,,0.0095,0,,,,trial of 1180 BUFx4f at the lane outputs (not adopted): lane arcs over 3 ps 146 at SS and 158 at FF (largest 11.9 ps); routed utilization 59.39% over the 56.82% limit; slew fails on six pins
rebuild_7,both,signoff,0.0240,,0.0049,0,0,1192.6,,make signoff on a clean clone of 22ba626 carried on from eco3 at 7841357 (five slow ECO rounds); SIGNOFF PASS at both levels and the lane with --release; flat func SS setup +19.2 ps and FF hold +7.0 ps; every own check passes but the placed top utilization 47.76%
handoff_4,both,views,,,,,,,,"make handoff on rebuild_7 (eco7): every view read back; top views within 0.8 ps of flat timing; lane views fail the comparison (437 arcs at SS and 551 at FF over 3 ps, largest 28.7 ps on prod_data)"
views_2,both,views,,,,,,,,rebuild_7's build: lane outputs read up to 28.7 ps early through a port buffer up to 35 um from its pin; OpenSTA pin slacks under CRPR 13.5 ps off their worst path; with CRPR off 295 arcs over 3 ps at SS and 314 at FF; rebuild_8's lane (port cells at the pins) in rebuild_7's top: 33 and 26; with BUFx6f outputs and input capacitance ranges: 26 and 12 (largest 4.3 ps)
rebuild_8,both,signoff,,,,,,,,three starts of make signoff with lane port cells at their pins: ODB-0362 and RSZ-3009 at lane-cts on fixed dont_touch port cells; third start: lane SIGNOFF PASS (setup +48.3 ps) but clk_q lag at FF outside the lane window (59.0 ps) after a placement following hold repair; stopped at top-clock-pins
rebuild_9,brc_lane,signoff,0.0559,,0.0049,0,0,3782.4,,make signoff on a clean clone of bd99beb: lane slew 324.7 ps on six pins of one 70 um net (limit 320 ps); SIGNOFF FAIL brc_lane on electrical; stopped during the top's global route
rebuild_10,both,signoff,0.0580,,0.0021,0,0,1187,,make signoff on a clean clone of 928bd77 in 6810 s: SIGNOFF PASS at both levels and with --release; flat timing passes both modes at SS and FF (func FF hold +1.6 ps); utilization fails: top placed 47.64% (pending) and lane routed 63.19% over 63.01%
handoff_5,both,views,,,,,,,,make handoff on rebuild_10 (eco7): top views within 0.9 ps; lane views 46 arcs over 3 ps at SS and 27 at FF (largest 4.6 ps on scan_out and ctl_frame setup); fails
reset_writes_1,both,rtl,,,,,,,,"RTL change at 045912a: a transfer waiting across rst_n ends with PSLVERR only when nothing was written; reset benches fail on the old RTL at 23, 31 and 21 points and pass on the new; divider alignment check holds clock-gate rows to the limit"
rebuild_11,both,signoff,0.0157,,0.0031,,0,3790.9,,"make signoff on a clean clone of 045912a: lane SIGNOFF PASS; stopped at top-clock-pins, lane 0 clk_q lag 77.4 ps at FF against a 70.2 ps window (detoured top clock net, chain links into clk_q with 32.1 ps hold)"
rebuild_12,brc_lane,signoff,,,,,,,,"make signoff on a clean clone of ba19e09: link buffers before the hold repair were absorbed, lane clk_q window 65.4 ps at FF; stopped by hand"
rebuild_13,both,signoff,0.0124,,0.0015,0,0,1232.8,,"make signoff on a clean clone of 6840b88 in 9143 s: SIGNOFF PASS at both levels and with --release; flat timing passes both modes; utilization passes at both levels; divider alignment fails at SS (gate -145.6 ps, register +100.8 ps, pending); handoff lane views 25/20 arcs over 3 ps (largest 4.3 ps)"
rebuild_14,both,eco,,,,,46,,,"make signoff on a clean clone of 3ac588c (clk_q's mux and one tree in SLVT): lane SIGNOFF PASS; clk_q lag at the lane pins 59.5 to 61.3 ps at SS; divider register rows -61.3 to +76.3 ps at SS before the ECO rounds; stopped in the first hold round (DRT-1231, then 46 violations after a retry and after a full route by hand; 335 hold buffers)"
rebuild_15,both,signoff,-0.0079,,0.0101,0,0,1230.3,,"make signoff on a clean clone of f0fb303 (clk_q's lane pins on an SLVT tree of their own): lane SIGNOFF PASS; top fails slack only, setup -7.9 ps on u_lane1/rst_s_n, pending; run stopped by mistake in our checks, the rest run by hand: divider registers -70.9 to +85.9 ps at SS and -58.7 to +60.4 ps at FF, gates -147.6 ps at SS (pending); flat func SS setup -8.4 ps (pending)"
rebuild_16,both,signoff,0.0486,,0.0063,0,0,1246.5,,"make signoff on a clean clone of e27a2fe (a rst_s_n register for each lane): lane SIGNOFF PASS; top failed only on the stale pending row of rebuild_15's setup miss, and sign-off run again without it (a3e9aae) gave SIGNOFF PASS, and with --release; flat timing passes (func SS setup +36.1 ps); divider registers -66.6 to +81.6 ps at SS and -55.8 to +57.6 ps at FF, gates -147.8 ps at SS (pending)"
rebuild_17,both,signoff,0.0130,,0.0094,0,0,1260.5,,"make signoff on a clean clone of e7e0784 (the tap clock gate moved to the 16 leaves of its branch): lane and top SIGNOFF PASS; divider gate row -60.2 ps at SS and -9.9 ps at FF, registers -89.3 to +96.5 ps at SS; fails clk_q skew 103.7 ps at SS and 111.8 ps at FF (lane 2 clk_q late on a routed top wire) and lane routed utilization 63.04% against 63.01%; reverted at 2bd11e6"
rebuild_18,both,eco (stopped),,,,,,,,"make signoff on a clean clone of 7f072d7 (leaf clock gates, a half buffer for each lane pin tap): lane as rebuild_17's; routed top as top_aim_1 A, clk_q skew 90.1 ps at SS and 102.3 ps at FF before the ECO rounds, which do not touch the trees; flat func SS setup -30.0 ps at base (scan_in[9] into lane 2); stopped in the second ECO round"
top_aim_1,metope_brc,route,,,,,0,,,"A (7f072d7) and B (408f835, the top's clk_h and clk_q registers aimed midway between the lanes' earliest clk_h and latest clk_q registers) routed on rebuild_17's lane, base variant: clk_q skew at FF 102.3 / 79.4 ps; B: every divider row within 100 ps (gates -73.6 ps at SS), flat func SS setup -55.1 ps on ctl_frame into lanes 0 and 1 before the ECO rounds; B's first ECO round: 67 repeaters, detailed route at 293 violations after 20 iterations and about 2 h 15 min"
rebuild_19,both,eco (stopped),,,,,,,,"make signoff on a clean clone of 408f835: lane and routed top as top_aim_1 B; first ECO round's detailed route at 1249 violations after 8 iterations, stopped so that the session could land; steps taken back at 716d5f8"
layout_rules_1,both,final,,,,,,,,"layout of 0735374 rebuilt to GDS (top base variant), scripts/check_layout_rules.py over the whole GDS: lane M3.S 515 and M4.S.3 16 markers; top GDS with its lanes V7.M7.EN.1 4 (x 0.810 um, strip VSS strap ends), V6.M7.EN.2 210 (channel strap ends), M3.S 2165, M4.S.3 75, M6.S.3 5; the flow's deck on clips flagged V7.M7.EN.1 and M4.S.3 but not the V6 or M3 places"
rebuild_21,both,eco (stopped),0.0218,,0.0030,,0,,,"make signoff on a clean clone of f7c9594 (top M7 strap ends, supply M3 pads 38 nm): SIGNOFF PASS brc_lane 28, lane setup +21.8 ps, hold +3.0 ps; layout check: lane only M4.S.3 5, top base only tip to tip (M4 25, M5 1, M6 8, lanes included); first slow ECO round: 45 repeaters, 204 nets, detailed route 13185 -> 417 violations in 17 iterations, 2350 after the 18th, about 2 h 5 min in, stopped at landing"
eco_route_1,metope_brc,eco route,,,,,0,,,"first slow ECO round on rebuild_21's base top, route variants at 4 threads: incremental global route 13185 violations at the start (rebuild_21), destroy-all with incremental guides 7632 and not converging, destroy-all with a new global route 3595 -> 0 in 8 min 50 s (guides 119202 against 114329 of the flow's route); the ECO round now routes from a new global route (42642a1)"
rebuild_23,both,signoff,-0.0230,-0.0295,0.0080,0,0,1325.8,,"make signoff on a clean clone of 644fe89 (leaf tap gates, top divided-clock aim, M7 strap ends and M3 pads, ECO rounds on a new global route), ECO rounds run again after b3d9b99 (DRT-0222 on an emptied segment buffer): lane SIGNOFF PASS 28; top SIGNOFF FAIL on slew (129 pins at SS, 963 ps at rst_s_n[1]/D) and setup -23.0 ps at rst_s_n[0]; divider rows all within 100 ps (gates -72.9 ps SS, -15.8 ps FF); flat func SS setup -22.3 ps; utilization lane 63.044% against 63.04%, top 58.93% against 56.82%; layout rules: V7.M7.EN.1 0, M3.S.1-6 1 per lane (24 nm against 25), tip to tip M4 63 and M6 11 at the top with lanes"
eco_route_2,metope_brc,eco (stopped),-0.0089,,-0.0102,,0,,,"ECO rounds on rebuild_23's base top clearing only touched nets, full global route with -allow_congestion around kept wires: slow rounds 64, 37, 28, 19, 14 nets over 300 ps, top 54.96% to 56.47% at ek4; sign-off electrical and slack on ek4: 31 pins over 320 ps (1.045 ns at place1474/A, one repeater driving 11 loads over 111 um), setup -8.9 ps, hold before the hold rounds; hold rounds unfinished at landing; not committed"
