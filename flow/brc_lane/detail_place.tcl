source $::env(FLOW_SCRIPTS)/lane_port_cells.tcl
source $::env(FLOW_SCRIPTS)/vt_recover.tcl
source $::env(FLOW_SCRIPTS)/supply_connect.tcl
