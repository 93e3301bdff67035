# Rows in the logic column and the west strip are shorter than the stock
# 14 um minimum. They are cut here with a lower limit, because tapcell would
# drop the strip's rows, and every row segment gets a tap at each end.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 0.5
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0 \
  -row_min_width 1.0

# KEEP-OUTS
# The strip, the channels and the slivers below lane 0 and above lane 3 hold
# only taps and the port and trunk buffers that later scripts fix there.
# Soft blockages keep global placement out of them, and after global
# placement top_port_buffers.tcl turns them into an exclusive region for the
# detailed placer. A hard blockage would not do, because the placement check
# counts every cell under one as out of its row, the fixed ones included.
# The keep-outs are made after the taps because tapcell removes the rows
# under a blockage.
set block [ord::get_db_block]
set strip $::env(TOP_STRIP_WIDTH)
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set column_left 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_left [expr { max($column_left, [ord::dbu_to_microns [$box xMax]]) }]
  set lane_top($lane) [ord::dbu_to_microns [$box yMax]]
  set lane_bottom($lane) [ord::dbu_to_microns [$box yMin]]
}

set keep_outs [list \
  [list 0 $core_bottom $strip $core_top] \
  [list $strip $core_bottom $column_left $lane_bottom(0)] \
  [list $strip $lane_top(3) $column_left $core_top]]
for { set lane 0 } { $lane < 3 } { incr lane } {
  lappend keep_outs [list $strip $lane_top($lane) $column_left $lane_bottom([expr { $lane + 1 }])]
}

foreach area $keep_outs {
  lassign $area x0 y0 x1 y1
  if { $y1 > $y0 } {
    create_blockage -soft -region $area
  }
}

# TAP COVERAGE
set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { !$covered } {
    incr bare
  }
}
if { $bare > 0 } {
  utl::error FLW 911 "$bare row segments have no tap."
}
