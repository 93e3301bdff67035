proc check_fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

proc check_setting {name {choices {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
    if {[llength $choices] && $::env($name) ni $choices} {
        check_fail "$name must be one of [join $choices {, }], not $::env($name)"
    }
    return $::env($name)
}

proc check_file {name} {
    set file [check_setting $name]
    if {![file isfile $file]} {
        check_fail "$name names no file: $file"
    }
    return $file
}

set corner [check_setting CHECK_CORNER {slow fast}]
set mode [check_setting CHECK_MODE {func shift}]
set parasitics [check_setting CHECK_PARASITICS {extracted estimated none}]
set clocks_kind [check_setting CHECK_CLOCKS {propagated ideal}]
set lane_netlist [check_file CHECK_LANE_NETLIST]
set top_netlist [check_file CHECK_TOP_NETLIST]
set sdc [check_file CHECK_SDC]
if {$parasitics ne "none"} {
    set spef [check_file CHECK_SPEF]
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# LIBERTY
# One corner a session, so that generated clocks take that corner's divider
# delay alone. The SRAMs have a typical view only, which stands in at both.
set library_dir [check_setting FLOW_HOME]/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsearch -all -inline -not [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] *250407*]
        if {[llength $files] != 1} {
            check_fail "expected one $group $vt $corner_tag library in $library_dir, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach sram {fakeram7_64x256 fakeram_256x64} {
    if {![file isfile $library_dir/$sram.lib]} {
        check_fail "no Liberty view of $sram in $library_dir"
    }
    read_liberty $library_dir/$sram.lib
}

# FLAT NETLIST
# The lane's Liberty view is never read, so u_lane0 to u_lane3 link to the
# lane's own netlist.
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design metope_brc]} {
    check_fail "metope_brc does not link"
}
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {![llength $cell] || [get_property $cell ref_name] ne "brc_lane"} {
        check_fail "$lane is not an instance of brc_lane in $top_netlist"
    }
    if {![llength [get_cells -quiet $lane/*]]} {
        check_fail "$lane is empty, so the lane netlist did not link into it"
    }
}

# PARASITICS
# One SPEF of the whole design, joined from the two levels by
# check_spef_stitch.py. With read_spef -path for each lane, OpenSTA keeps one
# network a net and drops the wire on one side of every lane pin. It is read
# before the constraints, which measure clock arrivals, and again after them,
# because a load set in the SDC is timed wrongly until then.
proc check_read_parasitics {} {
    if {$::parasitics ne "none"} {
        read_spef $::spef
    }
}

# PORT DELAYS
# The port budgets count from the mean clock arrival at the top's own
# registers, as sign-off reads them with the lanes hardened. Here the lanes'
# registers would join the mean and move the reference pin, so the SDC is
# read without its port delays and the delays that port_delays.tcl wrote
# from the routed top take their place.
set port_delays [check_file CHECK_PORT_DELAYS]
set constraints [file rootname [check_setting CHECK_REPORT]].sdc
file mkdir [file dirname $constraints]
set source [open $sdc]
set copy [open $constraints w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    check_fail "no port delay line in $sdc"
}

check_read_parasitics
if {$clocks_kind eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $constraints
read_sdc $port_delays
check_read_parasitics

# Every driver with a load must be annotated in full. Drivers without one
# (the tree's dummy loads, unused address bits, a leaf whose registers an
# ECO round moved to a leaf of their own) have no wire.
if {$parasitics ne "none"} {
    set annotation_file [file rootname [check_setting CHECK_REPORT]].annotation
    file mkdir [file dirname $annotation_file]
    report_parasitic_annotation -report_unannotated > $annotation_file
    set stream [open $annotation_file]
    set kind ""
    set missing {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            continue
        }
        if {[regexp {^ (\S+)$} $line -> driver] && $kind eq "unannotated"} {
            set pin [get_pins -quiet $driver]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
                set loaded 0
                if {$net ne "NULL" && [llength $net]} {
                    set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
                    set loaded [expr {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]}]
                }
            } else {
                set net [get_nets -quiet $driver]
                set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}]
            }
            if {$loaded} {
                lappend missing $driver
            }
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $kind eq "partially unannotated"} {
            lappend missing $driver
        } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
            close $stream
            check_fail "unparsed line in $annotation_file: $line"
        }
    }
    close $stream
    if {$kind eq ""} {
        check_fail "no annotation summary in $annotation_file"
    }
    if {[llength $missing]} {
        check_fail "[llength $missing] drivers on a net are not fully annotated by $spef, first [lindex $missing 0]"
    }
}

# The top's constraints leave the SRAMs' derate to the lane's, which the flat
# design does not read, so it is applied here as the lane does.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

if {$clocks_kind eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# SHIFT MODE CLOCK GATES
# OpenSTA passes no clock through an ICG whose SE or ENA is held at a
# constant, so with scan_en held at 1 every register behind a gate would be
# unclocked. scan_en is released from case analysis and held at 1 on the scan
# flops' SE pins instead, which leaves the gates' SE pins free and their
# clocks passing, as in silicon. scan_en and those SE pins are then untimed,
# and the reports count them.
set released_pins {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    lappend released_pins scan_en
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    if {![llength $scan_flops]} {
        check_fail "shift mode: no scan flop found"
    }
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        lappend released_pins [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == SE"]]
    }
}

# SHIFT MODE LANE EXCEPTION
# The lane's shift constraints cut hold from its clk_q and clk_h registers
# into the D pins of its clk_s scan flops and the ENA pins of its clk_s clock
# gates, which shift mode never samples (scan_en at 1 selects SI and opens
# every gate, by the cells' Liberty functions). The flat design reads the
# lane's netlist, not its constraints, so the same cut is made here from
# each lane's clock pins. Every other pin stays timed.
proc check_clock_sinks {net} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
            lappend sinks {*}[check_clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
            lappend sinks $cell
            lappend sinks {*}[check_clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]
        } elseif {[string match SDF* $master]} {
            lappend sinks $cell
        }
    }
    return $sinks
}
if {$mode eq "shift"} {
    set cut_pins 0
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set divided {}
        foreach port {clk_q clk_h} {
            foreach cell [check_clock_sinks [get_nets $lane/$port]] {
                if {[string match SDF* [get_property $cell ref_name]]} {
                    lappend divided $cell
                }
            }
        }
        set unsampled {}
        foreach cell [check_clock_sinks [get_nets $lane/clk_s]] {
            set pin_name [expr {[string match SDF* [get_property $cell ref_name]] ? "D" : "ENA"}]
            lappend unsampled [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
        }
        if {![llength $divided] || ![llength $unsampled]} {
            check_fail "shift mode: $lane has [llength $divided] clk_q and clk_h registers and [llength $unsampled] clk_s D and ENA pins"
        }
        set_false_path -hold -from $divided -to $unsampled
        incr cut_pins [llength $unsampled]
    }
    set ::shift_cut_pins $cut_pins
}

proc check_label {} {
    set label [dict get {slow "SS corner" fast "FF corner"} $::corner]
    append label ", mode $::mode, [dict get {propagated "propagated clocks" ideal "ideal clocks"} $::clocks_kind]"
    append label [dict get {
        extracted ", extracted parasitics"
        estimated ", ESTIMATED parasitics (placement), not extracted"
        none ", NO PARASITICS (pin loads only), not for sign-off"
    } $::parasitics]
    return $label
}

proc check_inputs {} {
    set inputs "lane $::lane_netlist, top $::top_netlist"
    if {$::parasitics ne "none"} {
        append inputs ", SPEF $::spef"
    }
    return "$inputs, $::sdc, port delays $::port_delays"
}

# CLOCK ARRIVALS
# Arrival of the rising edge at a register's clock pin, counted from the die
# pin clk_s for clk_s and its divided clocks. Early and late differ by the
# derates, and their mean is the figure for skew and alignment.
proc check_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        check_fail "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# {pin {early late mean}} for every register of the clock. all_registers
# -clock also returns the registers of the clocks generated from it, so the
# clock at each pin decides.
proc check_register_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set pin_clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
        if {[llength $pin_clocks] != 1} {
            check_fail "[get_full_name $pin] is reached by [llength $pin_clocks] clocks: $pin_clocks"
        }
        if {$pin_clocks eq $clock} {
            dict set arrivals [get_full_name $pin] [check_arrival $pin]
        }
    }
    if {![dict size $arrivals]} {
        check_fail "$clock reaches no register"
    }
    return $arrivals
}

# The divider flops clock the generated clocks from an early branch of clk_s,
# ahead of its tree, so they are no sinks of it.
proc check_dividers {arrivals} {
    set dividers [lsearch -all -inline -regexp [dict keys $arrivals] {^u_clock_gen[./]}]
    if {[llength $dividers] != 2} {
        check_fail "expected the two divider flops in u_clock_gen among the clk_s registers, found [llength $dividers]: $dividers"
    }
    return $dividers
}

# Where a register sits: the lane instance, or top
proc check_level {pin} {
    if {[regexp {^(u_lane[0-3])/} $pin -> lane]} {
        return $lane
    }
    return top
}
