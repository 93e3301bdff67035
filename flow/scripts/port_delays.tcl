foreach name {PORT_ODB PORT_SPEF PORT_SDC PORT_CORNER PORT_LANE_LIB PORT_DELAYS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_delays: $name is not set"
    }
}
foreach file [list $::env(PORT_ODB) $::env(PORT_SPEF) $::env(PORT_SDC) $::env(PORT_LANE_LIB)] {
    if {![file exists $file]} {
        error "port_delays: $file does not exist"
    }
}

# The port budgets count from the mean clock arrival at the top's own
# registers, because the signoff command's SDC library leaves hardened
# blocks out of the mean in OpenROAD. An sta session on the flat netlist,
# or on the netlist with the lanes' Liberty, counts other registers and
# picks another reference pin, so such sessions read the delays written
# here instead of the SDC's own.
set corner $::env(PORT_CORNER)
set letter [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsearch -all -inline -not [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${letter}_nldm_2*.lib*] *250407*]
        if {[llength $files] != 1} {
            error "port_delays: expected one $group $vt $letter library in $platform, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $::env(PORT_LANE_LIB)
read_db $::env(PORT_ODB)
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

set written $::env(PORT_DELAYS).written
write_sdc -no_timestamp $written
set source [open $written]
set output [open $::env(PORT_DELAYS).part w]
set count 0
while {[gets $source line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
        puts $output $line
        incr count
    }
}
close $source
close $output
file delete $written
if {$count == 0} {
    error "port_delays: no port delay in the constraints as read from $::env(PORT_SDC)"
}
file rename -force $::env(PORT_DELAYS).part $::env(PORT_DELAYS)
puts "port_delays: $count port delays of [file tail $::env(PORT_SDC)] at $corner in $::env(PORT_DELAYS)"
