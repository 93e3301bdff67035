foreach name {TOP_HOLD_INPUT TOP_HOLD_OUTPUT TOP_HOLD_CORNER TOP_HOLD_SDC TOP_HOLD_MARGIN} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set."
    exit 1
  }
}

# ONE CORNER, ONE MODE
set ::env(CORNERS) $::env(TOP_HOLD_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_HOLD_SDC)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# HOLD REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_worst_slack -min
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose

# Buffers put on the band inputs between their port buffers in the strip and
# the lanes' west pins join the keep-out group, so that legalization keeps
# them in the strip rather than 140 um away in the column.
set keep_out [$block findGroup keep_out]
set column_left 0
foreach lane {0 1 2 3} {
  set column_left [expr { max($column_left, [[[$block findInst u_lane$lane] getBBox] xMax]) }]
}
set joined 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  if { [lindex [$inst getLocation] 0] < $column_left } {
    $keep_out addInst $inst
    incr joined
  }
}
utl::info FLW 971 "$joined new buffers joined the keep-out group."

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_design_area

write_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_OUTPUT)
