bench_1: the first bench, coverage and mutant runs
==================================================

The self-checking bench (``tb/brc_tb.sv``, eight runs) was run through
``signoff run --only lock,design,bench,coverage,mutants`` at both levels on
the RTL at TAPS 5. The lane is tested where it stands, as ``dut.u_lane0``.

Figures
-------

=========================================  ===========  ===========  ==========
figure                                     top          lane         bound
=========================================  ===========  ===========  ==========
bench runs passing                         8 of 8       8 of 8
samples per clk_s cycle (workload)         4.000        4.000        at least 4
latency to the trigger port                18           18           at most 20
latency to the acquisition port            20           20           at most 24
Verilator run time of all runs             4.4 s        5.1 s        under 40 s
lines covered                              99.7%        100%         90%
branches covered                           99.2%        100%         90%
mutants caught, all modules                28 of 30     30 of 30     85%
mutants caught, control logic              20 of 20     16 of 20     70%
=========================================  ===========  ===========  ==========

The output rate is 4.000 / 0.88889 ns = 4.5 GS/s.

The divider race
----------------

The first mutant run at the top stopped at its baseline, before any mutant
was drawn, because the bench failed on the RTL as Yosys reads it::

    workload: trigger samples 4 to 7 hold the next lane sample (edge 12825)

The RTL divider uses blocking assignments, so in RTL simulation clk_h and
clk_q rise before any clk_s register changes. Once Yosys makes the divider an
ordinary flip-flop, the divided clocks rise after the clk_s registers have
taken their new values in a zero-delay simulation, and the clk_h product
register took the second sample of the next pair. The gate-level runs of
sign-off would have failed the same way.

The fix was in the lane RTL, not in the bench. Every clk_s register that a
clk_h or clk_q register samples now holds its value across the capture edge:
both product hold registers load at the odd edge, and the capture group
loads at the edge before each clk_q edge. That cost 180 flops per lane
(24,366 to 24,919 cells, lane_place_3). The top's smoke test then passed
with a flip-flop divider in both simulators, and the mutant baseline passed.

Survivors
---------

The first mutant runs passed their bars with survivors at both levels. Two
checks were added to the ``resets`` run: over-range forced in every band up
to a ``rst_n`` pulse (OVR must read 0 afterwards), and a SWITCH write swept
edge by edge across a one-cycle ``rst_n`` pulse (it must end with PSLVERR and
change nothing). They catch three of the nine survivors. The six that stay:

=====  =====  ====================================================  =========================================
level  no.    change                                                why the ports do not show it
=====  =====  ====================================================  =========================================
top    10     a coefficient write also reads the SRAM               the second cfg_ready comes after the top
                                                                    has dropped cfg_sel
top    26     capture busy clears at F+1028, not F+1032             the specification gives no exact edge
lane   91     a lane read is issued twice                           as 10
lane   92     the phase counter's bit 1 inverted                    reset forces the same count sequence
lane   96     the capture group also loads on the clk_q edge        power and hold margin only
lane   107    the load wave is not cleared by reset                 it empties during the 30-edge reset
=====  =====  ====================================================  =========================================

Mutants 10 and 91 need a bench that drives the lane ports directly, and 26
needs the busy edge in the specification. Neither is done yet.

Not run: gatesim, and the bench on any netlist.
