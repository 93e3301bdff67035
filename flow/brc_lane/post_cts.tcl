# CLK_S CLOCK GATES WEST OF THE SRAMS
source $::env(FLOW_SCRIPTS)/lane_clock_balance.tcl

# SCAN CHAINS
# Chains are stitched along the leaves of the finished tree.
source $::env(FLOW_SCRIPTS)/lane_scan_stitch.tcl
set scan_stitched 1
source $::env(FLOW_SCRIPTS)/lane_port_cells.tcl

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)

# CLOCK GATES AT THE LEAVES
source $::env(FLOW_SCRIPTS)/lane_gate_leaves.tcl
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/lane_link_delay.tcl
detailed_placement
global_connect
