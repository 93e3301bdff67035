set check_name clock_tree
source [file join [file dirname [info script]] check_flat_design.tcl]

if {$mode ne "func" || $clocks_kind ne "propagated"} {
    check_fail "the clock trees are measured in mode func with propagated clocks"
}
set skew_limit [check_setting CHECK_SKEW_LIMIT]
set insertion_limits [dict create clk_s [check_setting CHECK_INSERTION_CLK_S] \
                          clk_h [check_setting CHECK_INSERTION_DIVIDED] \
                          clk_q [check_setting CHECK_INSERTION_DIVIDED]]
set report_file [check_setting CHECK_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock_tree: [check_label]"
puts $report "clock_tree: [check_inputs]"
puts $report "clock_tree: skew on the mean of early and late arrival, insertion on the late arrival, from the die pin clk_s"
set failures {}

# SRAM CLOCKS
# Each SRAM's clock pin is a sink of its clock's tree and counts in that
# domain's skew and insertion like a register.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 8} {
    lappend failures "expected eight SRAMs in the flat design, found [llength $srams]"
}
set sram_arrivals [dict create]
foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/clk]
    set pin_clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    if {[llength $pin_clocks] != 1} {
        check_fail "[get_full_name $pin] is reached by [llength $pin_clocks] clocks: $pin_clocks"
    }
    dict set sram_arrivals $pin_clocks [get_full_name $pin] [check_arrival $pin]
}

# SINKS BY DOMAIN
puts $report [format "%-6s %-8s %7s %9s %9s %9s %9s %9s" clock level sinks min_ps mean_ps max_ps skew_ps late_ps]
foreach clock {clk_s clk_h clk_q} {
    set arrivals [check_register_arrivals $clock]
    set register_count [dict size $arrivals]
    if {[dict exists $sram_arrivals $clock]} {
        set arrivals [dict merge $arrivals [dict get $sram_arrivals $clock]]
    }
    if {$clock eq "clk_s"} {
        foreach divider [check_dividers $arrivals] {
            lassign [dict get $arrivals $divider] early late mean
            puts $report [format "clock_tree: %s left out of clk_s, divider flop, arrival %.1f ps" $divider $mean]
            dict unset arrivals $divider
        }
    }
    set levels [dict create]
    dict for {pin times} $arrivals {
        lassign $times early late mean
        dict lappend levels [check_level $pin] [list $mean $late]
        dict lappend levels all [list $mean $late]
    }
    foreach level [concat [lsort [lsearch -all -inline -not [dict keys $levels] all]] all] {
        set means [lmap item [dict get $levels $level] {lindex $item 0}]
        set lates [lmap item [dict get $levels $level] {lindex $item 1}]
        set low [tcl::mathfunc::min {*}$means]
        set high [tcl::mathfunc::max {*}$means]
        set average [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
        set insertion [tcl::mathfunc::max {*}$lates]
        puts $report [format "%-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $level [llength $means] \
                          $low $average $high [expr {$high - $low}] $insertion]
    }
    if {$high - $low > $skew_limit} {
        lappend failures [format "%s skew %.1f ps is over %s ps" $clock [expr {$high - $low}] $skew_limit]
    }
    if {$insertion > [dict get $insertion_limits $clock]} {
        lappend failures [format "%s insertion delay %.1f ps is over %s ps" $clock $insertion [dict get $insertion_limits $clock]]
    }
    dict set domain_mean $clock $average
    dict set domain_count $clock $register_count
}

dict for {clock pins} $sram_arrivals {
    dict for {pin times} $pins {
        lassign $times early late mean
        puts $report [format "clock_tree: SRAM %s on %s at %.1f ps, %+.1f ps from the %s mean, counted as a sink" \
                          $pin $clock $mean [expr {$mean - [dict get $domain_mean $clock]}] $clock]
    }
}

foreach failure $failures {
    puts $report "clock_tree: FAIL $failure"
}
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    exit 1
}
puts "clock_tree: PASS [check_label]"
