reset_writes_1: refused writes that were made, and the clock-gate rows of the alignment
=====================================================================================

RTL change after the freeze at de47ca7, made at 045912a with its tests at
7ce428d. Two faults were reported against the RTL and the routed design.

Refused writes that were made
-----------------------------

A transfer waiting when ``rst_n`` fell could end with PSLVERR although its
write had been made. We traced three causes:

- ``brc_bridge_q`` makes the access in the clk_q cycles before ``rst_q_n``
  asserts, 2 to 5 clk_s edges after the reset register samples ``rst_n``
  low. ``rst_q_n`` then cleared ``acknowledge`` and ``waiting``, so the
  completion of an access already given to a lane was lost.
- ``brc_apb_slave`` ended every waiting transfer with PSLVERR once the
  synchronized ready level was low, whatever the clk_q half had done, and
  this won over a completion already seen at pclk.
- ``brc_lane_config`` enabled each staging word's clock gate with no
  ``rst_q_n`` term, while the coefficient SRAM's enable has one. The top's
  ``cfg_sel`` is cleared by the same ``rst_q_n``, so a request in flight is
  still high at the first lane edge that samples it low, and the staging
  word was written in reset.

The mend, at each cause:

- The clk_q half answers every request it sees, and the answer says
  whether the access was made. An access starts only while ``rst_q_n`` is
  high and on a request seen low since the last one and since the reset.
  When ``rst_q_n`` falls, a waiting access ends in the first reset cycle,
  as made if its completion is seen then, and with an error otherwise. A
  request seen in reset, or left over from before it, is answered with an
  error and never made.
- The pclk half ends a transfer with PSLVERR on the ready level only while
  its request is not yet raised. Once raised, the transfer ends on the
  acknowledge alone.
- ``brc_csr`` reports no register access done in a cycle with ``rst_q_n``
  low, since the registers take their reset at that edge.
- The staging gates' enable holds ``rst_q_n``.

The interface specification ("APB transfers", "Where requests meet" and
"Lane ports") gives the outcome: an access made by the clk_q edge at which
``rst_q_n`` falls completes, any other ends with PSLVERR and writes
nothing.

Tests
-----

Two benches were written from the specification, as new files beside the
locked ones (``tb/README.rst``).
Each offset of the sweep first writes a known set and reads it back.

======================================  ==========================  ==========================
run                                     RTL at 85ac6ff              RTL at 045912a
======================================  ==========================  ==========================
top ``store_reset``, 269 offsets        23 violations, BENCH FAIL   0, BENCH PASS
top ``staging_reset``, 269 offsets      31 violations, BENCH FAIL   0, BENCH PASS
lane ``staging_reset``, 21 rounds       21 violations, BENCH FAIL   0, BENCH PASS
======================================  ==========================  ==========================

On the old RTL every violation was a transfer that ended with PSLVERR 34 to
45 clk_s edges after ``rst_n`` fell while its data had been written, at
offsets 20 to 43 clk_s edges from the setup phase depending on the phase.
On the mended RTL, of the 141 store transfers waiting at the reset, 48 end
with PSLVERR and the change to OK falls at offsets 23 to 27. A transfer
ends OK exactly when its data was written, and none that ended before the
reset got PSLVERR. The benches also check at most 8 wait states at the
rated clocks and the end of a waiting transfer within 9 pclk cycles of the
ready level's fall. Together the two top runs take about 4 s.

The locked benches pass on the mended RTL at both levels
(``signoff --only design,bench``, 12 and 13 runs). Its ``resets`` run
failed on a first version of the mend, which did not drop requests left
over from the reset: a SWITCH write set up just before ``rst_n`` reached
clk_q after ``rst_q_n`` released and was made. The version that landed
clears ``armed`` in reset, as before, and answers such a request with an
error. Coverage and mutants before the reset benches were added: top
99.7% lines, 99.2% branches, mutants 29 of 30 and 20 of 20 (control);
lane 100% and 100%, 30 of 30 and 18 of 20. The survivors are those of
``tb/README.rst`` under new numbers (top 11, lane 93 and 108).

Clock-gate rows of the divider alignment
----------------------------------------

``scripts/check_divider_alignment.tcl`` had put every endpoint at a clock
gate on a row of its own and held only the register rows to the 100 ps
limit. The latch of each lane's tap clock gate samples ``ctl_frame`` from
the top's frame control (clk_q), so these are crossing registers too. The
check now holds the gate rows to the same limit, taken at the gate's clock
pin. The figures of the new layout are in the rebuild record that runs the
check.

Not run here
------------

The wait-state and ready-level figures of "APB transfers" are derived in
the implementation notes ("APB wait states") with one late synchronizer
resolution, which no simulation makes. The benches check the bounds at
zero-delay resolution only.
