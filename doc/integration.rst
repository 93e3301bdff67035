Metope-BRC integration notes
============================

Metope-BRC is a hardened block of 149.418 x 259.740 um that takes the four
band converters of one input channel on its west edge and delivers the
recombined 4.5 GS/s stream to the trigger and acquisition neighbors on its
east edge. The chip places four copies, one per input channel. Inside, four
hardened lanes (``brc_lane``) sit on the west and the top's logic column on
the east. The block has two clock pins, clk_s (1.125 GHz) and pclk (APB,
100 MHz). clk_h and clk_q are made inside by dividers and never leave it.

These notes give what the chip team needs to place, connect, time and
power the copies. Every figure names the run that made it. The SRAMs have
typical-only views, so every figure that rests on them is marked as an
estimate.

Status
------

The block is not signed off. In rebuild_23 the lane signs off with SIGNOFF
PASS on 28 checks, and the top fails sign-off on slew and on setup at SS,
both on the net that feeds the four ``rst_s_n`` registers. Both misses are
listed in the pending list with their figures. The top that the flow
builds is variant ``eco7`` of that run. The whole-design checks on
rebuild_23's build give:

=====================  ==============================================  =======
check                  result                                          verdict
=====================  ==============================================  =======
flat timing, func SS   setup -22.3 ps at ``u_reset_gen.rst_s_n[0]``,   fail
                       hold +27.9 ps
flat timing, func FF   setup +158.5 ps, hold +7.9 ps                   pass
flat timing, shift SS  hold +29.4 ps                                   pass
flat timing, shift FF  hold +8.8 ps                                    pass
divider alignment, SS  registers -64.4 to +73.4 ps, clock gates        pass
                       -72.9 ps
divider alignment, FF  registers -53.5 to +50.4 ps, clock gates        pass
                       -15.8 ps
clock skew, insertion  within the limits at SS and FF (see "Clock      pass
                       pins")
utilization, lane      placed 57.86%, routed 63.044% (limit 63.04%)    fail
utilization, top       placed 49.90% (52% within 3 points), routed     fail
                       58.93% (limit 56.82%)
layout rules           one M3 tip-to-side place per lane, tip to tip   fail
                       on M4 and M6
=====================  ==============================================  =======

The ``rst_s_n`` registers sit beside their lane pins, 135 um apart along
the column, and take their D input from one net. The ECO rounds' repeaters
on it end in one buffer that drives all four, at 963 ps of slew at SS.

Flat timing counts the port budgets from the reference registers that
sign-off picks. The SLVT share, four-state, scan shift and netlist latency
checks pass as well (rebuild_23).

The top's Liberty views agree with flat timing of the routed design within
3 ps on every functional arc at SS and FF (largest 1.2 ps). The lane's do
not yet: 24 lane arcs at SS and 22 at FF are more than 3 ps optimistic, the
largest 4.1 ps at ``scan_out[2]`` setup, so ``make handoff``
fails and these views are not a release (rebuild_16; not run on rebuild_23). They serve the top's
sign-off, not the chip.

Hand-off views
--------------

``make handoff`` gathers the views from the final databases of both levels
(the lane's ``base`` and the top's last ECO round, ``eco7``) into
``build/handoff/``, reads each one back in the tool that will
use it, and fails on a missing input, an error or an unexpected warning.
Nothing replaces the last hand-off until every file has been read back.

===================================  ========================================================
file                                 content
===================================  ========================================================
``metope_brc/metope_brc.lef``        abstract of the block, occupied layers blocked
``metope_brc/metope_brc_slow.lib``   Liberty at SS (also ``_typical`` at TT, ``_fast`` at FF)
``metope_brc/metope_brc.gds``        layout, the lanes merged in
``metope_brc/metope_brc.v``          routed netlist, the lanes as ``brc_lane`` instances
``metope_brc/metope_brc.spef``       extracted parasitics of the top
``metope_brc/metope_brc_func.sdc``   the block's own constraints, functional mode
``metope_brc/metope_brc_shift.sdc``  the block's own constraints, shift mode
``brc_lane/brc_lane.lef``            abstract of the lane
``brc_lane/brc_lane_slow.lib``       Liberty of the lane at SS (also TT and FF)
``brc_lane/brc_lane.gds``            layout of the lane
``brc_lane/brc_lane.v``              routed netlist of the lane
``brc_lane/brc_lane.spef``           extracted parasitics of the lane
===================================  ========================================================

The SRAM cells in the lane's GDS have no layout in the kit and stay empty.

Timing views
~~~~~~~~~~~~

Both blocks' Liberty views are measured on the routed database with its
extracted SPEF, one corner per session (``flow/scripts/block_views.tcl``),
the block's from its functional constraints in flat timing of the whole
design, the lanes' netlists and SPEF included. The
tables run over the clock pin's transition (5 to 100 ps) and, for checks,
the data pin's (5 to 320 ps) or, for clock to output, the load (1.44 to
92.16 fF). Apply these derates and no others:

==============================  ==========================================
arcs of the block               derate
==============================  ==========================================
setup and hold checks           none; they carry the block's own 5% OCV
                                and the SRAMs' 10%
clock to output                 1.05 late and 0.90 early on cell delay
==============================  ==========================================

A clock-to-output arc holds the latest arrival. The earliest comes up to
5% sooner, and 0.90 covers it with the chip's 5% (the view writer fails
when an arc would need more). Uncertainty, the port budgets and the clock
latency up to the pins are the chip's.

Further properties:

- Every arc is referred to clk_s or pclk. The outputs on clk_h
  (``trig_*``) and clk_q (``acq_*``) are launched only at every second or
  fourth clk_s edge, which the views cannot say (see "Chip constraints").
- ``test_mode`` and ``scan_en`` are held at 0, so they have no arcs, and
  ``paddr[1:0]`` are not used. Shift mode is timed from the netlist with
  the shift constraints.
- ``presetn`` has no clk_q arc, because its path into the clk_q
  synchronizer is bounded by a maximum delay rather than clocked.
- Every signal input carries the kit's 320 ps slew limit, which is also the
  library default for the outputs.

``make handoff`` compares every arc of both blocks' views with flat timing
of the routed design, and fails on an arc more than 3 ps optimistic. Its
result for this hand-off is in "Status".

Pins
----

Pins are placed on the die boundary, 0.3 x 0.024 um on M4 on the west and
east edges and 0.024 x 0.3 um on M5 on the north and south edges.

=====  ==========================================  =====  ==================================================
edge   pins                                        layer  arrangement
=====  ==========================================  =====  ==================================================
west   ``band0`` to ``band3`` (13 each)            M4     level with each lane's input pins, band 0 south
west   ``clk_s``, ``rst_n``                        M4     middle channel, y = 131.05 and 130.57 um
east   ``trig_*``, ``acq_*`` (290)                 M4     even pitch of 0.896 um, sample by sample from the
                                                          south, phase pins between samples 3 and 4
north  APB (87), ``pclk``                          M5     over the column, x = 140.8 to 149.1 um
south  ``test_mode``, ``scan_en``, scan (42)       M5     over the column, chain by chain
=====  ==========================================  =====  ==================================================

Bit i of the summed word leaves on three neighboring east pins:
``trig_data[i]``, ``acq_data[i]`` and ``acq_data[96 + i]``. The supplies
are the vertical M9 straps (1.6 um wide, 21.6 um pitch), to which the chip
connects from above. The abstract blocks every layer from M1 to M9 over the
whole block, so no chip wire crosses it.

Clock pins
----------

clk_s enters on the west edge and runs along the middle channel to the
clock generator, whose dividers make clk_h and clk_q. Our trees deliver all
three clocks to each lane's pins with the same delay from the generator,
and aim the top's registers at the lanes' mean register arrival. pclk
enters on the north edge and has a tree of its own.

Insertion delay is the latest late arrival at a register from the die pin,
lanes included, with clk_h and clk_q counted from clk_s through the
dividers:

=======  ===========  ===========  ===========  ======
clock    period       SS (ps)      FF (ps)      limit
=======  ===========  ===========  ===========  ======
clk_s    888.89 ps    517.8        349.9        595
clk_h    1777.78 ps   511.2        313.2        714
clk_q    3555.56 ps   564.0        387.2        714
=======  ===========  ===========  ===========  ======

These are from rebuild_23's clock tree check. pclk's insertion is not
measured by our checks. The Liberty views give both clock pins the
minimum and maximum clock tree path that write_timing_model finds in flat
timing. clk_s's minimum is the divider flops, which take clk_s ahead of
the tree.

Every clock's skew is within its 100 ps limit in rebuild_23: clk_s 61.5,
clk_h 70.3 and clk_q 71.9 ps at SS, and 69.5, 38.6 and 84.9 ps at FF. The
SRAM clock pins are counted among the clk_q sinks.

Lane clock-pin window
~~~~~~~~~~~~~~~~~~~~~

Each lane is built for clk_h and clk_q arriving at its pins later than
clk_s by the divider delay, within a window that the lane's trees allow.
The window and its figures are given in the implementation notes, section
"Lane clock trees". The chip does not reach it, because all three lane
clocks share the clk_s trunk up to the clock generator.

Reset and phase alignment
-------------------------

``rst_n`` is active low and synchronous to clk_s, and resets the sample
side. ``presetn`` is synchronous to pclk and resets the APB side alone.
The dividers keep running while ``rst_n`` is low. A fixed number of clk_s
edges after the block's reset register first samples ``rst_n`` high, they
load phase 0, the domain resets are released and the phase markers start
to toggle. One clk_s cycle of ``rst_n`` low is enough. The exact edge
numbers are in the specification, section "Clocks, resets and modes".

The divider phase is therefore set by the clk_s edge at which ``rst_n``
is seen high. To give the four copies the same clk_h and clk_q phase, the
chip must release ``rst_n`` to all four in the same clk_s cycle, within the
west input budget below. A neighbor finds the word phase from
``trig_phase`` and ``acq_phase``, sampled with its own clk_h and clk_q
within the trigger and acquisition output budgets, as the specification's
section "Phase markers" states with the exact release edges. Sampling them
with clk_s is not supported (design review, case R12): ``trig_phase`` comes
618.8 ps after the clk_s pin at SS (handoff_3, with derates), against a
clk_s period of 888.89 ps.

Scan chains
-----------

Shift mode holds ``test_mode`` and ``scan_en`` at 1. clk_s at 100 MHz
then shifts chains 0 to 18 through the bypass muxes and pclk at 100 MHz
shifts chain 19. Each lane chain runs through the lane's clk_s, then clk_q,
then clk_h registers, all clocked by clk_s in shift, and no chain crosses
between pclk and the sample side. The SRAMs are disabled while
``test_mode`` is high.

=========  =======================  ============  ==========================  ==========
chains     block                    flops         functional clock            inverts
=========  =======================  ============  ==========================  ==========
0 to 15    lane b, chain c at 4b+c  703, 703,     clk_s, then clk_q, then     chains of
                                    702, 702      clk_h, in that order        703 only
16         top                      16            clk_s                       no
17         top                      195           clk_h                       yes
18         top                      413           clk_q                       yes
19         top                      87            pclk                        yes
=========  =======================  ============  ==========================  ==========

Every scan flop has only an inverting output, so a chain of N flops shows
at ``scan_out`` the bit shifted in N cycles earlier, inverted when N is
odd. The lengths and the inversions were found by shifting all 20 chains
of the routed netlists of rebuild_23 (4 x 2,810 lane flops and 711 top
flops). Each lane chain covers one band of its lane and ends near the
lane's east edge. Each top chain climbs the west half of the column and
returns down the east half to the south pins. No top chain starts or ends
on a divider flop, nor ends on a synchronizer's first stage.

Chip constraints
----------------

The block's constraints for each mode are its own sign-off constraints.
Every port budget counts from the mean clock arrival at the block's
registers of that clock (``at_mean_arrival``), not from the clock pin.
The constraints source the sign-off command's SDC helper for that
procedure, so a chip timing run must provide it or replace each reference
pin by the mean arrival it stands for. Note that the helper leaves hardened
blocks out of the mean only in OpenROAD with the database loaded. In sta
the lanes' clock pins count as registers, the reference register moves,
and the port paths' slack moves with it: rebuild_7's shift hold reads
+6.2 ps there against sign-off's +9.6 ps (handoff_4). Minimum delays are 0
throughout.

The chip must meet these budgets at the pins:

==================  ======  ==============  ==============================================
ports               mode    clock           chip's share
==================  ======  ==============  ==============================================
``band*``, rst_n    func    clk_s           input arrives at most 350 ps after the clock
``trig_*``          func    clk_h           at most 800 ps from the pin to the capture,
                                            setup included
``acq_*``           func    clk_q           at most 1.78 ns, likewise
APB ``p*``          func    pclk            4 ns in and 4 ns out
scan chains 0-16    func    clk_s           350 ps in and out, no data
scan 17, 18, 19     func    clk_h, clk_q,   350 ps in and out, no data
                            pclk
every port          shift   clk_s, pclk     4 ns in and out, 10 ns period
==================  ======  ==============  ==============================================

Each input is timed with a BUFx2_ASAP7_75t_L driver and each output with
5 fF, setup uncertainty is 3% of the period and hold uncertainty 8 ps. A
stronger driver or a larger load at the chip must be timed again.

In shift mode ``scan_en`` holds the clock gates' SE pins at 1. The kit's
ICG Liberty keeps its rising CLK to GCLK arc in the default arc set beside
a falling arc conditioned on ``(ENA) + (!ENA * SE)``, and OpenSTA then
disables the default arc, so every register behind a clock gate goes
unclocked. A shift-mode run on the netlist must read the SEQ libraries
without that condition, as the sign-off command and our read-back do.

Every port belongs to one clock, and the crossings between pclk and the
sample side lie inside the block, so the chip needs no exception between
pclk and clk_s for it.

Timed on the Liberty views, the ``trig_*`` and ``acq_*`` arcs start at
every clk_s edge. Where the neighbor's clk_h and clk_q are known to rise
with the block's own, the chip may declare that relation, for example::

    set_multicycle_path -setup 2 -start -from [get_clocks clk_s] -through [get_pins u_brc*/trig_*]
    set_multicycle_path -hold 1 -start -from [get_clocks clk_s] -through [get_pins u_brc*/trig_*]
    set_multicycle_path -setup 4 -start -from [get_clocks clk_s] -through [get_pins u_brc*/acq_*]
    set_multicycle_path -hold 3 -start -from [get_clocks clk_s] -through [get_pins u_brc*/acq_*]

The reason is that the registers behind these pins are clocked by clk_h
and clk_q alone. Timed from the netlist with the block's constraints, the
generated clocks are defined and no such exception is needed.

Power and IR drop
-----------------

The static IR drop limit of 3% is shared between the two levels, 2% for
the top and 1% for the lanes, with each SRAM counted at 1.5 mW. Our
figures are the block's own analysis from its supply pins, so the chip's
grid up to the block's M9 pins is outside them. All of these figures are
estimates, because the SRAMs have typical-only views.

============================  ========  ==============  =======================
figure                        limit     measured        run
============================  ========  ==============  =======================
static IR drop, lane          1%        0.46%           rebuild_23
static IR drop, top           2%        1.99%           rebuild_23
power, one lane               none      15.7 mW         rebuild_23
power, block                  none      65.3 mW         rebuild_23
============================  ========  ==============  =======================

Four copies therefore take about 261 mW.

Latency
-------

Latency counts clk_s cycles from the edge that captures a west sample to
the edge at which a port first presents a result from it. It is fixed for
each sample position of a word, because the divider phase after reset is
fixed.

=============  =============  =====  ========  =====================================
port           sample         RTL    netlist   bound
=============  =============  =====  ========  =====================================
``trig_data``  first of word  18     18        20
``acq_data``   first of word  20     20        24
=============  =============  =====  ========  =====================================

The RTL figures are from the bench run ``latency`` (bench_2) and the
netlist figures from the routed netlists of rebuild_23, each after three
resets and a coefficient switch. The later samples of a word come one to
three cycles sooner, as the specification gives in section "Pipeline and
latency".

Estimates
---------

These rest on the SRAMs' typical-only views:

- every path through an SRAM, in the lane's and the block's Liberty views
  at every corner and in the netlist timing, which carries a 10% derate on
  the SRAMs' typical timing;
- power and static IR drop of both levels.
