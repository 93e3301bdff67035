latency_1: latency and phase markers on the routed netlists
===========================================================

``make check-latency`` on the current build, with the bench of 6ffb14f and
the script and make target of the commit that adds this record. The
netlists were the top's final ECO round and the routed lane, which the top
instantiates as ``u_lane0`` to ``u_lane3``:

=========================================================  ================================
netlist                                                    MD5
=========================================================  ================================
``metope_brc/results/asap7/metope_brc/eco4/6_final.v``     ae9d4a3cd13772b9ca09b69906df171e
``brc_lane/results/asap7/brc_lane/base/6_final.v``         111e8effee5a4176638ce0258fa32ad2
=========================================================  ================================

Both builds are Verilator 5.046 with ``--timing``, the kit's cell models
with 10 ps on every flip-flop and latch output, and a random start
(``+verilator+rand+reset+2``, seed 1). The netlist took 892 s to build and
325 s to run.

Cause and fix
-------------

Run on its own, ``make check-latency`` took the top's netlist from
``TOP_VARIANT``, which defaults to ``base``, the top before its ECO rounds.
Only ``make signoff`` passed ``eco4``, so rebuild_3's 18 and 20 cycles were
measured on the final top, but a check run by hand was not. The target now
names the last ECO round and the lane's ``6_final.v`` whatever the other
checks read. The script prints both checksums and stops unless the top
instantiates the lane exactly four times and holds no lane module of its
own. It also requires the marker edges after the boot and each of the
three resets, which the ``latency`` run now checks.

Figures
-------

Latency in clk_s cycles, the largest of the sixteen impulses in each round
(every band at every word position), at ``trig_data`` and ``acq_data``:

=========================  ==============  ==============  ==========
round                      RTL             netlists        bound
=========================  ==============  ==============  ==========
after reset 1              18 / 20         18 / 20         20 / 24
after reset 2              18 / 20         18 / 20         20 / 24
after reset 3              18 / 20         18 / 20         20 / 24
after the switch to set 5  18 / 20         18 / 20         20 / 24
=========================  ==============  ==============  ==========

After each of the four releases (edges 65, 6307, 7590 and 8913) both
builds show ``trig_phase`` first 1 at R+34 and ``acq_phase`` at R+36,
changing only at R+2m and R+4m. Every output word and marker was compared
with the bench's model throughout, 11,658 words in each build. From the
script's report::

    design    run       result      trigger  acquisition  bound
    rtl       latency   PASS        18       20           20 / 24
    netlist   latency   PASS        18       20           20 / 24
    latency: PASS trigger 18, acquisition 20 clk_s cycles on the netlists (bounds 20 and 24)

A second run of the script on the same two netlists, started by mistake
with a test file that still held all four instances, gave the same report
(build 800 s, run 245 s).

Not checked
-----------

- The simulation has no cell or wire delays, so the figures are cycle
  counts of the netlists' logic and say nothing of their timing.
- One random start only (seed 1). The bench's other runs were not repeated
  on the netlists.
- The lane's typical-only SRAM views do not enter: the SRAMs are the models
  in ``sim/``.
- ``scan_en`` is 0 and ``test_mode`` is 0 throughout.
- The script's new check of four marker releases was seen to fail only
  through the bench's own assertion (a scratch copy of the reset generator
  loading phase 0 at R+14), not by the count in the script.
