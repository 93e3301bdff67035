Design review
=============

The plan was reviewed against the requirements before any design work, and
again later on a second reading. Each finding below had a concrete failing
case. The table keeps the case, its severity, the fix that went into the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument.

=====  ==========================================  ========  ==============================================  ===========================
id     failing case                                severity  fix                                             covered by
=====  ==========================================  ========  ==============================================  ===========================
R1     A switch requested one clk_q cycle before   serious   Lanes fetch only in a fixed window per frame    ``switch``
       a frame start loads the shadow after the              (F+512). A request before the window applies
       taps have taken the old set, so the first             at the next frame start, a later one a frame
       sample of the frame mixes two sets.                   after. STATUS shows it pending.
R2     One mu register serves both Horner steps.   serious   A mu register for each Horner step. Every       ``switch``, ``latency``
       At a switch, the three samples between the            coefficient register loads when the frame's
       steps take the new mu in step 2 only.                 first sample reaches the stage that reads it.
R3     With frames counted from release and        serious   Active registers are cleared by reset. Set 0    ``latency``, four-state run
       clocks held, the first frame after reset              is fetched before frame 0, which starts at
       runs on the set from before the reset, or             R+64. Outputs stay zero until the first word
       on unknown values after power-up.                     of frame 0.
R4     APB hangs while the sample side is in       serious   Four-phase bridge, a synchronized "sample side  ``resets``, ``collide``
       reset, and a one-sided reset leaves the               ready" level that answers PSLVERR at once, a
       acknowledge high so the next transfer                 clk_q side that drops requests pending across
       completes with stale data.                            a reset, and a clk_q half cleared on presetn.
R5     At TAPS = 3 the pre-adder forms             serious   At an odd TAPS the even branches' middle tap    ``vectors``, model check at
       2 x[n-1], so the middle tap counts twice.   at odd    bypasses the pre-adder. The odd branch stores   TAPS 3 to 6
                                                   TAPS      floor(TAPS/2) taps.
R6     Divided clocks stopped in reset hold the    serious   The dividers keep running in reset. Phase 0 is  ``resets``, ``latency``
       last output word and markers through the              loaded at R+15 while the domain resets are
       reset.                                                asserted.
R7     Utilization met 52% and 58% only by         serious   Utilization is measured over the rows that can  utilization script on the
       counting rows that take no cells.                     take cells. Channels and strip are under        placed lane and top
                                                             placement blockage.
R8     Delaying clk_s to match the dividers uses   serious   clk_s is never delayed. The lane's and top's    insertion-delay and
       up the 595 ps insertion budget.                       clk_h and clk_q trees are built shorter by the  divider-alignment scripts
                                                             divider delay.                                  (routed design)
R9     The divider flip-flops, clocked ahead of    minor     The dividers are the generated clocks' source   skew script (routed design)
       the tree, make a clk_s skew figure of                 branch and are left out of the clk_s skew
       about 470 ps.                                         figure, which names them.
R10    A two-cycle rst_n pulse makes a "ready"     serious   After rst_n rises, the domain resets and the    ``resets`` (one-cycle rst_n
       low level of under 9 ns, which pclk can               low "ready" level last a fixed 32 clk_s cycles  pulse in mid-transfer)
       miss, so a waiting APB transfer never                 (R+32). Phase 0 loads at R+15, after clk_q has
       completes. The phase load can also come               clocked its reset.
       before any clk_q register was reset.
R11    A second switch request after the window    serious   Two flags, ``requested`` and ``fetched``. The   ``switch`` (a request after
       is lost when the first is applied, or the             window moves a request from the first to the    the window of a frame that
       pending bit reads clear while the old set             second, and a frame start clears only the       already has a fetched one)
       is still in use.                                      second. Pending is their OR.
R12    trig_phase and acq_phase are constant       serious   Both markers toggle from the release of the     ``resets``, ``latency``
       until the first data word, and a                      divided resets, before frame 0. The dividers    (marker edges after every
       word-rate register learns nothing from a              load phase 0 at R+15, and the markers are       release); the ``latency``
       marker that toggles every word.                       first 1 at R+34 (trig_phase) and R+36           run on the routed
                                                             (acq_phase). A neighbor takes the phase from    netlists (latency_1)
                                                             the same rst_n and samples each marker with
                                                             its own divided clock, which the port budgets
                                                             cover. No clk_s capture is supported (see
                                                             below).
=====  ==========================================  ========  ==============================================  ===========================

Open
----

R12 is settled in the specification ("Clocks, resets and modes") and the
interface specification ("Phase markers"). A neighbor no longer needs to
find the phase by sampling the markers with clk_s: it loads its own
dividers from the same ``rst_n`` release, and the markers confirm the phase
at its divided-clock edges, which the 800 ps and 1.78 ns budgets cover.
What stays open is outside the block:

- A neighbor that can only sample with clk_s is not supported. A
  ``trig_phase`` change may reach the pin 924 ps after its clk_h edge,
  after the next clk_s edge, and no clk_s capture constraint is written.
- ``rst_n`` must reach the block and the neighbor in the same clk_s cycle,
  and their divided clocks must arrive together. Both belong to the chip's
  timing and are not checked here.
- The bench checks the marker edges in zero-delay simulation, on the RTL
  and on the routed netlists, and not against cell or wire delays.
