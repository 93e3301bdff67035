# The dividers and bypass muxes sit at the west side of the column, level
# with the middle channel that carries the clk_s trunk, so the divided
# clocks start at the middle of the die. Ten sites at each end of the rows
# are left for the end taps.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set column_left 0
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_left [expr { max($column_left, [ord::dbu_to_microns [$box xMax]]) }]
}
set column_left [expr { 0.054 * ceil($column_left / 0.054 - 1e-6) }]
set middle [ord::dbu_to_microns [expr { ([[[$block findInst u_lane1] getBBox] yMax]
  + [[[$block findInst u_lane2] getBBox] yMin]) / 2 }]]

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
set y [expr { [ord::microns_to_dbu $middle] / $row_height * $row_height }]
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
