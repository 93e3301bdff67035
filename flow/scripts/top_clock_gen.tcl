# The dividers and bypass muxes sit at the west side of the column, level
# with the midpoint of the four lanes' clk_s pins, so that the branches from
# the generator to lanes 0 and 3, and to lanes 1 and 2, are of equal length.
# The clk_s trunk reaches it from the middle channel. Ten sites at each end
# of the rows are left for the end taps.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set column_left 0
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_left [expr { max($column_left, [ord::dbu_to_microns [$box xMax]]) }]
}
set column_left [expr { 0.054 * ceil($column_left / 0.054 - 1e-6) }]
set pin_sum 0
foreach lane {0 1 2 3} {
  set box [[[$block findInst u_lane$lane] findITerm clk_s] getBBox]
  set pin_sum [expr { $pin_sum + ([$box yMin] + [$box yMax]) / 2 }]
}
set generator_y [ord::dbu_to_microns [expr { $pin_sum / 4 }]]

set generator {}
foreach inst [$block getInsts] {
  if { [string match "u_clock_gen.*" [$inst getName]] } {
    lappend generator [$inst getName]
  }
}
if { [llength $generator] == 0 } {
  utl::error FLW 904 "No clock generator cells found."
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set x_start [expr { [ord::microns_to_dbu $column_left] + 10 * $site }]
set x_end [expr { [ord::microns_to_dbu $die_width] - 10 * $site }]
set y [expr { [ord::microns_to_dbu $generator_y] / $row_height * $row_height }]
set x $x_start
foreach name [lsort $generator] {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  if { $x + $width > $x_end } {
    set x $x_start
    set y [expr { $y - $row_height }]
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr { $x + $width }]
}
