rebuild_5: make signoff from a clean clone of 01f3e4f
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran as one command on a clean clone
of 01f3e4f on a new machine, in 1 h 44 min (6,256 s) at 8 threads for the
lane and 4 for the top. Every build step passed:

==================  ========  ==================  ========
step                time (s)  step                time (s)
==================  ========  ==================  ========
lane-place          248       top-place           121
lane-cts            41        top-cts             53
lane-global-route   126       top-grt             249
lane-route          337       top-route           425
lane-final          62        top-final           34
lane-gds            6         top-clock-pins      50
lane-views          55        top-gds             8
lane-clock-window   91        top-eco-rounds      1,561
==================  ========  ==================  ========

rebuild_4 had run the same command on a clean clone of 445bcb8 the day
before. Its databases went with the machine before its own checks had
ended, so it has no record of its own. Its sign-off lines and clock
figures equal rebuild_5's to the last digit (lane window 11.1 to 70.4 ps
of clk_q lag at FF, top setup +27.8 ps, hold +5.0 ps, 1,166.9 um2), and
its top failed only because ``signoff/pending`` still held a slew row with
nothing failing under it, which 01f3e4f removed. The flow therefore repeats
exactly at these thread counts.

Sign-off
--------

::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lane_scan_sim: PASS build/brc_lane/results/asap7/brc_lane/base/6_final.v, four chains of 703 703 702 702 flops, 2810 scan flops
    SIGNOFF PASS metope_brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels sign off. The lock check ran against the locked files this
time and passed.

=====================  ==============  ==============
figure                 brc_lane        metope_brc
=====================  ==============  ==============
setup, func SS         +23.8 ps        +27.8 ps
hold, func and shift   +4.9 ps (FF)    +5.0 ps (FF)
worst slew             283 ps          318 ps
cell area              3,784.4 um2     1,166.9 um2
die                    8,771.4 um2     38,809.8 um2
static IR drop         0.44%           1.98%
power (estimate)       15.6 mW         64.5 mW
DRC, LVS               pass            pass
=====================  ==============  ==============

The top's setup and hold come from its own timing with the lanes' Liberty
views. The SRAMs have typical-only views, so the power, IR drop and every
path through an SRAM are estimates.

Our checks
----------

The first pass of ``make checks`` ended with
``checks: FAIL check-utilization check-flat-timing check-divider check-clock-tree``.
The three flat checks did not time anything::

    flat_timing: FAIL 2 drivers on a net are not fully annotated by .../flat_6_final_6_final.spef, first clk_s_lane2_leaf0/Y

The first ECO round re-clocks the port registers of the reset generator from
leaves of their own. ``clk_s_lane2_leaf0`` lost all its registers that way
in eco1, and ``clk_s_lane3_leaf0_eco1_port1`` in eco2. Both buffers stayed
in the netlist driving a net without loads, which has no wire and so no
parasitics, and the annotation rule of the flat checks counted every driver
with a net. We changed the rule to count a driver only when its net has a
load (2f08a63, seen failing on a SPEF with a loaded leaf net cut out) and
ran the three checks again on the same build with it
(``rebuild_5_checks2``):

=====================  ==============================================  =======
check                  result                                          verdict
=====================  ==============================================  =======
SLVT share             lane 8.9%, top 15.4%, whole design 9.4%         pass
utilization, lane      57.82% placed, 63.01% routed (limit 62.6%)      fail
utilization, top       47.78% placed (52% within 3 points), 52.13%     fail
                       routed
four-state, RTL and    control outputs known from R+40 to R+1200,      pass
netlists               APB from R+86
scan shift             20 chains, 708 top and 4 x 2,810 lane flops     pass
netlist latency        18 (trigger) and 20 (acquisition) after three   pass
                       resets and a coefficient switch
flat timing, func SS   setup -16.5 ps (2 endpoints), hold +20.6 ps     fail
flat timing, func FF   setup +208.2 ps, hold +4.8 ps                   pass
flat timing, shift SS  setup +5,214.0 ps, hold +20.6 ps                pass
flat timing, shift FF  setup +5,402.7 ps, hold +2.5 ps                 pass
divider alignment, SS  -37.2 / +85.2 / -76.0 ps (registers)            pass
divider alignment, FF  -31.8 / +45.6 / -50.9 ps (registers)            pass
clock skew, SS         clk_s 76.1, clk_h 67.0, clk_q 85.0 ps           pass
clock skew, FF         clk_s 84.8, clk_h 38.3, clk_q 82.3 ps           pass
insertion, SS (late)   clk_s 540.8, clk_h 509.5, clk_q 578.6 ps        pass
=====================  ==============================================  =======

Against rebuild_3 (the last clean run with a record) and top_eco_5, the
relays on the top's clock roots, the lane's clk_q branch balance and the
five ECO rounds closed every class of issue but flat setup:

====================  ===================  ===================  ============
figure                rebuild_3            top_eco_5            rebuild_5
====================  ===================  ===================  ============
top sign-off          FAIL (shift hold,    OPEN (4 slew pins)   PASS
                      slew)
flat setup, func SS   -19.7 ps             -45.2 ps             -16.5 ps
flat hold, func FF    -42.3 ps             -82.3 ps             +4.8 ps
flat hold, shift FF   -51.9 ps             -70.5 ps             +2.5 ps
clk_q skew, SS        129.3 ps             185.8 ps             85.0 ps
divider alignment SS  +82.9 ps             +174.6 ps            +85.2 ps
top hold buffers      not counted          1,807                366
top routed            52.2%                56.8%                52.13%
====================  ===================  ===================  ============

The clock-gate rows of the alignment report, which the check lists without
the register limit, read -135.8 ps at SS and -59.3 ps at FF, from the top's
``ctl_frame`` register (clk_q) to the tap clock gate of lane 3 (clk_s). The
flat timing judges that enable's setup and hold.

Causes of what is left
----------------------

- Flat setup, -16.5 ps at ``u_lane0/u_coef.u_gate_tap.u_icg/ENA`` from the
  top's ``u_frame_ctrl.ctl_frame`` (clk_q), one of two endpoints. On the
  lane's Liberty view the top's worst setup path is the one from its
  ``rst_s_n`` register into the same lane (+27.8 ps), so the view reads
  these lane inputs about 44 ps better than flat timing does. The top's
  inverter ``_06765_`` (INVx2, R) drives 32.4 fF with a 255 ps slew into a
  BUFx5 in front of lane 0, and the lane's three hold buffers behind the
  pin take 171 ps in the flat path. The ECO rounds repaired setup without
  a margin, so nothing touched these paths.
- Lane routed utilization: 63.01% against the limit of 62.6%, which was the
  densest clean lane on record (lane_route_3). This lane routed with no
  violations and signs off, which is the routing trial that the rule asks
  for before a denser figure is accepted (rebuild_4 gave the same figure).
- Top placed utilization: 47.78%, from the column that was sized for 52%
  after routing. Routed, the top is at 52.13%. A narrower column placed at
  51.69% but could not be routed within the slew limit (top_place_4).

What followed
-------------

- The slow ECO rounds repair setup with a margin of 50 ps
  (``TOP_SETUP_MARGIN``), which covers the 44 ps by which the lane's view
  read these paths better than flat timing.
- The ECO round that gives port registers leaves of their own now removes a
  leaf that drives nothing afterwards, with its net.
- The lane's routed limit becomes 63.01%, the densest clean route now on
  record.

Run top_eco_6 tried the first two on rebuild_5's databases.

Not checked here: the lane's and top's sign-off ran once each, with the
mutant draw of the default seed. ``--release`` was tried on the lane
afterwards (SIGNOFF PASS, 29 passed), where lane mutants 91 and 96
survive, because a release does not count the lane-port bench that
catches them.
