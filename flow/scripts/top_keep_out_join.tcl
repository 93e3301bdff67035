# Repair buffers on the nets that run in the west strip and the middle
# channel, the band inputs and rst_n, stand west of the column. They join
# the keep-out group, so that legalization keeps them there rather than
# moving them more than 100 um into the column.
set block [ord::get_db_block]
set keep_out [$block findGroup keep_out]
if { $keep_out == "NULL" } {
  utl::error FLW 972 "No keep-out group in the database."
}
set column_left 0
foreach lane {0 1 2 3} {
  set column_left [expr { max($column_left, [[[$block findInst u_lane$lane] getBBox] xMax]) }]
}
set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [lindex [$inst getLocation] 0] < $column_left } {
    $keep_out addInst $inst
    incr joined
  }
}
utl::info FLW 973 "$joined buffers west of the column joined the keep-out group."
