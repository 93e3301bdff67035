foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)

# Once the tree is built, clocks are propagated. The constraints take the
# divider delay of LANE_CORNER. Parasitics come from a SPEF where one is
# given, and are in place before the constraints ask for clock arrivals; they
# are read again after them, as sign-off does, because a load set later is
# not seen until then.
proc lane_parasitics {} {
    if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
        read_spef $::env(LANE_SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
if {[info exists ::env(LANE_CLOCKS_BUILT)]} {
    set ::clock_tree_built 1
}
lane_parasitics
read_sdc $::env(LANE_SDC)
lane_parasitics

set report [open $::env(LANE_TIMING_REPORT) w]
set depth $::env(LANE_PATHS)

# Logic depth: cells that drive the data path, the launching register left
# out. The pins run from the endpoint back through the clock network.
proc stages {path} {
    set start [[$path start_path] pin]
    set count 0
    foreach pin [$path pins] {
        if {$pin eq $start} break
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr count
        }
    }
    if {![$start is_top_level_port]} {
        incr count -1
    }
    return $count
}

proc failing_endpoints {clock side} {
    return [find_timing_paths -path_group $clock -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
}

proc worst_slack {clock side} {
    set worst [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $worst 0] slack]]
}

# SLACK BY CLOCK
# Worst slack may be positive; the totals and counts are over failing
# endpoints only.
puts $report [format "%-6s %10s %10s %8s %10s %10s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock {clk_s clk_h clk_q} {
    set figures {}
    foreach side {max min} {
        set total 0.0
        set failing [failing_endpoints $clock $side]
        foreach path_end $failing {
            set total [expr {$total + [$path_end slack]}]
        }
        lappend figures [worst_slack $clock $side] [sta::time_sta_ui $total] [llength $failing]
    }
    puts $report [format "%-6s %10.1f %10.1f %8d %10.1f %10.1f %8d" $clock {*}$figures]
}

# WORST PATHS
foreach clock {clk_s clk_h clk_q} {
    puts $report "\nWorst setup paths captured by $clock"
    set paths [find_timing_paths -path_group $clock -path_delay max \
                   -group_path_count $depth -endpoint_path_count 1]
    foreach path_end $paths {
        set path [$path_end path]
        puts $report [format "  %8.1f ps  %2d stages  %8.1f ps  %s -> %s" \
                          [sta::time_sta_ui [$path_end slack]] [stages $path] \
                          [sta::time_sta_ui [$path arrival]] \
                          [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
    }
}
close $report

foreach clock {clk_s clk_h clk_q} {
    report_checks -path_group $clock -path_delay max -fields {fanout cap slew} \
        -format full_clock >> $::env(LANE_TIMING_REPORT)
}
puts [exec cat $::env(LANE_TIMING_REPORT)]
