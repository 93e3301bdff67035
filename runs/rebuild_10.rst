rebuild_10: port cells at the pins, signed off at both levels
=============================================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of 928bd77 took
113 min 30 s. Every build step passed (lane 1,318 s to its clock window,
top 1,194 s to GDS, seven ECO rounds 2,596 s).

::

    SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS metope_brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: FAIL checks

With ``--release``: ``brc_lane`` 29 passed, ``metope_brc`` 30 passed, both
SIGNOFF PASS.

=================================  ===============  ===============
figure (ps unless named)           rebuild_7        rebuild_10
=================================  ===============  ===============
lane setup SS / hold FF            +23.8 / +4.9     +68.5 / +5.8
top setup SS / hold FF (views)     +24.0 / +4.9     +58.0 / +2.1
top cell area                      1,192.6 um2      1,187 um2
power, whole design (estimate)     64.5 mW          64.6 mW
flat func SS setup / hold          +19.2 / +26.3    +53.7 / +30.2
flat func FF hold                  +7.0             +1.6
flat shift SS / FF hold            +12.0 / +5.9     +30.2 / +7.6
lane routed utilization            63.01%           63.19%
top placed utilization             47.76%           47.64%
=================================  ===============  ===============

Our checks: flat timing, divider alignment and clock tree pass at SS and
FF in both modes. ``check-utilization`` fails twice: the placed top
(pending, as before) and, new, the lane's routed utilization at 63.19%
against its 63.01% routability limit, from the 39 BUFx6f port buffers and
the 20% slew margin of 928bd77. The SLVT share of the whole design is
8.52%. The lane's clk_q lag at FF came within 0.3 ps of its window
(+39.1 to +67.1 ps against +16.6 to +67.4 ps).

Not done here: the hold census ran but is not read into a record, and
7342cf6 (clock pin capacitance ranges in the views) came after this run.
