rebuild_21: make signoff of the supply grid's enclosure and M3 pad fixes
=======================================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of f7c9594, 8
threads for the lane, 4 for the top. f7c9594 adds ``top_pdn_ends.tcl`` (the
top's M7 strap ends) and ``pdn_m3_pads.tcl`` (the M3 pads of the supply
stacks, both levels) to the flow of 0735374, whose layout broke V7.M7.EN.1,
V6.M7.EN.2 and M3's tip-to-side spacing (run record layout_rules_1). The
commits after it up to the one that records this run change no flow file.

Steps
-----

==================  ========  ==============================================
step                time (s)  result
==================  ========  ==============================================
lane-place          414
lane-cts            71
lane-global-route   214
lane-route          623       no router violation
lane-final          91
lane-gds            10
lane-views          236
lane-clock-window   145
signoff-lane        (10 min)  SIGNOFF PASS brc_lane, 28 passed
lane-scan           (4 min)   SCAN PASS, four chains, 2,810 scan flops
top-place           219       pdngen, then 212 strap ends and 3,031 pads
top-cts             92
top-grt             416
top-route           616       no router violation
top-final           48
top-clock-pins      65        every lane pin inside the lane's window
top-gds             12
top-eco-rounds      stopped   first slow round's detailed route unfinished
==================  ========  ==============================================

The first slow ECO round sized drivers in eleven rounds, left 45 nets over
their slew limit for 45 repeaters and routed 204 nets again. Its detailed
route started at 13,185 violations, fell to 417 in 17 iterations (about 7
minutes each at 4 threads) and rose to 2,350 in the 18th, about 2 h 5 min
into the round, when the session had to land. The
run did not reach the other six rounds, the top's sign-off or our checks.
rebuild_19 stopped in the same place with 12,814 violations at the start.

``rebuild_21_base_routing.png`` is the routed base top, the picture that
the flow's final report writes.

Lane figures (sign-off)
-----------------------

=================================  ===================  ===================
figure                             rebuild_16           rebuild_21
=================================  ===================  ===================
setup slack, SS                    +5.0 ps              +21.8 ps
hold slack, worst (shift FF)       +4.1 ps              +3.0 ps
DRC markers judged / stock         0 / n/r              0 / 10,595
router violations                  0                    0
IR drop                            0.46%                0.46%
power                              15.6 mW              15.6 mW
=================================  ===================  ===================

n/r: not read here.

Layout rules over the whole GDS
-------------------------------

``scripts/check_layout_rules.py`` on the lane's ``6_final.gds`` and on the
top's base variant (routed, before the ECO rounds; its GDS holds the
lanes):

==================  ===============  ===============  ===============
rule                lane             top base         layout_rules_1
                                                      (lane / top)
==================  ===============  ===============  ===============
V7.M7.EN.1          0                0                0 / 4
V6.M7.EN.2          0                0                0 / 210
M3.S.1-6            0                0                515 / 2,165
M4.S.3              5                25               16 / 75
M5.S.3              0                1                0 / 0
M6.S.3              0                8                0 / 5
every other rule    0                0                0 / 0
==================  ===============  ===============  ===============

The tip-to-tip markers (closest 33 nm in the lane, 5 nm in the top, against
40 nm) stay: the technology LEF does not give the router this rule, and
sign-off counts these rules as stock. The ECO rounds route the nets of
their new and changed cells again and keep the supply grid as it is, so
the enclosure and pad fixes carry to ``eco7``; the tip-to-tip count of
``eco7`` is not measured.

Beside the run
--------------

- ``signoff run signoff/metope_brc.toml -D variant=base --only
  drc,lvs,routing,grid --seed 28`` on this run's base top: all four pass
  (SIGNOFF PARTIAL, as ``--only`` gives); the deck ran on 78 of 390
  windows, 30,910 markers in 17 stock rules.
- The first ECO round again on a copy of this run's lane and base top, with
  the top's 3,031 M3 pad rectangles taken out of the routed database: the
  same 45 repeaters and 204 nets, and its detailed route started at 12,731
  violations (13,185 with them) and stood at 3,060 after the next iteration
  (3,264). The pads do not cause the slow route.

- The top of 5ad2faf (strap ends only, no pad fix) on the lane of 0735374,
  base variant, routed in a work tree: V7.M7.EN.1 and V6.M7.EN.2 0 markers,
  M3.S.1-6 2,162 (the lanes' pads). ``signoff run signoff/metope_brc.toml
  -D variant=base --only drc --seed 28``: PASS, the deck ran on 78 of the
  die's 390 windows, 31,003 markers in 17 stock rules.
