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
set slews_file [arcs_file HANDOFF_ARCS_SLEWS]
set table [arcs_setting HANDOFF_ARCS_TABLE]
file mkdir [file dirname $table]
set start [clock seconds]

# The view refers every arc to a clock pin of the block. clk_h and clk_q are
# divided from clk_s inside, and their arcs count from the clk_s edge at
# which both rise.
set related_pins {clk_s clk_s clk_h clk_s clk_q clk_s pclk pclk}
set clock_ports [lsort -unique [dict values $related_pins]]

if {$arcs_kind eq "flat"} {
    set lane_netlist [arcs_file HANDOFF_ARCS_LANE_NETLIST]
    set top_netlist [arcs_file HANDOFF_ARCS_TOP_NETLIST]
    set spef [arcs_file HANDOFF_ARCS_FLAT_SPEF]
    set sdc [arcs_file HANDOFF_ARCS_SDC]

    # CONSTRAINTS WITHOUT THE PORT DRIVER
    # OpenSTA puts a driving cell's delay on the wire out of the port, so
    # data delays and clock latencies measured from a port would carry it.
    # The driver is left out and each port takes the slew that it gave in
    # the lane session instead, as the view will. The port delays are the
    # lane views session's, as in the lane comparison.
    set port_delays [arcs_file HANDOFF_ARCS_PORT_DELAYS]
    set flat_sdc [file rootname $table].sdc
    set source [open $sdc]
    set copy [open $flat_sdc w]
    set drivers 0
    set delays 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr drivers
        } elseif {[regexp {^\s*set_(input|output)_delay\M} $line]} {
            incr delays
        } else {
            puts $copy $line
        }
    }
    close $source
    set source [open $port_delays]
    puts $copy [read $source]
    close $source
    close $copy
    if {!$drivers || !$delays} {
        error "handoff_arcs: $sdc has $drivers set_driving_cell and $delays port delay lines"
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
    set inputs "[check_inputs] without set_driving_cell, slews $slews_file"
    if {![string match "*$port_delays*" $inputs]} {
        append inputs ", port delays $port_delays"
    }
} else {
    set view [arcs_setting HANDOFF_ARCS_TOP_VIEWS]/metope_brc_$corner.lib
    if {![file isfile $view]} {
        error "handoff_arcs: no top view $view"
    }

    # THE VIEW ALONE
    # OpenSTA links no Liberty cell as the design, so a wrapper with the
    # view's ports holds one instance of it.
    read_liberty $view
    set bus_directions [dict create]
    set bus_bits [dict create]
    set scalars {}
    foreach lib_pin [get_lib_pins */metope_brc/*] {
        if {[$lib_pin is_bus] || [$lib_pin is_pwr_gnd]} continue
        set name [get_name $lib_pin]
        if {$name in {VDD VSS}} continue
        set direction [get_property $lib_pin direction]
        if {$direction ni {input output}} {
            error "handoff_arcs: view pin $name has direction $direction"
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict set bus_directions $bus $direction
            dict lappend bus_bits $bus $bit
        } else {
            lappend scalars $name $direction
        }
    }
    set names {}
    set declarations {}
    set connections {}
    dict for {bus bits} $bus_bits {
        set bits [lsort -integer $bits]
        lappend names $bus
        lappend declarations "  [dict get $bus_directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
        lappend connections ".$bus\($bus\)"
    }
    foreach {name direction} $scalars {
        lappend names $name
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper [file rootname $table].v
    set stream [open $wrapper w]
    puts $stream "module metope_brc_alone ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  metope_brc u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    if {![link_design metope_brc_alone]} {
        error "handoff_arcs: the wrapper of $view does not link"
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pins [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {get_full_name $pin}]
        if {$pins ne [list u_block/$name]} {
            error "handoff_arcs: wrapper port $name meets $pins, not u_block/$name"
        }
    }

    # CONSTRAINTS
    # Ideal edges at the clock pins, both clocks on one period so that every
    # check is timed, the derates that the integration notes give for the
    # block's delay arcs (1.05 late, 0.90 early) and the block's 5 fF load.
    foreach port $clock_ports {
        create_clock -name $port -period 10000 [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.90 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set data_inputs [lmap port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set_input_delay 0 -clock [get_clocks clk_s] $data_inputs
    foreach port $clock_ports {
        set_output_delay 0 -clock [get_clocks $port] -add_delay [all_outputs]
    }
    set_load 5 [all_outputs]
    set inputs "view $view, slews $slews_file"
}

# PORT SLEWS
set stream [open $slews_file]
set slews [dict create]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        error "handoff_arcs: unparsed line in $slews_file: $line"
    }
    dict set slews [lindex $fields 0] [lrange $fields 1 end]
}
close $stream
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    if {![dict exists $slews $name]} {
        error "handoff_arcs: no slew of $name in $slews_file"
    }
    foreach {side edge} {max rise max fall min rise min fall} value [dict get $slews $name] {
        set_input_transition -$side -$edge $value $port
    }
}
puts [format "handoff_arcs: %s %s %s loaded in %d s" $arcs_kind $mode $corner [expr {[clock seconds] - $start}]]

# INPUT CHECKS
# Setup and hold at an input as a view holds them: data delay from the port
# less capture clock latency plus the check's margin (setup), and latency
# less data delay plus margin (hold), derates on. A path under set_max_delay
# is no check, and is only counted.
proc arcs_related {clock} {
    set name [get_name $clock]
    if {![dict exists $::related_pins $name]} {
        error "handoff_arcs: no block pin for clock $name"
    }
    return [dict get $::related_pins $name]
}

set bounded [dict create]
proc input_figures {port} {
    set figures [dict create]
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
                dict incr ::bounded $port
                continue
            }
            if {![$path_end is_check] && ![$path_end is_gated_clock]} {
                error "handoff_arcs: $port reaches [get_full_name [get_property $path_end endpoint]], which is no check"
            }
            set points [get_property $path_end points]
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set latency [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            set related [arcs_related [get_property $path_end endpoint_clock]]
            if {[$path_end min_max] eq "max"} {
                set key setup_$edge:$related
                set value [expr {$data - $latency + $margin}]
            } else {
                set key hold_$edge:$related
                set value [expr {$latency - $data + $margin}]
            }
            if {![dict exists $figures $key] || $value > [lindex [dict get $figures $key] 0]} {
                dict set figures $key [list $value [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
    return $figures
}

# CLOCK TO OUTPUT
# Latest and earliest arrival at an output, counted from the launching edge
# at the clock pin and read from the port's own arrivals, one a clock. Late
# is compared with late and early with early, each with its derate, because
# the view's nominal arcs take the user's cell derates here. A path from an input would need a combinational arc, which neither
# side measures, so it stops the session.
proc output_figures {port} {
    set figures [dict create]
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    foreach edge {rise fall} {
        foreach {side kind} {max late min early} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) (.*)$} $tag -> clock clock_edge rest]} {
                    $paths finish
                    error "handoff_arcs: unparsed tag at $port: $tag"
                }
                if {[regexp {(^|\s)input \S} $rest]} {
                    $paths finish
                    error "handoff_arcs: a path from an input reaches $port: $tag"
                }
                set edge_time [[sta::find_clock $clock] time [dict get {^ rise v fall} $clock_edge]]
                set value [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
                set key ${kind}_$edge:[arcs_related [sta::find_clock $clock]]
                if {![dict exists $figures $key]
                    || ($side eq "max" && $value > [lindex [dict get $figures $key] 0])
                    || ($side eq "min" && $value < [lindex [dict get $figures $key] 0])} {
                    dict set figures $key [list $value $clock]
                }
            }
            $paths finish
        }
    }
    return $figures
}

# TABLE
# A row for every signal port, arc and block clock pin, untimed where no
# path was found.
sta::worst_slack_cmd max
set rows {}
set timed 0
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports || $port in {VDD VSS}} continue
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set figures [input_figures $port]
        set arcs {setup_rise higher setup_fall higher hold_rise higher hold_fall higher}
    } else {
        set figures [output_figures $port]
        set arcs {late_rise higher late_fall higher early_rise lower early_fall lower}
    }
    foreach related $clock_ports {
        foreach {arc worse} $arcs {
            set key $arc:$related
            if {[dict exists $figures $key]} {
                lassign [dict get $figures $key] value at
                lappend rows [list $port $direction $key $worse [format %.3f $value] $at]
                incr timed
            } else {
                lappend rows [list $port $direction $key $worse untimed -]
            }
        }
    }
}
if {!$timed} {
    error "handoff_arcs: no port is timed"
}

set stream [open $table.part w]
puts $stream "# handoff_arcs table=top kind=$arcs_kind mode=$mode corner=$corner"
puts $stream "# inputs $inputs"
puts $stream [join {object direction arc worse value at} \t]
foreach row $rows {
    puts $stream [join $row \t]
}
puts $stream "# rows [llength $rows]"
close $stream
file rename -force $table.part $table
set left_out [join [lmap {port count} $bounded {string cat "$port $count"}] {, }]
puts [format "handoff_arcs: %s %s %s, %d rows, %d timed, path ends under set_max_delay left out: %s, wrote %s in %d s" \
          $arcs_kind $mode $corner [llength $rows] $timed [expr {$left_out eq "" ? "none" : $left_out}] $table \
          [expr {[clock seconds] - $start}]]
