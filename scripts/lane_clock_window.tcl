proc window_fail {message} {
    puts "clock_window: FAIL $message"
    exit 1
}

foreach name {LANE_ODB LANE_SPEF LANE_SDC LANE_CORNER LANE_MODE LANE_LIBS LANE_WINDOW_FILE LANE_WINDOW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        window_fail "$name is not set"
    }
}
foreach name {LANE_ODB LANE_SPEF LANE_SDC} {
    if {![file isfile $::env($name)]} {
        window_fail "$name names no file: $::env($name)"
    }
}
set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)
if {$corner ni {slow typical fast}} {
    window_fail "LANE_CORNER must be slow, typical or fast, not $corner"
}
if {$mode ni {func shift}} {
    window_fail "LANE_MODE must be func or shift, not $mode"
}

# ONE CORNER AND MODE
foreach lib $::env(LANE_LIBS) {
    if {![file isfile $lib]} {
        window_fail "no Liberty file $lib"
    }
    read_liberty $lib
}
read_db $::env(LANE_ODB)
set ::clock_tree_built 1
read_spef $::env(LANE_SPEF)
read_sdc $::env(LANE_SDC)

# The constraints drive the clock pins with the specification's BUFx2. The
# window is for the lane as the top drives it, from BUFx12f tap buffers,
# which bring clk_s's registers some 30 ps earlier against the divided
# clocks' at SS.
set clocks {clk_s clk_h clk_q}
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports $clocks]
read_spef $::env(LANE_SPEF)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock through a clock gate whose SE is held at a
# constant. In shift, scan_en is released and the scan flops' SE pins are
# held at 1 in its place, so that the gates pass their clocks as sign-off
# times them.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
    if {![llength $scan_flops]} {
        window_fail "no scan flop found"
    }
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# NOMINAL LAG
# OpenSTA puts the drive's delay on the wire from the port to its loads, and
# the top's arrival at a lane pin holds its own tap buffer's delay. Each
# pin's arrival is therefore taken at the nearest load of its net, as the
# mean of early and late rising arrival, which holds the drive and little
# of the wire.
proc pin_arrival {name} {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        window_fail "no net $name on the clock port"
    }
    set nearest ""
    foreach pin [get_pins -of_objects $net] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || $early > 1e6 || $late > 1e6} {
            window_fail "no clock arrival at [get_full_name $pin]"
        }
        set mean [expr {($early + $late) / 2.0}]
        if {$nearest eq "" || $mean < $nearest} {
            set nearest $mean
        }
    }
    if {$nearest eq ""} {
        window_fail "the net of clock port $name has no load"
    }
    return $nearest
}
foreach clock $clocks {
    set arrival($clock) [pin_arrival $clock]
}
set nominal(clk_h) [expr {$arrival(clk_h) - $arrival(clk_s)}]
set nominal(clk_q) [expr {$arrival(clk_q) - $arrival(clk_s)}]
set nominal(clk_h-clk_q) [expr {$arrival(clk_h) - $arrival(clk_q)}]

# CROSSINGS
# Worst slack of the register paths from one clock to another, in ps, or
# empty where there is none. Paths from ports are left to the top, which
# times them against the lane's views.
proc worst_slack {from to side} {
    set paths [find_timing_paths -from [all_registers -clock [get_clocks $from]] -to [get_clocks $to] \
                   -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    set ::worst_end($from,$to,$side) [get_full_name [get_property $path endpoint]]
    return [get_property $path slack]
}
set slack [dict create]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        foreach side {max min} {
            dict set slack $from $to $side [worst_slack $from $to $side]
        }
    }
}

# WINDOW
# A lag larger than the nominal by delta moves the later clock's edges by
# delta against the earlier one's, so that the paths launched by the later
# clock lose delta of setup and gain delta of hold, and the paths it
# captures do the reverse. Each bound is the nominal lag plus the nearest
# limit that a worst slack sets. Hold inside a block reads 4 to 6 ps worse
# in the flat timing of the whole design than alone, so each bound comes
# 5 ps inward.
set allowance 5.0
proc bounds {later earlier} {
    set lows {}
    set highs {}
    foreach {from to side bound} [list $later $earlier max high $later $earlier min low \
                                       $earlier $later max low $earlier $later min high] {
        set value [dict get $::slack $from $to $side]
        if {$value eq ""} continue
        if {$bound eq "high"} {
            lappend highs $value
        } else {
            lappend lows [expr {-$value}]
        }
    }
    if {![llength $lows] || ![llength $highs]} {
        window_fail "no register path between $later and $earlier bounds the lag on both sides"
    }
    return [list [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
}

set lines {}
set empty {}
foreach {name later earlier} {clk_h clk_h clk_s clk_q clk_q clk_s clk_h-clk_q clk_h clk_q} {
    lassign [bounds $later $earlier] low high
    set window($name) [list [expr {$nominal($name) + $low + $allowance}] [expr {$nominal($name) + $high - $allowance}]]
    lappend lines [format "%s %s %s %.1f %.1f" $mode $corner $name {*}$window($name)]
    if {[lindex $window($name) 0] > [lindex $window($name) 1]} {
        lappend empty $name
    }
}

# REPORT
set report [open $::env(LANE_WINDOW_REPORT) w]
puts $report "clock_window: $mode mode, $corner corner, $::env(LANE_ODB)"
puts $report "clock_window: $::env(LANE_SDC), clock pins driven by BUFx12f"
puts $report ""
puts $report [format "%-14s %10s %10s  %s" crossing setup_ps hold_ps "worst hold endpoint"]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        set row {}
        foreach side {max min} {
            set value [dict get $slack $from $to $side]
            lappend row [expr {$value eq "" ? "none" : [format %.1f $value]}]
        }
        set endpoint [expr {[info exists worst_end($from,$to,min)] ? $worst_end($from,$to,min) : "-"}]
        puts $report [format "%-14s %10s %10s  %s" "$from->$to" {*}$row $endpoint]
    }
}
puts $report ""
puts $report [format "%-12s %12s %12s %12s" lag nominal_ps low_ps high_ps]
foreach name {clk_h clk_q clk_h-clk_q} {
    puts $report [format "%-12s %12.1f %12.1f %12.1f" $name $nominal($name) {*}$window($name)]
}
puts $report ""
puts $report "clock_window: lag is the mean rising arrival after the pin's drive less clk_s's (clk_h-clk_q: clk_h's less clk_q's)"
puts $report "clock_window: each bound is $allowance ps inside the slack limit, the allowance for flat timing"
close $report

set stream [open $::env(LANE_WINDOW_FILE) w]
puts $stream [join $lines \n]
close $stream
puts [exec cat $::env(LANE_WINDOW_REPORT)]
if {[llength $empty]} {
    window_fail "empty window for [join $empty {, }]"
}
puts "clock_window: PASS $mode $corner, window written to $::env(LANE_WINDOW_FILE)"
