Metope-BRC specification
========================

Metope-BRC corrects the aperture error of four band converters and recombines
their aliases into one 4.5 GS/s stream. Each band delivers one 12-bit sample
per clk_s cycle. A lane per band (``brc_lane``, instances ``u_lane0`` to
``u_lane3``) corrects its samples with a Farrow filter and multiplies the
result by four recombination weights. The top (``metope_brc``) adds the four
lanes' partial products into four output samples per clk_s cycle, rounds and
saturates them, and packs them for the trigger and acquisition neighbors.

The Farrow structure and the symmetry of its branches follow "Gyroscope
Angular Rate Processing Across Asynchronous Clock Domains", sections 4.3.2 and
5.1. Ports and registers are listed in the interface specification
(interface.rst). The reference model in ``model/`` is bit-exact with this
document.

Clocks
------

========  ============================  ===============================================
clock     frequency                     source
========  ============================  ===============================================
clk_s     1.125 GHz                     west pin, the band converters' sample clock
clk_h     562.5 MHz                     clk_s divided by 2 in the top's clock generator
clk_q     281.25 MHz                    clk_s divided by 4 in the top's clock generator
pclk      100 MHz, from 95 to 100 MHz   APB, asynchronous to the other three
========  ============================  ===============================================

Every clk_q rising edge coincides with a clk_h rising edge, and both with a
clk_s rising edge. Paths among clk_s, clk_h and clk_q are ordinary timed
paths. Only the APB bridge crosses between pclk and clk_q.

Numeric formats
---------------

All values are two's complement. Rounding is always "round half up": add half
of the dropped LSB weight, then shift right arithmetically. Saturation clamps
to the most negative and most positive codes of the result width.

=====================  =====  ===========  ========================================
value                  bits   scale        notes
=====================  =====  ===========  ========================================
sample x               12     2^-11        from the band converter, with ``ovr``
tap c(k, m)            18     2^-17        branch m = 0, 1, 2; tap k
fractional delay d     10     2^-10        unsigned, per band and set
mu                     10     2^-9         mu = 2d - 1 = d - 512, in [-1, 1)
branch output v_m      18     2^-15        rounded and saturated
Horner a               18     2^-15        rounded and saturated
corrected sample y     16     2^-13        rounded and saturated
weight w_j             16     2^-14        j = 0 to 3, one per output phase
partial product P_j    32     2^-27        exact, y * w_j
output sample          12     2^-11        rounded and saturated
=====================  =====  ===========  ========================================

The mu code is d with its MSB inverted, read as a signed 10-bit number.

Lane filter
-----------

The filter has three branches of TAPS taps each. TAPS is the sizing parameter,
3 to 6, and is fixed at synthesis (see Sizing). The branches hold the
coefficients of a linear-phase response, so each branch is symmetric or
antisymmetric about its middle::

    c(TAPS-1-k, m) = (-1)^m c(k, m)

Only half of the taps are stored and multiplied. Even branches (m = 0, 2) hold
ceil(TAPS/2) taps and the odd branch (m = 1) holds floor(TAPS/2). With
H = floor(TAPS/2), the pre-adder forms for k = 0 to H-1::

    s_k = x[n-k] + x[n-TAPS+1+k]    (even branches)
    t_k = x[n-k] - x[n-TAPS+1+k]    (odd branch)

These are 13-bit exact sums. At an odd TAPS the even branches' middle tap
k = H multiplies x[n-H] alone, with no pre-add, because a pre-add would count
the middle sample twice. The odd branch's middle tap is zero by symmetry and is
neither stored nor multiplied. The exact branch sums are::

    S_0 = sum_k s_k c(k,0)  [+ x[n-H] c(H,0) at odd TAPS]
    S_1 = sum_k t_k c(k,1)
    S_2 = sum_k s_k c(k,2)  [+ x[n-H] c(H,2) at odd TAPS]

Each S_m has the scale 2^-28. The branch outputs are::

    v_m = sat18((S_m + 2^12) >> 13)

Horner evaluation of y = (v_2 mu + v_1) mu + v_0 takes two steps::

    A = v_2 * mu + (v_1 << 9)          a = sat18((A + 2^8) >> 9)
    B = a * mu + (v_0 << 9)            y = sat16((B + 2^10) >> 11)

The four partial products are P_j = y * w_j, exact in 32 bits.

Top summation
-------------

The output sample of phase j at lane sample n is::

    out(4n + j) = sat12((P_0,j + P_1,j + P_2,j + P_3,j + 2^15) >> 16)

where P_b,j is lane b's partial product. The sum is exact in 34 bits.
Output samples are presented in time order out(4n), out(4n+1), out(4n+2),
out(4n+3), out(4n+4) and so on.

Coefficient sets
----------------

A coefficient set is one 256-bit word of the lane's coefficient SRAM. Each lane
stores 64 sets. Fields, from bit 0 upwards:

===========  =============================  ========================================
bits         field                          notes
===========  =============================  ========================================
15:0         w_0                            weight of output phase 0
31:16        w_1
47:32        w_2
63:48        w_3
73:64        d                              fractional delay
74 + 18i     tap i, 18 bits, i = 0 to N-1   branch 0 taps k = 0 to ceil(TAPS/2)-1,
                                            then branch 1 taps k = 0 to H-1,
                                            then branch 2 taps k = 0 to ceil(TAPS/2)-1
===========  =============================  ========================================

N = 2 ceil(TAPS/2) + floor(TAPS/2). At TAPS = 4 the set uses 182 bits, at
TAPS = 6 it uses 236. Bits above the last tap are stored but not used.

Pipeline and latency
--------------------

Edges are counted on clk_s from the edge E that captures a west sample in the
lane's input register.

==========================================  ========  ================
stage                                       edges     result at edge
==========================================  ========  ================
input register                              0         E
pre-add                                     1         E+1
branch multiply and sum, round, saturate    3         E+4
Horner step 1                               3         E+7
Horner step 2                               3         E+10
weight multiply                             2         E+12
pack to clk_h (first sample of the pair)    2         E+14
top sum, round and saturate (clk_h)         2         E+16
trigger output register (clk_h)             2         E+18
acquisition packing and register (clk_q)    4         E+20
==========================================  ========  ================

Latency is the number of clk_s cycles from the edge that captures a west
sample to the edge at which an output port first presents a result computed
from it. It differs between the sample positions of a word but is fixed for
each, because the divider phase after reset is fixed. The design values are:

=================  ========================  ======================  =======
port               first sample of a word    later samples           bound
=================  ========================  ======================  =======
trig_data          18                        17 (second)             20
acq_data           20                        19, 18, 17              24
=================  ========================  ======================  =======

A trigger word holds two consecutive lane samples (eight output samples), of
which the first was captured at an edge where clk_h rises. An acquisition word
holds four consecutive lane samples (sixteen output samples), of which the
first was captured at an edge where clk_q rises. The pipeline never stalls.

Clocks, resets and modes
------------------------

``rst_n`` is synchronous to clk_s and resets the sample side (clk_s, clk_h and
clk_q logic). ``presetn`` is synchronous to pclk and resets the APB side alone.
Let R be the first clk_s edge at which the top's reset register samples
``rst_n`` high. Counted from the release with R as edge 1, R+k is edge k+1.
The release sequence is fixed in clk_s edges:

==========  ================================================================
edge        event
==========  ================================================================
any         while ``rst_n`` is low the dividers keep running, and the
            domain resets ``rst_s_n``, ``rst_h_n`` and ``rst_q_n`` are
            asserted, so every clk_q register sees several reset edges
R+15        both dividers load phase 0, so clk_h and clk_q are low after it
R+16        clk_h and clk_q rise together; from here clk_h rises at
            R+16+2m and clk_q at R+16+4m
R+32        first edge at which the registers of all three domains leave
            reset; the "sample side ready" level rises; both phase markers
            are 0
R+34        ``trig_phase`` is 1 for the first time
R+36        ``acq_phase`` is 1 for the first time
R+40        the top requests set 0 in every lane (initial fetch)
R+64        frame 0 starts: F_0 = R+64
F_0+18      first trigger word computed from frame 0 samples
F_0+20      first acquisition word computed from frame 0 samples
==========  ================================================================

The domain resets and the low "ready" level last at least 32 clk_s cycles
after ``rst_n`` rises, however short the ``rst_n`` pulse was (one cycle is
enough). The one short divided cycle that the phase load can make falls while
the domain resets are asserted and no SRAM is enabled.

During reset and until the edges above, ``trig_data`` and ``acq_data`` are
zero. ``trig_data`` and ``trig_phase`` are 0 from the fifth clk_s edge after
the edge at which the reset register samples ``rst_n`` low, and ``acq_data``
and ``acq_phase`` from the ninth. ``trig_phase`` and ``acq_phase`` are 0 while ``rst_h_n`` and
``rst_q_n`` are asserted. From R+32 on they change at every edge of their
own clock, so ``trig_phase`` is 1 after R+34+4m and ``acq_phase`` after
R+36+8m, for every m of 0 or more. On the words this means:

- ``trig_phase`` is 1 on trigger words whose first sample was captured at an
  edge where clk_q rises, and 0 on the others.
- ``acq_phase`` is 1 on acquisition words whose first sample was captured at
  F_0 + 8k for an integer k, and 0 on the others. The first acquisition word
  of every frame has ``acq_phase`` = 1.

A word with ``trig_phase`` = 1 leaves one clk_h cycle before a clk_q edge
of the block.

Phase at a neighbor
~~~~~~~~~~~~~~~~~~~

A neighbor that divides clk_s itself takes the block's phase when its own
reset register samples the same ``rst_n`` at the same clk_s edge R and its
dividers load phase 0 at R+15. Only the phase counts, so any load that
makes its clk_h rise at R+16+2m and its clk_q at R+16+4m is the same. The
chip must then bring ``rst_n`` to the block and the neighbor in the same
clk_s cycle.

The neighbor samples ``trig_phase`` with its clk_h and ``acq_phase`` with
its clk_q. In phase, it finds ``trig_phase`` = 1 at exactly those clk_h
edges at which its clk_q rises too (R+36+4m), and ``acq_phase`` = 1 at its
clk_q edges F_0+8k (R+40+8m). The other value shows that its dividers are
out of phase. A capture at any other clk_s edge is not supported, and the
markers' timing covers only these captures (interface specification,
"Phase markers").

After ``rst_n``, the set selections return to 0, the active coefficient
registers are cleared, and set 0 is fetched before frame 0. SRAM contents are
kept. The SRAMs are not initialized, so a set that was never written holds
unknown coefficients, and the output words computed from it (set 0 after
power-up, until it is written and fetched again) are unknown as well. The
staging register has no reset, so ``rst_n`` and ``presetn`` leave it as it
was.
``presetn`` alone clears the APB slave and both halves of the bridge.
It leaves the sample side, the status registers and the SRAMs alone.

Modes:

- ``func``: all four clocks at their rates, ``test_mode`` = 0,
  ``scan_en`` = 0.
- ``shift``: ``test_mode`` = 1 and ``scan_en`` = 1. clk_s at 100 MHz drives
  every clk_s, clk_h and clk_q register through the clock generator's bypass
  muxes, and pclk at 100 MHz shifts the pclk chain. With ``test_mode`` high
  the SRAMs are disabled, so a scan test leaves their contents alone.

In shift one physical clock, clk_s, reaches every register of the sample
side, so a chain may pass through clk_s, clk_h and clk_q registers, while no
chain crosses between pclk and the sample side. The top's chains 16, 17 and
18 each stay on one of the three sample clocks and chain 19 on pclk. Each
lane chain runs through its clk_s registers first, then its clk_q
registers, then its clk_h registers, and so starts on clk_s and ends on
clk_h.

The order follows from the lane's clock trees. The lane builds its clk_h and
clk_q trees shorter than its clk_s tree by the divider delay, and clk_h's
is the shortest, so in shift the lane's clk_s registers are clocked last and
its clk_h registers first. A link from a register clocked later to one
clocked earlier gains hold by the difference, and a link the other way loses
it. Every link between clocks therefore goes from clk_s to clk_q or from
clk_q to clk_h. In the routed lane of rebuild_3 (run lane_window_1):

- the sign-off command's shift run puts the mean clock arrival of the clk_s,
  clk_q and clk_h registers at 269, 175 and 98 ps at SS, and 171, 118 and
  62 ps at FF;
- the worst shift hold of a link from clk_s to clk_q is +153.6 ps at SS and
  +71.8 ps at FF, and from clk_q to clk_h +97.8 and +54.1 ps, with the top's
  clock drive on the lane's pins;
- the worst shift hold of the whole lane, +31.4 ps at SS and +7.5 ps at FF
  in the sign-off run, lies on links within clk_s;
- hold from clk_q registers into the D inputs of clk_s registers, which shift
  never samples, reads -37.6 ps at SS and -37.3 ps at FF, which is about
  what a link from clk_q back to clk_s would miss.

The lane's shift constraints cut hold only into those D inputs and the
enables of the clk_s clock gates. Every scan input stays timed.

Resets are synchronous. Only control registers are reset. Datapath registers
that the outputs never show before their data is valid have none.

Frames and coefficient switches
-------------------------------

A frame is 1,024 clk_s cycles (256 clk_q cycles). Frame k starts at edge
F_k = F_0 + 1024k, and the sample captured at F_k is the frame's first sample.
At every frame start all four lanes load their active coefficients from their
shadow registers, in a wave that follows the frame's first sample down the
pipeline: each coefficient register loads at the edge where that sample
reaches the stage that reads it. The Horner evaluation has its own mu register
for each of its two steps. The first sample of a frame is the first one
computed entirely with the new set. No sample uses a mix of two sets.

A switch is requested by writing the SWITCH register, which holds a set index
for every band. The lanes fetch a requested selection into their shadow
registers only in the fetch window, one clk_q cycle at F_k + 512 in every
frame. Two flags track a request:

- ``requested`` is set by a SWITCH write and cleared at the window, which
  starts the fetch of the selection held at that edge;
- ``fetched`` is set at the window and cleared at the next frame start, which
  applies the set.

A request whose SWITCH write takes effect before the window of frame k applies
at F_(k+1); one that takes effect at or after the window applies at F_(k+2).
A SWITCH write that takes effect before F_0 applies at F_1, and the initial
fetch leaves pending clear.
A later write before the window replaces the selection of an earlier one. The
pending bit in STATUS is ``requested`` OR ``fetched``. ACTIVE shows the
selection applied at the last frame start.

A fetch takes two clk_q edges (SRAM read, shadow load) and is finished long
before the next frame start. The previous switch has reached the last stage by
F_k + 12.

Coefficient memory access
-------------------------

Coefficient words are written through a 256-bit staging register. Firmware
writes words 0 to 7 of a set (32 bits each, word w holding set bits
32w+31 to 32w). A write to word 7 stores the whole staging register, with word
7 taken from that write, into the set addressed by that write. Reads of a
coefficient word return that word of the SRAM's copy of the set.

- A fetch and an APB coefficient access in the same clk_q cycle: the fetch
  wins, and the APB access waits for the next free cycle. A fetch that
  collides with the store of the same set returns the set as it was before the
  store.
- A write to the SRAM word of the active set changes nothing in use. The
  active coefficients change only when that set is fetched again by a switch.

Capture
-------

A write of 1 to CAPTURE bit 0 arms a capture. The capture records the 1,024
samples of the next frame that starts after the write takes effect, in all
four lanes together. Lane SRAM word i/4 holds sample i of the frame in bits
16(i mod 4) + 15 to 16(i mod 4), as ``{3'b000, ovr, data[11:0]}``. STATUS
shows the capture busy from the arming write until the last word is written,
and done once it has completed. The arming write clears done. Busy clears and done is set at F_c + 1032,
where F_c is the start of the captured frame, one clk_q cycle after the last
word is written at F_c + 1028. A write to CAPTURE while busy is ignored. An
APB read of capture memory while busy is refused with PSLVERR.

Over-range
----------

The ``ovr`` flag travels with its sample into capture memory and sets the
band's sticky bit in OVR. It does not change the filter's arithmetic.

Sizing
------

TAPS is set to the value that brings a lane nearest 24,000 cells at
synthesis, within 3 to 6. With the lane's multiplies written as carry-save
trees and the design synthesized flat, the lane came to 19,270, 20,781,
24,468 and 25,655 cells at TAPS 3, 4, 5 and 6 (run record lane_synth_2 and
the RTL's own synthesis), so TAPS is 5. The lane as placed holds 24,919
synthesized cells after the capture and packing changes (lane_place_3).

The top was planned at about 11,000 cells and synthesizes to 7,281
(top_floorplan_1). The estimate is corrected to that figure, because the
plan counted a separate acquisition hold register and a larger control
block. The trigger output register holds the first half of each acquisition
word, and the control registers need 708 flops in all. The column is sized
from the real count (implementation notes, "Top floorplan").

Utilization is the standard-cell area over the area of the rows that can
take cells. Taps, endcaps, clock tree, repair, port and hold buffers and ECO
repeaters are counted, and fill and decap cells are not. Row stretches under
a macro or its halo, a hard placement blockage or an exclusive region are
left out, with any cell on them. The lane is sized for 58% and the top for
52%. Both levels are judged by one rule. The placed design must lie within
a tolerance of its target, and every later stage, ECO rounds included, at
or below the level's routability limit. The routed figure is reported at both
levels. The implementation notes derive the tolerance and the limits.

Floorplan and clocking
----------------------

The floorplan, clock tree and power grid plan, with their sizes and margins,
are in the implementation notes (implementation.rst).
