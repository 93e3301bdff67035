source $::env(FLOW_SCRIPTS)/lane_clock_tree.tcl

# DIVIDED CLOCKS
# clk_h and clk_q must reach their registers earlier than clk_s by the top's
# divider delay. The tree builder pads the ungated registers to the depth of
# the clock gates' own trees, which left clk_q longer than clk_s, so both get
# shallow trees of our own.
foreach port {clk_h clk_q} {
    build_clock_tree $port 20 8
}

# clk_q's branches differ in depth, and the early ones are delayed until its
# sinks lie within 45 ps of each other at the slow corner.
balance_branches clk_q 45

# CLK_S
# The tree builder balances the clock gates' branches against the ungated
# registers only when it finds them itself, so it builds all of clk_s. It
# must not see the divided clocks, whose trees it would buffer again, so
# they are deleted here and return when the constraints are read after the
# tree.
delete_clock [get_clocks {clk_h clk_q}]

# CLOCK WIRES
# Clock nets route on M4 and M5, at about 20 ohm/um against the 51 that the
# platform assumes for every clock wire.
set_wire_rc -clock -layer M5
global_connect
