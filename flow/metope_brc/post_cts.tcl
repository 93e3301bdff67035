# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only once the trees are built, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The placement's constraints still hold scan_en at 0, which the flow
# times from here on (see the tree script).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
