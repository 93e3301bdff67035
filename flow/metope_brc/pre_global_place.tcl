# NORTH END DENSITY
# The APB pins draw the APB slave, the bridge, the control registers and the
# APB port buffers to the north end of the column, which global placement
# filled to 84% to 90% there against 35% to 60% elsewhere, and global route
# overflowed there after the tree. A partial blockage holds the top 45 um
# of the column to 55% during global placement, which spreads that logic to
# about 43% over the same height. top_port_buffers.tcl removes it again.
set block [ord::get_db_block]
set column_left 0
foreach lane {0 1 2 3} {
  set column_left [expr { max($column_left, [ord::dbu_to_microns [[[$block findInst u_lane$lane] getBBox] xMax]]) }]
}
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
create_blockage -region [list $column_left [expr { $core_top - 45 }] \
  [ord::dbu_to_microns [$core xMax]] $core_top] -max_density 55
