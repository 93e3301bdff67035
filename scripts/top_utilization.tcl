proc fail { message } {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

foreach name {UTIL_DB UTIL_TARGET} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set tolerance [expr { [info exists ::env(UTIL_TOLERANCE)] ? $::env(UTIL_TOLERANCE) : 3.0 }]
if { ![file exists $::env(UTIL_DB)] } {
  fail "no database at $::env(UTIL_DB)"
}
if { [catch { read_db $::env(UTIL_DB) } message] } {
  fail "cannot read $::env(UTIL_DB): $message"
}
set block [ord::get_db_block]

# KEEP-OUTS
# Every placement blockage counts, soft or hard, and every exclusive region,
# because the floorplan keeps logic out of them.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if { [$region getRegionType] == "EXCLUSIVE" } {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc overlap { low_a high_a low_b high_b } {
  return [expr { max(0, min($high_a, $high_b) - max($low_a, $low_b)) }]
}

# ROWS THAT CAN TAKE CELLS
# Rows under macros were cut at the floorplan. What the keep-outs cover is
# taken off each row, counting overlapping keep-outs once, and so are the
# cells placed there.
set row_area 0.0
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if { [overlap [$box yMin] [$box yMax] $y0 $y1] > 0 } {
      lappend spans [list [expr { max($x0, [$box xMin]) }] [expr { min($x1, [$box xMax]) }]]
    }
  }
  set covered 0
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr { max($x0, $reach) }]
    if { $x1 > $x0 } {
      set covered [expr { $covered + $x1 - $x0 }]
      set reach $x1
    }
  }
  set free [expr { double([$box xMax] - [$box xMin] - $covered) }]
  set row_area [expr { $row_area + $free * ([$box yMax] - [$box yMin]) }]
  incr rows
}
if { $rows == 0 || $row_area <= 0 } {
  fail "no rows that can take cells"
}

# STANDARD CELLS
set cell_area 0.0
set cells 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  if { [string match "DECAP*" [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set inside_blockage 0
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set inside_blockage 1
      break
    }
  }
  if { $inside_blockage } {
    incr left_out
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  incr cells
}

set dbu [$block getDbUnitsPerMicron]
set row_um2 [expr { $row_area / $dbu / $dbu }]
set cell_um2 [expr { $cell_area / $dbu / $dbu }]
set percent [expr { 100.0 * $cell_um2 / $row_um2 }]
puts [format "rows that can take cells: %d segments, %.1f um2" $rows $row_um2]
puts [format "standard cells in them:   %d, %.1f um2 (%d in blocked areas left out)" \
  $cells $cell_um2 $left_out]
puts [format "utilization:              %.1f%% (target %s%%, tolerance %s points)" \
  $percent $::env(UTIL_TARGET) $tolerance]

if { abs($percent - $::env(UTIL_TARGET)) > $tolerance } {
  fail [format "%.1f%% is more than %s points from %s%%" $percent $tolerance $::env(UTIL_TARGET)]
}
puts "UTILIZATION PASS"
