foreach name {TOP_ODB TOP_SPEF TOP_SDC TOP_LANE_VIEWS TOP_LIBERTY COMPARE_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_compare: $name is not set"
    }
}
set lane_lib $::env(TOP_LANE_VIEWS)/brc_lane_slow.lib
foreach file [list $::env(TOP_ODB) $::env(TOP_SPEF) $::env(TOP_SDC) $lane_lib $::env(TOP_LIBERTY)] {
    if {![file exists $file]} {
        error "handoff_compare: $file does not exist"
    }
}

# ROUTED TOP AT SS
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {![string match "*250407*" $file]} {
            read_liberty $file
        }
    }
}
read_liberty $lane_lib
read_db $::env(TOP_ODB)

# The block's functional constraints with their derates, and without the
# port driver, as the views were written.
set report $::env(COMPARE_REPORT)
file mkdir [file dirname $report]
set sdc [file rootname $report].sdc
set source [open $::env(TOP_SDC)]
set copy [open $sdc w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_spef $::env(TOP_SPEF)
read_sdc $sdc
read_spef $::env(TOP_SPEF)

# LIBERTY ARCS
# {pin {related type table} values}, and the load index of the tables
set stream [open $::env(TOP_LIBERTY)]
set text [read $stream]
close $stream
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> loads]} {
    error "handoff_compare: no load template in $::env(TOP_LIBERTY)"
}
set loads [split [string map {" " ""} $loads] ,]

proc liberty_arc {port type table} {
    set start [string first "pin(\"$port\") \{" $::text]
    if {$start < 0} {
        error "handoff_compare: no pin $port in $::env(TOP_LIBERTY)"
    }
    set end [string first "\n    pin(" $::text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $::text]
    }
    set block [string range $::text $start $end]
    set pattern [string map [list TYPE $type TABLE $table] {timing_type : TYPE;(?:(?!timing\(\)).)*?TABLE\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]+)"\)}]
    if {![regexp $pattern $block -> values]} {
        error "handoff_compare: no $type $table arc at $port in $::env(TOP_LIBERTY)"
    }
    return [split [string map {" " ""} $values] ,]
}

# Linear between the two load points around the load, as OpenSTA reads a
# one-dimensional table
proc at_load {values load} {
    for {set index 1} {$index < [llength $::loads]} {incr index} {
        set high [lindex $::loads $index]
        if {$load <= $high || $index == [llength $::loads] - 1} {
            set low [lindex $::loads [expr {$index - 1}]]
            set fraction [expr {($load - $low) / ($high - $low)}]
            set first [lindex $values [expr {$index - 1}]]
            return [expr {$first + $fraction * ([lindex $values $index] - $first)}]
        }
    }
}

# ROUTED FIGURES
# Setup and hold at an input as write_timing_model forms them: data delay
# from the pin, capture clock latency and the register's margin, here with
# the block's derates. An output's figure is its latest arrival from the
# clock pin's rising edge at the constraints' 5 fF.
set load 5.0
set rows {}
set paths_file [file rootname $report].paths
close [open $paths_file w]

proc input_row {port clock edge} {
    set through [get_ports $port]
    foreach {side type} {max setup_rising min hold_rising} {
        set path_end [lindex [find_timing_paths -from $through -${edge}_through $through -path_delay $side \
                                  -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            error "handoff_compare: no $side path from $port ($edge)"
        }
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin [sta::time_sta_ui [$path_end margin]]
        set routed [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        set liberty [liberty_arc $port $type ${edge}_constraint]
        lappend ::rows [list $port "[lindex [split $type _] 0] $edge, $clock" $liberty $routed]
        report_checks -from $through -${edge}_through $through -path_delay $side -format full_clock_expanded \
            -digits 2 >> $::paths_file
    }
}

proc output_row {port clock} {
    foreach edge {rise fall} {
        set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                                  -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            error "handoff_compare: no path to $port ($edge)"
        }
        set routed [get_property [lindex [get_property $path_end points] end] arrival]
        set liberty [at_load [liberty_arc $port rising_edge cell_$edge] $::load]
        lappend ::rows [list $port "clock to $edge, $clock" $liberty $routed]
        report_checks -${edge}_to [get_ports $port] -path_delay max -format full_clock_expanded \
            -digits 2 >> $::paths_file
    }
}

foreach {port clock} {band0_data[0] clk_s band3_ovr clk_s rst_n clk_s pwdata[0] pclk psel pclk} {
    foreach edge {rise fall} {
        input_row $port $clock $edge
    }
}
foreach {port clock} {trig_data[0] clk_h trig_phase clk_h acq_data[0] clk_q acq_data[191] clk_q acq_phase clk_q
                      prdata[0] pclk pready pclk} {
    output_row $port $clock
}

set stream [open $report w]
puts $stream "handoff_compare: SS, [file tail $::env(TOP_LIBERTY)] against [file tail $::env(TOP_ODB)] with [file tail $::env(TOP_SPEF)]"
puts $stream [format "%-14s %-22s %10s %10s %10s" port arc liberty routed difference]
foreach row $rows {
    lassign $row port arc liberty routed
    puts $stream [format "%-14s %-22s %10.1f %10.1f %+10.1f" $port $arc $liberty $routed [expr {$liberty - $routed}]]
}
close $stream
puts [exec cat $report]
