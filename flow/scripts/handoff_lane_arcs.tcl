proc arcs_setting {name {choices {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_arcs: $name is not set"
    }
    if {[llength $choices] && $::env($name) ni $choices} {
        error "handoff_arcs: $name must be one of [join $choices {, }], not $::env($name)"
    }
    return $::env($name)
}

proc arcs_file {name} {
    set file [arcs_setting $name]
    if {![file isfile $file]} {
        error "handoff_arcs: $name names no file: $file"
    }
    return $file
}

set arcs_kind [arcs_setting HANDOFF_ARCS_KIND {flat views}]
set mode [arcs_setting HANDOFF_ARCS_MODE {func shift}]
set corner [arcs_setting HANDOFF_ARCS_CORNER {slow fast}]
set top_netlist [arcs_file HANDOFF_ARCS_TOP_NETLIST]
set sdc [arcs_file HANDOFF_ARCS_SDC]
set table [arcs_setting HANDOFF_ARCS_TABLE]
set port_delays [arcs_setting HANDOFF_ARCS_PORT_DELAYS]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir [file dirname $table]
set start [clock seconds]

if {$arcs_kind eq "views"} {
    set top_spef [arcs_file HANDOFF_ARCS_TOP_SPEF]
    set lane_view [arcs_setting HANDOFF_ARCS_LANE_VIEWS]/brc_lane_$corner.lib
    if {![file isfile $lane_view]} {
        error "handoff_arcs: no lane view $lane_view"
    }

    # LIBERTY
    # The kit's ICG has its rising CLK to GCLK arc in the default arc set
    # only, beside a falling arc with a when condition, and with SE held at 1
    # in shift mode OpenSTA keeps the conditional arc alone, which leaves
    # every register behind a gate unclocked. Each SEQ library is read from a
    # copy without that condition, as sign-off reads it.
    set library_dir [arcs_setting FLOW_HOME]/platforms/asap7/lib/NLDM
    set corner_tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsearch -all -inline -not [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] *250407*]
            if {[llength $files] != 1} {
                error "handoff_arcs: expected one $group $vt $corner_tag library in $library_dir, found [llength $files]"
            }
            set file [lindex $files 0]
            if {$group ne "SEQ"} {
                read_liberty $file
                continue
            }
            set stream [open $file]
            set text [read $stream]
            close $stream
            set gates [regexp -all {cell \(ICG} $text]
            set conditions [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {$gates == 0 || $conditions != $gates} {
                error "handoff_arcs: $file has $gates clock gates and $conditions conditional GCLK falling arcs"
            }
            set stream [file tempfile copy [file tail $file]]
            puts -nonewline $stream $text
            close $stream
            read_liberty $copy
            file delete $copy
        }
    }
    read_liberty $lane_view

    # TOP ON THE LANE VIEW
    read_verilog $top_netlist
    if {![link_design metope_brc]} {
        error "handoff_arcs: metope_brc does not link"
    }
    foreach lane $lanes {
        set cell [get_cells -quiet $lane]
        if {![llength $cell] || [get_property $cell ref_name] ne "brc_lane" || [llength [get_cells -quiet $lane/*]]} {
            error "handoff_arcs: $lane is not a brc_lane view instance"
        }
    }
    set ::clock_tree_built 1
    read_spef $top_spef
    read_sdc $sdc
    read_spef $top_spef
    set_propagated_clock [all_clocks]

    # PORT DELAYS
    # The constraints count port delays from the top register whose clock
    # arrival is nearest the mean. In the flat design the lanes' registers
    # join the mean and move that register, so the delays are written here
    # as read, and the flat session takes them.
    set written [file rootname $port_delays].written
    write_sdc -no_timestamp $written
    set source [open $written]
    set copy [open $port_delays.part w]
    set count 0
    while {[gets $source line] >= 0} {
        if {[regexp {^set_(input|output)_delay } $line]} {
            puts $copy $line
            incr count
        }
    }
    close $source
    close $copy
    file delete $written
    if {!$count} {
        error "handoff_arcs: no port delay in the constraints as read from $sdc"
    }
    file rename -force $port_delays.part $port_delays
    set inputs "lane view $lane_view, top $top_netlist, SPEF $top_spef, $sdc, port delays written to $port_delays"
} else {
    set lane_netlist [arcs_file HANDOFF_ARCS_LANE_NETLIST]
    set spef [arcs_file HANDOFF_ARCS_FLAT_SPEF]
    set slews_file [arcs_setting HANDOFF_ARCS_SLEWS]
    if {![file isfile $port_delays]} {
        error "handoff_arcs: no port delays $port_delays from the views session"
    }

    # PORT DELAYS
    # The views session's delays take the place of the constraints' own, in
    # the copy and as CHECK_PORT_DELAYS.
    set flat_sdc [file rootname $table].sdc
    set source [open $sdc]
    set copy [open $flat_sdc w]
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
            incr dropped
            continue
        }
        puts $copy $line
    }
    close $source
    set source [open $port_delays]
    puts $copy [read $source]
    close $source
    close $copy
    if {!$dropped} {
        error "handoff_arcs: no port delay line in $sdc"
    }

    # FLAT DESIGN
    foreach {name value} [list CHECK_CORNER $corner CHECK_MODE $mode CHECK_PARASITICS extracted \
                              CHECK_CLOCKS propagated CHECK_LANE_NETLIST $lane_netlist \
                              CHECK_TOP_NETLIST $top_netlist CHECK_SDC $flat_sdc CHECK_SPEF $spef \
                              CHECK_PORT_DELAYS $port_delays CHECK_REPORT [file rootname $table]_check.rpt] {
        set ::env($name) $value
    }
    set check_name handoff_arcs
    source [file join [file dirname [file normalize [info script]]] .. .. scripts check_flat_design.tcl]
    set inputs [check_inputs]
    if {![string match "*$port_delays*" $inputs]} {
        append inputs ", port delays $port_delays"
    }
}
puts [format "handoff_arcs: %s %s %s loaded in %d s" $arcs_kind $mode $corner [expr {[clock seconds] - $start}]]

# SLACK AT A LANE PIN
# Both kinds read the slack of the same paths. At a lane input the flat
# design takes the worst over the pin's loads inside the lane, and the views
# the macro pin itself. At a lane output both take the worst over the loads
# outside the lane (top cells, ports and other lanes). OpenSTA gives INF
# where no path is constrained, and that is written as untimed.
proc arcs_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc arcs_loads {pin lane direction} {
    if {$direction eq "input" && $::arcs_kind eq "views"} {
        return [list $pin]
    }
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other eq $pin || ![$other is_load]} continue
        if {![$other is_leaf] && ![$other is_top_level_port]} continue
        set inside [string match $lane/* [get_full_name $other]]
        if {($direction eq "input") == $inside} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

# A lane pin is a clock pin when its driver outside is on a clock network.
proc arcs_clock_pin {pin lane} {
    set pins [$pin connected_pin_iterator]
    set clocked 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {[string match $lane/* [get_full_name $other]] || ![$other is_driver]} continue
        if {[sta::is_clock $other]} {
            set clocked 1
        }
    }
    $pins finish
    return $clocked
}

# CRPR
# OpenSTA's pin slacks take clock reconvergence credit only approximately:
# on rebuild_7 the view gave 270.8 ps of hold at the load of
# u_lane2/prod_data[42] at SS where its worst path through that pin has
# 257.3 ps, and flat timing 257.3 ps. The credit lies in the top's tree,
# which both kinds share, so it is switched off in both, and the pin slacks
# then equal their worst paths' (222.3 ps on either side there).
sta::set_crpr_enabled 0

# ROWS
set arcs {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall}
set rows {}
set clock_pins {}
set timed 0
sta::worst_slack_cmd max
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set name [get_full_name $pin]
        if {[regexp {/(VDD|VSS)$} $name]} continue
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            error "handoff_arcs: $name has direction $direction"
        }
        if {$direction eq "input" && [arcs_clock_pin $pin $lane]} {
            lappend clock_pins $name
            continue
        }
        set loads [arcs_loads $pin $lane $direction]
        foreach {arc property} $arcs {
            set worst ""
            set worst_at -
            foreach load $loads {
                set slack [get_property $load $property]
                if {[arcs_number $slack] && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                    set worst_at [get_full_name $load]
                }
            }
            if {$worst eq ""} {
                lappend rows [list $name $direction $arc untimed -]
            } else {
                lappend rows [list $name $direction $arc [format %.3f $worst] $worst_at]
                incr timed
            }
        }
    }
}
if {[llength $clock_pins] != 3 * [llength $lanes]} {
    error "handoff_arcs: expected three clock pins a lane, found [join $clock_pins {, }]"
}
if {!$timed} {
    error "handoff_arcs: no lane pin is timed"
}

# TABLE
set stream [open $table.part w]
puts $stream "# handoff_arcs table=lane kind=$arcs_kind mode=$mode corner=$corner"
puts $stream "# inputs $inputs"
puts $stream [join {object direction arc worse value at} \t]
foreach row $rows {
    lassign $row name direction arc value at
    puts $stream [join [list $name $direction $arc lower $value $at] \t]
}
puts $stream "# rows [llength $rows]"
close $stream
file rename -force $table.part $table

# PORT SLEWS
# The top's comparison times the block without port drivers, and each port
# takes the slew that its driver gives here.
if {$arcs_kind eq "flat"} {
    set stream [open $slews_file.part w]
    puts $stream "# handoff_arcs slews mode=$mode corner=$corner"
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set slew [get_property $port $property]
            if {![arcs_number $slew]} {
                error "handoff_arcs: no $property at port [get_full_name $port]"
            }
            format %.3f $slew
        }]
        puts $stream [join [list [get_full_name $port] {*}$values] \t]
    }
    close $stream
    file rename -force $slews_file.part $slews_file
}

puts [format "handoff_arcs: %s %s %s, %d rows, %d timed, clock pins skipped %d, wrote %s in %d s" \
          $arcs_kind $mode $corner [llength $rows] $timed [llength $clock_pins] $table [expr {[clock seconds] - $start}]]
