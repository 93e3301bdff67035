# M4 UNDER THE SRAMS
# The strip under both SRAMs carries the coefficient bus west and the
# datapath east on M2 and M4 alone, and the via stacks from M2 to the M5
# straps take M4 tracks in it. With the stock reserve of 25% the global
# router overflowed M4 there, at 24% use over the whole lane, so M4 keeps a
# reserve of 20%.
set_global_routing_layer_adjustment M4 0.20
