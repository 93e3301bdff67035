source $::env(TOP_SCRIPTS)/top_floorplan.tcl
source $::env(TOP_SCRIPTS)/top_scan_swap.tcl
