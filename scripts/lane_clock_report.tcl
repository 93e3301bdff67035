foreach name {LANE_ODB LANE_SDC LANE_CORNER LANE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_report: $name is not set"
    }
}
if {$::env(LANE_CORNER) ni {slow typical fast}} {
    error "clock_report: LANE_CORNER must be slow, typical or fast, not $::env(LANE_CORNER)"
}

# ONE CORNER
foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)

# Parasitics are in place before the constraints ask for clock arrivals, and
# are read again after them, as sign-off does.
proc lane_parasitics {} {
    if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
        read_spef $::env(LANE_SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
set ::clock_tree_built 1
lane_parasitics
read_sdc $::env(LANE_SDC)

# The constraints drive the clock pins with the specification's BUFx2. The
# top drives them from BUFx12f tap buffers, so the report takes that drive,
# which is what the whole design's clock checks see.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports {clk_s clk_h clk_q}]
lane_parasitics

set clocks {clk_s clk_h clk_q}
set limit_skew 100.0
set limit_offset 100.0
set failures {}
set crossings [dict create]

# Arrival at a clock pin, midway between early and late, in ps
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc source_latency {clock} {
    set divider [dict create slow 90 typical 65 fast 50]
    return [expr {$clock eq "clk_s" ? 0.0 : [dict get $divider $::env(LANE_CORNER)]}]
}

# Clock gate that a register hangs under, or "ungated"
proc branch_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set hops 0} {$hops < 20} {incr hops} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            return ungated
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    error "clock_report: no root above [get_full_name $pin]"
}

# REGISTER ARRIVALS
# Tree latency counts from the lane's pin, and the arrival adds the divider
# delay that the constraints give clk_h and clk_q ahead of the pin.
set arrivals [dict create]
set report [open $::env(LANE_CLOCK_REPORT) w]
puts $report [format "clock_report: %s corner, %s" $::env(LANE_CORNER) $::env(LANE_ODB)]
puts $report [format "%-6s %-36s %6s %9s %9s %9s %9s" clock branch sinks min_ps mean_ps max_ps skew_ps]
foreach clock $clocks {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $pins]} {
        error "clock_report: $clock reaches no register"
    }
    set branches [dict create]
    set offset [source_latency $clock]
    foreach pin $pins {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set time [arrival $pin]
        dict set arrivals [get_full_name $pin] [list $clock $time]
        dict lappend branches [branch_of $pin] [expr {$time - $offset}]
        dict lappend branches all [expr {$time - $offset}]
    }
    foreach branch [lsort [dict keys $branches]] {
        set times [dict get $branches $branch]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-6s %-36s %6d %9.1f %9.1f %9.1f %9.1f" $clock $branch [llength $times] $low $mean $high [expr {$high - $low}]]
        if {$branch eq "all"} {
            dict set summary $clock [list $low $mean $high]
            if {$high - $low > $limit_skew} {
                lappend failures [format "%s skew %.1f ps is over %.0f ps" $clock [expr {$high - $low}] $limit_skew]
            }
        }
    }
}

# SRAM CLOCKS
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/clk"]
    set time [expr {[arrival $pin] - [source_latency clk_q]}]
    lassign [dict get $summary clk_q] low mean high
    puts $report [format "sram   %-36s %6d %9.1f %9.1f %9.1f %9.1f" [$inst getName] 1 $time $time $time [expr {$time - $mean}]]
}

# DIVIDER ALIGNMENT
# At every register of a path between clk_s and a divided clock, the two
# arrivals, each counted from the top's clk_s pin, may differ by 100 ps at
# most. The top's part before the lane pins is equal for the three clocks.
foreach {launch capture} {clk_s clk_h clk_s clk_q clk_h clk_s clk_q clk_s} {
    set worst 0.0
    set worst_pair ""
    set pairs 0
    foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint]
        foreach path_end $ends {
            regsub {/[^/]+$} [get_full_name [[[$path_end path] start_path] pin]] {/CLK} start
            regsub {/[^/]+$} [get_full_name [$path_end pin]] {/CLK} end
            if {![dict exists $arrivals $start] || ![dict exists $arrivals $end]} continue
            set apart [expr {[lindex [dict get $arrivals $end] 1] - [lindex [dict get $arrivals $start] 1]}]
            incr pairs
            if {abs($apart) > abs($worst)} {
                set worst $apart
                set worst_pair "$start -> $end"
            }
        }
    }
    if {!$pairs} continue
    puts $report [format "alignment %s to %s: %d paths, capture minus launch at worst %+.1f ps (%s)" \
                      $launch $capture $pairs $worst $worst_pair]
    dict incr crossings total $pairs
    if {abs($worst) > $limit_offset} {
        lappend failures [format "%s to %s arrivals differ by %.1f ps, over %.0f ps" $launch $capture [expr {abs($worst)}] $limit_offset]
    }
}
if {![dict exists $crossings total]} {
    lappend failures "no path between clk_s and a divided clock was found"
}

foreach failure $failures {
    puts $report "clock_report: FAIL $failure"
}
close $report
puts [exec cat $::env(LANE_CLOCK_REPORT)]
if {[llength $failures]} {
    error "clock_report: [llength $failures] failures"
}
puts "clock_report: PASS"
