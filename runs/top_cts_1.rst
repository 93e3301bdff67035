top_cts_1: the first tree, timed with both corners in one session
==================================================================

The first run of our own tree script (``flow/scripts/top_clock_tree.tcl``)
on the placed top of top_place_3, with the flow's stock setting of both
corners in every session (``CORNERS = slow fast``) and a hold margin of
20 ps. The tree itself came out as planned: clk_s reached the four lane
pins at 209.6 to 210.1 ps at SS and clk_h and clk_q 120 ps and 127 ps
later. Timing repair after the tree then stopped::

    [INFO RSZ-0046] Found 759 endpoints with hold violations.
        0 |  0 |    0 | 0 | +0.0% | -314.801 | -42417.148 | u_reset_gen.release_h$_DFF_P_/SI
    final |  0 | 2429 | 0 | +0.5% | -151.439 | -18791.535 | u_reset_gen.release_h$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

The worst hold path, timed at the fast corner in that session, captures
at clk_h with the slow corner's delays up to the clock mux and the fast
corner's after it::

    fast corner, clk_h capture          both corners     fast corner alone
    clk_s_trunk_end/Y                   122.50 ps        68.03 ps
    u_clock_gen.divide_h$_DFF_P_/QN     196.25 ps        100.83 ps
    u_clock_gen.u_mux_h.u_mux/Y         245.73 ps        122.28 ps
    u_reset_gen.release_h to rst_h_n    slack -107.3 ps  slack +37.9 ps

OpenSTA gives a generated clock the source latency of the first corner at
every corner of a session. Every path from clk_s into clk_h or clk_q so
showed about 120 ps of false hold miss at FF, and every path the other way
the same amount of false margin. The same paths timed with the fast
libraries alone had one real miss, -14.2 ps from the divider ``divide_q``
into ``u_reset_gen.release_h``.

Fix
---

- The flow's sessions hold the slow corner alone (``CORNERS = slow``),
  which times setup and slow-corner hold correctly.
- ``flow/scripts/top_hold.tcl`` repairs hold after the tree in sessions of
  one corner and one mode each: fast func, fast shift and slow shift, with
  a 5 ps margin.
- Every check of our own (``make top-timing``, ``make top-clocks``) times
  one corner in a session, as sign-off does.

In shift mode the clk_h and clk_q registers take clk_s through the bypass
muxes, about 40 ps earlier at FF than through the dividers, so the mean
clock arrival that the shift ports count from moves earlier. The band
inputs then missed hold at the lanes' input registers by up to 35.4 ps at
FF. Their repair buffers sit between the port buffers in the west strip and
the lanes' west pins, and the hold script adds every new buffer west of the
column to the keep-out group, so that legalization keeps them in the strip
(207 buffers) and does not move them 140 um into the column.

Result
------

=====================  ==============  =================================
figure                 top_cts_1       after the fix
=====================  ==============  =================================
hold misses repaired   759, stopped    51 (SS), 4 (FF), 60 (FF shift)
hold buffers           2429            5 + 66 + 223
worst hold at FF       -151.4 ps       +4.4 ps func, +5.5 ps shift
=====================  ==============  =================================

The figures after the fix are those of the same tree and placement before
the changes recorded in top_grt_1.
