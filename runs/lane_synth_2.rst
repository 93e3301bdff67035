lane_synth_2: carry-save RTL at TAPS 5, kept hierarchy against flat
===================================================================

The lane RTL now builds its multiplies as partial product rows
(``brc_lane_partial``) summed by carry-save trees (``brc_lane_csa_tree``),
and sets TAPS to 5. With the flow's synthesis as in lane_synth_1, every
module kept, the count rose far above the plan::

    38309 7.29E+03 brc_lane
     3414  517.561   $paramod$5a12...\brc_lane_csa_tree
      701   58.305   $paramod$5835...\brc_lane_partial

and the floorplan that followed tied off the constant inputs one by one::

    [INFO RSZ-0042] Inserted 3293 tie TIELOx1_ASAP7_75t_L instances.

The partial product rows carry constant bits (sign extension and zero
padding). With each module kept, Yosys cannot fold them into the carry-save
trees behind the module ports, so the trees keep full adders with constant
inputs and the tie cells drive them. Flat synthesis folds them.

=========================  ==============  ===============  ======  =====
synthesis                  standard cells  cell area (um2)  flops   SLVT
=========================  ==============  ===============  ======  =====
kept hierarchy, TAPS 3     30,794          4,105.0          2,559   48.1%
kept hierarchy, TAPS 4     33,416          4,450.0          2,654   49.1%
kept hierarchy, TAPS 5     38,307          5,090.9          2,870   46.1%
flat, TAPS 5               24,366          3,204.2          2,631   11.6%
=========================  ==============  ===============  ======  =====

The flow now synthesizes flat. At TAPS 5 the lane has 24,366 cells, which
agrees with the RTL's choice of TAPS 5 as the size nearest 24,000. Flat
synthesis also merges equal registers, hence 2,631 flops against 2,870. The
outline in the implementation notes is derived from the flat count.

Not run: flat synthesis at TAPS 3, 4 and 6.
