bench_2: a lane-port bench and the capture busy edge
====================================================

Two survivors of bench_1 were visible only at the lane's own ports or at an
edge that the specification did not give. We added a lane-level bench
(``tb/brc_lane_tb.sv``, runs ``config``, ``products`` and ``capture``) as an
extra bench of the lane's sign-off configuration, and put the capture busy
edge (F_c + 1032) into the specification and the top-level bench.

=========================================  ===========  ===========
figure                                     bench_1      bench_2
=========================================  ===========  ===========
top: mutants caught, all modules           28 of 30     29 of 30
top: mutants caught, control logic         20 of 20     20 of 20
lane: mutants caught, all modules          30 of 30     30 of 30
lane: mutants caught, control logic        16 of 20     17 of 20
top: lines / branches covered              99.7 / 99.2% 99.7 / 99.2%
lane: lines / branches covered             100 / 100%   100 / 100%
=========================================  ===========  ===========

Now caught: lane 91 (a lane read issued twice), which the lane bench sees as
a ``cfg_ready`` while ``cfg_sel`` is low, and top 26 (capture busy clearing
early), which the ``switch`` run's STATUS sweep sees. Top 10 (a coefficient
write that also reads the SRAM) is caught by the lane bench when planted by
hand, but the top's draw runs only the top bench, where the second
``cfg_ready`` arrives after the top has dropped ``cfg_sel``. Lane 92, 96 and
107 change nothing at any port (bench_1).

Not run: gatesim, and either bench on a netlist.
