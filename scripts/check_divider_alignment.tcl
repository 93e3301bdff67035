set check_name divider_alignment
source [file join [file dirname [info script]] check_flat_design.tcl]

if {$mode ne "func" || $clocks_kind ne "propagated"} {
    check_fail "the alignment is measured in mode func with propagated clocks"
}
set limit [check_setting CHECK_ALIGNMENT_LIMIT]
set report_file [check_setting CHECK_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "divider_alignment: [check_label]"
puts $report "divider_alignment: [check_inputs]"
set failures {}

# ARRIVALS
set arrivals [dict create]
set owner [dict create]
set clock_of [dict create]
foreach clock {clk_s clk_h clk_q} {
    set clock_arrivals [check_register_arrivals $clock]
    if {$clock eq "clk_s"} {
        set dividers [check_dividers $clock_arrivals]
        foreach divider $dividers {
            puts $report "divider_alignment: $divider left out, divider flop"
            dict unset clock_arrivals $divider
        }
    }
    dict for {pin times} $clock_arrivals {
        dict set arrivals $pin [lindex $times 2]
        dict set owner [regsub {/[^/]+$} $pin {}] $pin
        dict set clock_of $pin $clock
    }
}

# REGISTER PAIRS
# Every endpoint of a crossing is taken from the timer, and every register of
# the other clock in its fan-in makes a pair with it, so pairs that no worst
# path shows are measured too. An enable into a clock gate is captured by the
# gate's latch at the gate's own clock pin, ahead of the registers below it.
# Those pairs are listed on rows of their own and held to the same limit.
puts $report [format "%-6s %-6s %-9s %9s %7s %12s  %s" launch capture kind endpoints pairs worst_ps pair]
set total 0
foreach {launch capture} {clk_s clk_h clk_h clk_s clk_s clk_q clk_q clk_s} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1]
    set end_names [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
    foreach kind {register gate} {
        dict set endpoints $kind 0
        dict set pairs $kind 0
        dict set worst $kind 0.0
        dict set worst_pair $kind ""
    }
    foreach end_name $end_names {
        if {[llength [get_ports -quiet $end_name]]} continue
        set end_pin [get_pins $end_name]
        set end_cell [regsub {/[^/]+$} $end_name {}]
        if {[dict exists $owner $end_cell]} {
            set kind register
            set end_clock_pin [dict get $owner $end_cell]
            set end_arrival [dict get $arrivals $end_clock_pin]
        } elseif {[string match ICG* [get_property [get_cells $end_cell] ref_name]]} {
            set kind gate
            set end_clock_pin $end_cell/CLK
            set end_arrival [lindex [check_arrival [get_pins $end_clock_pin]] 2]
        } else {
            lappend failures "endpoint $end_cell of $launch to $capture has no clock arrival"
            continue
        }
        dict incr endpoints $kind
        foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
            set start_cell [regsub {/[^/]+$} [get_full_name $start] {}]
            if {![dict exists $owner $start_cell]} continue
            set start_clock_pin [dict get $owner $start_cell]
            if {[dict get $clock_of $start_clock_pin] ne $launch} continue
            set apart [expr {$end_arrival - [dict get $arrivals $start_clock_pin]}]
            dict incr pairs $kind
            if {abs($apart) > abs([dict get $worst $kind]) || [dict get $worst_pair $kind] eq ""} {
                dict set worst $kind $apart
                dict set worst_pair $kind "$start_clock_pin -> $end_clock_pin"
            }
        }
    }
    foreach kind {register gate} {
        if {![dict get $pairs $kind]} {
            puts $report [format "%-6s %-6s %-9s %9d %7d %12s" $launch $capture $kind \
                              [dict get $endpoints $kind] 0 none]
            continue
        }
        puts $report [format "%-6s %-6s %-9s %9d %7d %+12.1f  %s" $launch $capture $kind \
                          [dict get $endpoints $kind] [dict get $pairs $kind] [dict get $worst $kind] \
                          [dict get $worst_pair $kind]]
    }
    incr total [dict get $pairs register]
    foreach kind {register gate} {
        if {abs([dict get $worst $kind]) > $limit} {
            lappend failures [format "%s to %s %s: capture minus launch arrival %+.1f ps, over %s ps (%s)" \
                                  $launch $capture $kind [dict get $worst $kind] $limit [dict get $worst_pair $kind]]
        }
    }
}
if {!$total} {
    lappend failures "no register pair between clk_s and a divided clock was found"
}

foreach failure $failures {
    puts $report "divider_alignment: FAIL $failure"
}
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    exit 1
}
puts "divider_alignment: PASS [check_label]"
