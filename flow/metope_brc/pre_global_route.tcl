# ROUTING RESERVE
# The APB buses run the length of the column's north end, where the APB
# pins, the slave, the bridge and the control registers share 8.1 um, and
# lane 3's configuration pins enter it from the west. With the platform's
# 25% reserve on every layer that corner overflowed (about 250 of 528 after
# ten iterations, M3 and M5 most). The vertical layers and M4, which takes
# the lane pins into the column, keep less in reserve. The last misses were
# on the lanes' east edge beside the north end, where M6 is the only
# horizontal layer over a lane, at 6% use over the die, so M6 keeps almost
# none.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# LEGALIZATION REACH
# Repair after global route puts its buffers on the nets' routes. Long
# column nets that global route takes north or south over a lane on M7 got
# them over the lane or in a channel, where no repair buffer may stand, and
# legalization at its stock reach of 27 um stopped the stage (DPL-0036 on
# 56 buffers). Within this stage it may move them back to the column.
rename ::detailed_placement ::detailed_placement_stock
proc ::detailed_placement { args } {
  ::detailed_placement_stock -max_displacement {150 30} {*}$args
}
