foreach name {CHECK_ODB CHECK_LIBS CHECK_NETLIST CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "estimate_inputs: FAIL $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "estimate_inputs: FAIL no database $::env(CHECK_ODB)"
    exit 1
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
file mkdir [file dirname $::env(CHECK_NETLIST)] [file dirname $::env(CHECK_SPEF)]

# NETLIST
write_verilog $::env(CHECK_NETLIST)

# PARASITICS
# Placement estimates, with clock wires on M5 as the flows set them. They stand
# in for extraction until the routed SPEF exists, and every report that uses
# them says so.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)

if {![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    puts "estimate_inputs: FAIL no SPEF written to $::env(CHECK_SPEF)"
    exit 1
}
puts "estimate_inputs: wrote $::env(CHECK_NETLIST) and $::env(CHECK_SPEF) (placement estimate) from $::env(CHECK_ODB)"
