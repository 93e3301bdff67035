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
report_worst_slack -min
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
source $::env(TOP_SCRIPTS)/top_keep_out_join.tcl
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_design_area

write_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_OUTPUT)
