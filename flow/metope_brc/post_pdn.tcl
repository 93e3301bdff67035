source $::env(TOP_SCRIPTS)/top_pdn_ends.tcl
source $::env(TOP_SCRIPTS)/pdn_m3_pads.tcl
source $::env(TOP_SCRIPTS)/top_clock_gen.tcl
