set check_name flat_timing
source [file join [file dirname [info script]] check_flat_design.tcl]

set report_file [check_setting CHECK_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "flat_timing: [check_label]"
puts $report "flat_timing: [check_inputs]"
set failures {}

# CONSTRAINT CHECKS
# Every finding of check_setup fails, except scan_en and the clock gates' SE
# pins, which shift mode leaves free on purpose.
set setup_file [file rootname $report_file].check_setup
check_setup -verbose > $setup_file
set findings [dict create]
set heading ""
set stream [open $setup_file]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        dict set findings $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend findings $heading $name
    } else {
        close $stream
        check_fail "unparsed line in $setup_file: $line"
    }
}
close $stream
set released 0
dict for {heading names} $findings {
    set kept {}
    foreach name $names {
        if {$name in $released_pins} {
            incr released
        } else {
            lappend kept $name
        }
    }
    if {![llength $names] || [llength $kept]} {
        set shown [lrange $kept 0 4]
        if {[llength $kept] > 5} {
            lappend shown "and [expr {[llength $kept] - 5}] more"
        }
        puts $report "flat_timing: check_setup: $heading [join $shown {, }]"
        lappend failures "check_setup: $heading"
    }
}
if {$mode eq "shift"} {
    puts $report [format "flat_timing: scan_en and %d clock gate SE pins left free in shift mode, %d of them reported untimed" \
                      [expr {[llength $released_pins] - 1}] $released]
    puts $report [format "flat_timing: hold cut from the lanes' clk_q and clk_h registers to %d clk_s D and ENA pins, as in the lane's shift constraints" \
                      $::shift_cut_pins]
}

# SLACK BY GROUP
# A path end lives only until the next search, so its figures are read at
# once. Path groups are the capture clocks, plus OpenSTA's own groups for the
# bounded crossings (path delay), recovery and removal, and clock gates.
set groups [lsearch -all -inline -not [sta::path_group_names] unconstrained]
puts $report [format "%-12s %12s %12s %8s %12s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
set timed 0
foreach group $groups {
    set row [list $group]
    foreach side {max min} {
        set worst [find_timing_paths -path_group [list $group] -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $worst]} {
            lappend row - - -
            continue
        }
        incr timed
        set wns [get_property [lindex $worst 0] slack]
        set worst_end [get_full_name [get_property [lindex $worst 0] endpoint]]
        set tns 0.0
        set failing [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
                         -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        lappend row [format %.1f $wns] [format %.1f $tns] [llength $failing]
        if {$wns < 0} {
            lappend failures [format "%s %s slack %.1f ps at %s" $group \
                                  [dict get {max setup min hold} $side] $wns $worst_end]
        }
    }
    puts $report [format "%-12s %12s %12s %8s %12s %12s %8s" {*}$row]
}
if {!$timed} {
    lappend failures "no timed path in any group"
}

# WORST PATHS
close $report
set paths_file [file rootname $report_file].paths
close [open $paths_file w]
foreach group $groups {
    foreach side {max min} {
        report_checks -path_group [list $group] -path_delay $side -group_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} >> $paths_file
    }
}

set report [open $report_file a]
foreach failure $failures {
    puts $report "flat_timing: FAIL $failure"
}
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    exit 1
}
puts "flat_timing: PASS [check_label]"
