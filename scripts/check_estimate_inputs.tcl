foreach name {CHECK_ODB CHECK_NETLIST CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "estimate_inputs: FAIL $name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "estimate_inputs: FAIL no database $::env(CHECK_ODB)"
    exit 1
}

# LIBERTY
# Wire estimates do not depend on the corner, so the slow one serves.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsearch -all -inline -not [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] *250407*]
        if {[llength $files] != 1} {
            puts "estimate_inputs: FAIL expected one $group $vt SS library in $library_dir, found [llength $files]"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeram_256x64.lib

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
