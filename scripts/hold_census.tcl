proc fail {message} {
    puts "HOLD CENSUS FAIL: $message"
    exit 1
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
}

# repair_timing names every hold buffer hold<number>, in the flow's stages
# and in the ECO rounds alike.
proc is_hold_buffer {name} {
    return [regexp {^hold[0-9]+$} $name]
}

# PATHS THROUGH EACH HOLD BUFFER
# One session per level and mode at the fast corner. Each buffer gets the
# worst hold path through its input, and a buffer with no timed path is
# written as such, never dropped.
proc lane_session {} {
    require {CENSUS_DB CENSUS_SPEF CENSUS_SDC CENSUS_LIBS}
    foreach lib $::env(CENSUS_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CENSUS_DB)
    set ::clock_tree_built 1
    read_spef $::env(CENSUS_SPEF)
    read_sdc $::env(CENSUS_SDC)
    read_spef $::env(CENSUS_SPEF)
}

proc top_session {} {
    require {CENSUS_DB CENSUS_SPEF CENSUS_SDC CENSUS_LANE_VIEWS}
    set ::env(TOP_DB) $::env(CENSUS_DB)
    set ::env(TOP_SPEF) $::env(CENSUS_SPEF)
    set ::env(TOP_SDC) $::env(CENSUS_SDC)
    set ::env(TOP_LANE_VIEWS) $::env(CENSUS_LANE_VIEWS)
    set ::env(TOP_CORNER) fast
    source [file join [file dirname [info script]] .. flow scripts top_session.tcl]
}

# Endpoint kind, first match wins
proc endpoint_kind {start end launch capture} {
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    set end_port [$end is_top_level_port]
    set start_port [$start is_top_level_port]
    if {[regexp {(^|/)(SI|scan_in\[[0-9]+\])$} $end_name]
        || ($start_port && [string match {scan_in\[*} $start_name])
        || ($end_port && [string match {scan_out\[*} $end_name])} {
        return scan
    }
    set end_cell [expr {$end_port ? "" : [get_property [$end instance] ref_name]}]
    if {[string match fakeram* $end_cell]} {
        return sram
    }
    if {$start_port || $end_port} {
        return port
    }
    if {$launch ne $capture} {
        return crossing
    }
    if {$end_cell eq "brc_lane"} {
        return lane_input
    }
    return same_clock
}

# What the clocks add to the hold requirement: the capture clock's arrival
# with uncertainty and pessimism removal, less the launch register's early
# clock arrival. The data path must cover this plus the library hold time.
# A path from a port has no launch register and gets none.
proc clock_term {path_end path start} {
    if {[$start is_top_level_port]} {
        return -
    }
    set pins [$path pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {$clock_pin eq ""} {
        fail "no clock pin ahead of [get_full_name $start]"
    }
    set launch [sta::vertex_worst_arrival_path [lindex [$clock_pin vertices] 0] min]
    set required [expr {[$path_end data_required_time] - [$path_end margin]}]
    return [format %.1f [sta::time_sta_ui [expr {$required - [$launch arrival]}]]]
}

proc census_paths {} {
    require {CENSUS_LEVEL CENSUS_MODE CENSUS_OUT}
    switch -- $::env(CENSUS_LEVEL) {
        lane {lane_session}
        top {top_session}
        default {fail "CENSUS_LEVEL must be lane or top, not $::env(CENSUS_LEVEL)"}
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set out [open $::env(CENSUS_OUT).tmp w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_hold_buffer $name]} continue
        incr count
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        if {[llength $input] != 1} {
            fail "$name ([$master getName]) has [llength $input] inputs"
        }
        set ends [find_timing_paths -through $input -path_delay min -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $out [join [list $name [$master getName] $area $::env(CENSUS_MODE) none - - untimed - - - -] \t]
            continue
        }
        set path_end [lindex $ends 0]
        set path [$path_end path]
        set start [[$path start_path] pin]
        set end [$path_end pin]
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
        set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
        set kind [endpoint_kind $start $end $launch $capture]
        set margin [sta::time_sta_ui [$path_end margin]]
        set clock_term [clock_term $path_end $path $start]
        puts $out [join [list $name [$master getName] [format %.5f $area] $::env(CENSUS_MODE) \
                             [format %.1f [sta::time_sta_ui [$path_end slack]]] \
                             $launch $capture $kind [get_full_name $start] [get_full_name $end] \
                             $clock_term [format %.1f $margin]] \t]
    }
    close $out
    if {$count == 0} {
        fail "no hold buffer (hold<number>) in $::env(CENSUS_DB)"
    }
    file rename -force $::env(CENSUS_OUT).tmp $::env(CENSUS_OUT)
    puts "hold census: $count hold buffers, $::env(CENSUS_LEVEL) $::env(CENSUS_MODE), $::env(CENSUS_OUT)"
}

# CENSUS TABLE
# Each buffer is counted once, in the mode whose path through it has the
# smaller hold slack. At the top, the earliest database in CENSUS_ORIGINS
# that holds a buffer names the round that added it.
proc read_paths {file} {
    if {![file exists $file]} {
        fail "no path list at $file"
    }
    set rows {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 12} {
            fail "unparsed line in $file: $line"
        }
        dict set rows [lindex $fields 0] $fields
    }
    close $handle
    return $rows
}

proc hold_buffer_names {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[is_hold_buffer [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

proc median {values} {
    set values [lsearch -all -inline -not -exact $values -]
    set values [lsearch -all -inline -not -exact $values none]
    if {![llength $values]} {
        return -
    }
    set values [lsort -real $values]
    return [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
}

proc census_table {} {
    require {CENSUS_FUNC CENSUS_SHIFT CENSUS_REPORT CENSUS_TITLE}
    set func [read_paths $::env(CENSUS_FUNC)]
    set shift [read_paths $::env(CENSUS_SHIFT)]
    if {[lsort [dict keys $func]] ne [lsort [dict keys $shift]]} {
        fail "the two modes list different hold buffers"
    }

    set origins {}
    if {[info exists ::env(CENSUS_ORIGINS)]} {
        foreach {label file} $::env(CENSUS_ORIGINS) {
            if {![file exists $file]} {
                fail "no database at $file"
            }
            lappend origins $label [hold_buffer_names $file]
        }
    }

    set kinds {sram crossing scan port lane_input same_clock untimed}
    set buffers {}
    foreach name [dict keys $func] {
        set chosen [dict get $func $name]
        set other [dict get $shift $name]
        set slack [lindex $chosen 4]
        set other_slack [lindex $other 4]
        if {$slack eq "none" || ($other_slack ne "none" && $other_slack < $slack)} {
            set chosen $other
        }
        lassign $chosen - master area mode slack launch capture kind - - clock_term margin
        if {[lsearch -exact $kinds $kind] < 0} {
            fail "$name has an unknown kind $kind"
        }
        set origin -
        foreach {label names} $origins {
            if {[dict exists $names $name]} {
                set origin $label
                break
            }
        }
        if {[llength $origins] && $origin eq "-"} {
            fail "$name is in none of the databases of CENSUS_ORIGINS"
        }
        lappend buffers [dict create name $name area $area mode $mode slack $slack launch $launch \
                             capture $capture kind $kind clock_term $clock_term margin $margin origin $origin]
    }

    set report [open $::env(CENSUS_REPORT) w]
    puts $report "$::env(CENSUS_TITLE): [llength $buffers] hold buffers, fast corner"

    # By endpoint kind
    puts $report ""
    puts $report [format "%-12s %6s %6s %6s %9s %9s %9s %9s %9s" \
                      kind func shift total area_um2 min_slack slack clocks lib_hold]
    set total_area 0.0
    foreach kind $kinds {
        set count {func 0 shift 0}
        set area 0.0
        set columns {slack {} clock_term {} margin {}}
        foreach buffer $buffers {
            if {[dict get $buffer kind] ne $kind} continue
            dict incr count [dict get $buffer mode]
            set area [expr {$area + [dict get $buffer area]}]
            foreach column [dict keys $columns] {
                dict lappend columns $column [dict get $buffer $column]
            }
        }
        set total [expr {[dict get $count func] + [dict get $count shift]}]
        if {$total == 0} continue
        set total_area [expr {$total_area + $area}]
        set slacks [lsearch -all -inline -not -exact [dict get $columns slack] none]
        set lowest [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
        puts $report [format "%-12s %6d %6d %6d %9.2f %9s %9s %9s %9s" $kind \
                          [dict get $count func] [dict get $count shift] $total $area $lowest \
                          [median [dict get $columns slack]] [median [dict get $columns clock_term]] \
                          [median [dict get $columns margin]]]
    }
    puts $report [format "%-12s %6s %6s %6d %9.2f" all "" "" [llength $buffers] $total_area]

    # By mode and clock pair
    set pairs {}
    foreach buffer $buffers {
        set key [list [dict get $buffer mode] [dict get $buffer launch] [dict get $buffer capture]]
        dict lappend pairs $key $buffer
    }
    puts $report ""
    puts $report [format "%-6s %-8s %-8s %6s %9s %9s %9s" mode launch capture count area_um2 clocks lib_hold]
    foreach key [lsort [dict keys $pairs]] {
        set group [dict get $pairs $key]
        set area [tcl::mathop::+ {*}[lmap buffer $group {dict get $buffer area}]]
        puts $report [format "%-6s %-8s %-8s %6d %9.2f %9s %9s" {*}$key [llength $group] $area \
                          [median [lmap buffer $group {dict get $buffer clock_term}]] \
                          [median [lmap buffer $group {dict get $buffer margin}]]]
    }

    # By the database that first holds them
    if {[llength $origins]} {
        puts $report ""
        puts $report [format "%-12s%s%9s" added_by [join [lmap kind $kinds {format %11s $kind}] ""] area_um2]
        foreach {label names} $origins {
            set row [format "%-12s" $label]
            set area 0.0
            foreach kind $kinds {
                set count 0
                foreach buffer $buffers {
                    if {[dict get $buffer kind] eq $kind && [dict get $buffer origin] eq $label} {
                        incr count
                        set area [expr {$area + [dict get $buffer area]}]
                    }
                }
                append row [format "%11d" $count]
            }
            puts $report [format "%s%9.2f" $row $area]
        }
    }
    close $report
    puts [exec cat $::env(CENSUS_REPORT)]
}

if {[info exists ::env(CENSUS_STEP)] && $::env(CENSUS_STEP) eq "table"} {
    census_table
} else {
    census_paths
}
