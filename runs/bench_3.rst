bench_3: late divided clocks, lane resets alone and marker edges
================================================================

The benches of 6ffb14f on the frozen RTL, through ``signoff run`` with
``--only mutants`` at both levels (lane at 2 jobs, 177 s; top at 3 jobs,
239 s), then ``--only bench,coverage`` at both levels. Three changes went
into the benches since bench_2:

- the lane bench's ``capture`` run takes a third capture with clk_h and
  clk_q 100 ps behind clk_s;
- its ``products`` run asserts each lane domain reset alone in mid-traffic;
- the top bench checks the phase markers' edges after every release.

=========================================  ==============  ==============
figure                                     bench_2         bench_3
=========================================  ==============  ==============
top: mutants caught, all modules           29 of 30        29 of 30
top: mutants caught, control logic         20 of 20        20 of 20
lane: mutants caught, all modules          30 of 30        30 of 30
lane: mutants caught, control logic        17 of 20        18 of 20
top: lines / branches covered              99.7 / 99.2%    99.67 / 99.2%
lane: lines / branches covered             100 / 100%      100 / 100%
=========================================  ==============  ==============

Lane mutant 96 (the capture group loading at every clk_s edge) is now
caught by ``brc_lane_tb.test=capture``. With clk_q late, the capture words
hold each sample one position off::

    capture word 0 half 0 seen 0b580e5e expected 0e5e0d6f

Lane 92 and 107 and top 10 still survive, as expected: the bench notes
("Mutants that no bench run shows") give for each why no port of its level
can show it, and hand-made copies of the RTL confirmed it (92 and 107 pass
the three lane runs, top 10 in all four lanes passes the eight top runs and
fails every lane run). The top's draw also set aside 17 mutants by rule, as
before. The one line and branch the top bench misses is ``brc_csr.v:103``,
the ``default`` of the register read-data case.

The new lane checks and the marker check were each seen to fail on a fault
planted in a scratch copy of the RTL (project checks, first table). All
eight top runs pass at both levels, and the three lane runs pass.

Not run: gatesim, and the lane bench on a netlist. The sign-off draws were
not repeated with another seed.
