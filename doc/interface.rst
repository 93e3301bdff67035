Metope-BRC interface
====================

This document gives every port and register of ``metope_brc`` and of the
hardened lane ``brc_lane``, and the outcome wherever two requests meet on one
address or resource. Timing budgets are in the specification (spec.rst) and
in the constraints.

Top ports
---------

=========================  =====  ======  =======  ==========================================
port                       dir    width   clock    function
=========================  =====  ======  =======  ==========================================
clk_s                      in     1       -        sample clock, west edge
rst_n                      in     1       clk_s    sample-side reset, active low, synchronous
band0_data ... band3_data  in     12      clk_s    band samples, west edge, band 0 at the south
band0_ovr ... band3_ovr    in     1       clk_s    over-range flag of the sample
trig_data                  out    96      clk_h    eight output samples, sample 0 in [11:0]
trig_phase                 out    1       clk_h    word phase marker
acq_data                   out    192     clk_q    sixteen output samples, sample 0 in [11:0]
acq_phase                  out    1       clk_q    word phase marker
pclk                       in     1       -        APB clock, north edge
presetn                    in     1       pclk     APB reset, active low, synchronous
psel, penable, pwrite      in     1       pclk     APB
paddr                      in     16      pclk     APB byte address
pwdata                     in     32      pclk     APB
prdata                     out    32      pclk     APB
pready                     out    1       pclk     APB
pslverr                    out    1       pclk     APB
test_mode                  in     1       -        selects clk_s for clk_h and clk_q, disables SRAMs
scan_en                    in     1       clk_s    scan shift enable
scan_in                    in     20      clk_s,   chains 0 to 15: lane b chain c at 4b + c;
                                          pclk     16, 17, 18: top clk_s, clk_h, clk_q chains, all
                                                   shifted on clk_s; 19: pclk chain
scan_out                   out    20      clk_s,   as scan_in
                                          pclk
=========================  =====  ======  =======  ==========================================

Phase markers
-------------

``trig_phase`` and ``acq_phase`` mark the word phase for the neighbors. The
edges at which they change, and the phase that a neighbor's own dividers
must take, are given in the specification ("Clocks, resets and modes").
Each marker leaves the block from the output register of its data and is
constrained with it, against the block's mean arrival of its own clock:

==============  =======  ======================  ==================================
port            clock    outside the block       latest change at the pin
==============  =======  ======================  ==================================
``trig_phase``  clk_h    800 ps                  924 ps after the clk_h edge
``acq_phase``   clk_q    1,780 ps                1,669 ps after the clk_q edge
==============  =======  ======================  ==================================

The latest change is the period less the budget and the 3% setup
uncertainty. Both markers hold their value until the edge that launches the
next one (minimum delay 0 outside). This covers a neighbor that captures
``trig_phase`` at its clk_h edges and ``acq_phase`` at its clk_q edges, with
those edges at the block's own. It does not cover:

- a capture at any other clk_s edge, since a ``trig_phase`` change can come
  after the next clk_s edge (924 ps against 888.89 ps), or ``acq_phase`` at
  a clk_h edge between clk_q edges;
- the skew between the block's divided clocks and the neighbor's, and the
  neighbor's own setup and hold;
- the path of ``rst_n`` to the neighbor, which decides whether its dividers
  take the block's phase;
- shift mode, in which the markers have no meaning.

Lane ports
----------

All lane ports are on the east edge except ``smp_data`` and ``smp_ovr``, which
are on the west edge.

=================  =====  ======  =======  ==============================================
port               dir    width   clock    function
=================  =====  ======  =======  ==============================================
clk_s, clk_h,      in     1       -        clocks from the top's clock generator
clk_q
rst_s_n, rst_h_n,  in     1       own      domain resets, active low, synchronous
rst_q_n
smp_data           in     12      clk_s    band sample
smp_ovr            in     1       clk_s    over-range flag
prod_data          out    256     clk_h    partial products of two consecutive samples
cfg_sel            in     1       clk_q    configuration request, held until cfg_ready
cfg_write          in     1       clk_q    1 for a write
cfg_addr           in     10      clk_q    lane word address
cfg_wdata          in     32      clk_q    write data
cfg_rdata          out    32      clk_q    read data, valid with cfg_ready
cfg_ready          out    1       clk_q    one-cycle completion of a request
ctl_frame          in     1       clk_q    one clk_q cycle at every frame start
ctl_switch         in     1       clk_q    one clk_q cycle: fetch set ctl_set
ctl_set            in     6       clk_q    set index for the fetch
ctl_capture        in     1       clk_q    high for the 256 clk_q cycles of the captured frame
ctl_capture_busy   out    1       clk_q    capture writes in progress
ctl_ovr            out    1       clk_q    high in the clk_q cycle that starts at clk_q
                                           edge Q when a sample captured at one of the
                                           clk_s edges Q-4 to Q-1 had smp_ovr set
test_mode          in     1       -        disables the SRAMs
scan_en            in     1       clk_s    scan shift enable
scan_in            in     4       clk_s    four chains
scan_out           out    4       clk_s    four chains
=================  =====  ======  =======  ==============================================

``prod_data[32j+31:32j]`` is P_j of the earlier sample of the pair and
``prod_data[128+32j+31:128+32j]`` is P_j of the later one.

The lane answers every configuration request with exactly one ``cfg_ready``
pulse and gives none while ``cfg_sel`` is low, and a new request may be raised
in the cycle after ``cfg_ready``. A coefficient-memory request is served at the end
of the first clk_q cycle in which ``cfg_sel`` is high and ``ctl_switch`` is
low, and a capture-memory request at the end of the first in which
``cfg_sel`` is high and, for a read, ``ctl_capture_busy`` is low.
``cfg_ready`` follows one cycle later for a write and two for a read. A store
served before the ``ctl_switch`` cycle is seen by the fetch. Nothing is written while
``rst_q_n`` is low, so a request not yet served when ``rst_q_n`` falls is
dropped with no ``cfg_ready``. ``rst_s_n``, ``rst_h_n`` and ``rst_q_n`` are
asserted together and released as in the top's release sequence. A reset of
one lane domain alone is not supported. ``ctl_frame`` and ``ctl_capture`` change at
the clk_q edge F_k that captures the first sample of frame k, and
``ctl_capture_busy`` falls at F_c + 1028, when the last capture word is
written.

Lane configuration address
--------------------------

=============  =======================  ===========================================
cfg_addr[9]    cfg_addr[8:0]            target
=============  =======================  ===========================================
0              {set[5:0], word[2:0]}    coefficient set ``set``, 32-bit word ``word``
1              {addr[7:0], half}        capture word ``addr``, half 0 = bits 31:0,
                                        half 1 = bits 63:32 (read only)
=============  =======================  ===========================================

APB address map
---------------

paddr is a byte address. Accesses are 32 bits wide and word aligned.

=================  ========  ===  ===========================================================
address            name      acc  contents
=================  ========  ===  ===========================================================
0x0000             ID        RO   0x4D425243
0x0004             STATUS    RO   [0] switch pending, [1] capture busy, [2] capture done
0x0008             SWITCH    RW   set index per band: [5:0] band 0, [13:8] band 1,
                                  [21:16] band 2, [29:24] band 3; a write requests a switch
0x000C             ACTIVE    RO   sets applied at the last frame start, as SWITCH
0x0010             CAPTURE   WO   write 1 to bit 0 to arm a capture; reads 0
0x0014             FRAME     RO   frames started since reset, 32 bits, wrapping
0x0018             OVR       W1C  [3:0] sticky over-range flag per band, set 5 to 8 clk_s
                                  edges after the edge that captures the sample
0x4000 + 0x1000b   LANE b    RW   lane b configuration space, word address
  + 4 cfg_addr                    cfg_addr (see above)
=================  ========  ===  ===========================================================

Unused bits read 0. Writes to read-only registers are ignored.

APB transfers
-------------

Every transfer crosses to clk_q through the bridge and has wait states.
``pready`` is high for one pclk cycle at the end, with ``pslverr``. At the
rated clocks (clk_s at 1.125 GHz, pclk from 95 to 100 MHz) a transfer has at
most 8 wait states, and one refused in reset has none. The APB side sees a
change of the ready level up to 3 pclk cycles after it. A transfer set up later is answered by the new level, and one that
is waiting when the level falls ends within 9 pclk cycles. A transfer
ends with PSLVERR = 1, writes nothing and reads 0 when:

- the sample side is not ready (``rst_n`` asserted, or within the release
  sequence) when it is set up;
- it was waiting when ``rst_n`` fell and its access had not been made when
  ``rst_q_n`` fell;
- the address is outside the map;
- it reads capture memory while a capture is busy;
- it writes capture memory.

``rst_q_n`` falls at a clk_q edge 2 to 5 clk_s edges after the edge at which
the reset register samples ``rst_n`` low. An access made at that clk_q edge
or earlier completes, and its transfer ends as it would have without the
reset. A register written that way is then
cleared by the reset, while a coefficient store or staging write stands. So
a transfer that ends with PSLVERR = 1 has written nothing, and a write that
was made never ends with PSLVERR = 1.

Where requests meet
-------------------

==============================================  ============================================
case                                            outcome
==============================================  ============================================
set fetch and APB coefficient access in one     the fetch wins; the APB access completes in
clk_q cycle                                     a later cycle
fetch and the store of the same set             the fetch returns the set before the store
APB capture read while a capture is busy        refused with PSLVERR
APB access while the sample side is in reset    refused with PSLVERR at once
APB access waiting when ``rst_n`` falls         completes if its access was made by the clk_q
                                                edge at which ``rst_q_n`` falls, else ends
                                                with PSLVERR and makes no access
``presetn`` during a transfer                   the transfer is abandoned; the next one after
                                                ``presetn`` completes normally; an abandoned
                                                write may or may not take effect
SWITCH write before the fetch window            applies at the next frame start, at F_1 for
                                                a write that takes effect before F_0
SWITCH write at or after the fetch window       applies one frame later
two SWITCH writes before one window             the later selection applies
write to the SRAM word of the active set        no change in use until that set is fetched
CAPTURE write while a capture is busy           ignored
OVR clear and a new over-range sample of that   the bit stays set
band in one clk_q cycle
==============================================  ============================================
