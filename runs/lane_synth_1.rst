lane_synth_1: first synthesis of the lane and the TAPS count
============================================================

The committed lane RTL (``rtl/brc_lane*.v`` as of the lane RTL commit) was
synthesized with the lane flow's settings (CORNER = WC, LVT RVT SLVT, no
adder map, ``-noabc``, hierarchical with every module kept, ABC at 889 ps).
TAPS 4 is the RTL default; TAPS 3, 5 and 6 were set for this run only, since
the specification picks TAPS by this count.

From ``synth_stat.txt`` at TAPS 4::

    27219 5.55E+03 brc_lane
     4088  487.497 $paramod\brc_lane_branch\COUNT=...10     (three instances)
     1887  225.771 brc_lane_weight                          (four instances)
     1522  209.762 $paramod\brc_lane_config\SET_WIDTH=...
    Chip area for top module '\brc_lane': 5553.722740

The 27,219 include the two SRAMs.

=====  ==============  ===============  ======
TAPS   standard cells  cell area (um2)  flops
=====  ==============  ===============  ======
3      24,753          3,047.5          2,020
4      27,217          3,348.4          2,136
5      30,962          3,790.1          2,308
6      32,970          4,033.0          2,426
=====  ==============  ===============  ======

TAPS 3 lies nearest the specification's 24,000 cells (3% over), and TAPS 4 is
13% over. The RTL, the model and the test cases are at TAPS 4, and the
outline in the implementation notes is sized for TAPS 4. Choosing TAPS 3
would take about 2,460 cells and 300 um2 off, about 5 um of lane width.

SLVT cells were 41.6% of the synthesized cells (11,332 of 27,217), against a
limit of 32%. This led to the SLVT recovery after detailed placement
(lane_place_1).

Not run: synthesis with flat hierarchy, and any other setting.
