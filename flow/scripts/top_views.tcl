foreach name {TOP_ODB TOP_SPEF TOP_SDC TOP_CORNER TOP_LANE_VIEWS TOP_VIEW_DIR TOP_VIEW_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "top_views: $name is not set"
    }
}
if {![dict exists {slow SS typical TT fast FF} $::env(TOP_CORNER)]} {
    error "top_views: TOP_CORNER must be slow, typical or fast, not $::env(TOP_CORNER)"
}
set corner $::env(TOP_CORNER)
set directory $::env(TOP_VIEW_DIR)
set lane_lib $::env(TOP_LANE_VIEWS)/brc_lane_$corner.lib
foreach file [list $::env(TOP_ODB) $::env(TOP_SPEF) $::env(TOP_SDC) $lane_lib] {
    if {![file exists $file]} {
        error "top_views: $file does not exist"
    }
}

# ONE CORNER
# With several corners in one session, write_timing_model gives every view the
# slow corner's clock-to-output, so each corner has a session of its own.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set letter [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach file [glob $platform/asap7sc7p5t_*_${vt}_${letter}_nldm_*.lib*] {
        if {![string match "*250407*" $file]} {
            read_liberty $file
        }
    }
}
read_liberty $lane_lib
read_db $::env(TOP_ODB)

# CONSTRAINTS
# The functional constraints without the port driver, which
# write_timing_model would count into every arc. The divider delay of clk_h
# and clk_q is the block's own and stays in the view.
file mkdir $directory $::env(TOP_VIEW_WORK)
set sdc $::env(TOP_VIEW_WORK)/metope_brc_views_$corner.sdc
set source [open $::env(TOP_SDC)]
set copy [open $sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    error "top_views: no set_driving_cell line in $::env(TOP_SDC)"
}

set ::clock_tree_built 1
read_spef $::env(TOP_SPEF)
read_sdc $sdc
read_spef $::env(TOP_SPEF)

# VIEWS
# Each file is written under a temporary name and then renamed, so that a
# failed session leaves no view behind.
set liberty $directory/metope_brc_$corner.lib
write_timing_model -library_name metope_brc_$corner -cell_name metope_brc $liberty.part
if {$corner eq "slow"} {
    set lef $directory/metope_brc.lef
    write_abstract_lef -bloat_occupied_layers $lef.part
    file rename -force $lef.part $lef
    puts "top_views: wrote $lef"
}

set stream [open $liberty.part]
set text [read $stream]
close $stream

# PINS OF THE MODEL
# {name {direction D arcs {{related type table} values ...}}}
proc model_pins {text} {
    set pins {}
    set starts [regexp -all -indices -inline {\n\s*pin\("[^"]+"\) \{} $text]
    lappend starts [list [string length $text] 0]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set first [lindex $starts $index 0]
        set last [lindex $starts [expr {$index + 1}] 0]
        set block [string range $text $first [expr {$last - 1}]]
        regexp {pin\("([^"]+)"\)} $block -> name
        regexp {direction : (\w+);} $block -> direction
        set arcs {}
        set related ""
        set type ""
        set table ""
        foreach line [split $block \n] {
            if {[regexp {related_pin : "([^"]+)"} $line -> related]} continue
            if {[regexp {timing_type : (\w+)} $line -> type]} continue
            if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} continue
            if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
                set table ""
                continue
            }
            if {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
                dict set arcs [list $related $type $table] [split [string map {" " ""} $values] ,]
                set table ""
            }
        }
        dict set pins $name [dict create direction $direction arcs $arcs]
    }
    return $pins
}

set pins [model_pins $text]
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> loads]} {
    error "top_views: no load template in $liberty.part"
}
set loads [split [string map {" " ""} $loads] ,]

# DIVIDED CLOCK ARCS
# write_timing_model refers an arc only to a clock defined on a port, so
# every port on clk_h or clk_q (trig_*, acq_*, the lane chains' scan_out,
# scan chains 17 and 18) came out without one. Those arcs are measured here
# from the clk_s pin, at whose rising edges both divided clocks rise. The
# measurement is the tool's, nominal without the derates, and is checked
# against every arc that the tool did write. Note that a chip's timing sees
# these outputs launched at every clk_s edge, where the block launches them
# at every second or fourth.
unset_timing_derate
set clock_pins {clk_s clk_s clk_h clk_s clk_q clk_s pclk pclk}

proc port_vertex {port} {
    return [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
}

# Setup and hold at an input: the largest data delay less capture latency
# plus margin (setup), and capture latency less data delay plus margin (hold).
proc input_checks {port} {
    set checks {}
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -from [get_ports $port] -${edge}_through [get_ports $port] \
                              -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
            if {![$path_end is_check]} continue
            set points [get_property $path_end points]
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set latency [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            set clock [get_property [get_property $path_end endpoint_clock] name]
            set related [dict get $::clock_pins $clock]
            if {[$path_end min_max] eq "max"} {
                set key [list $related setup_rising ${edge}_constraint]
                set value [expr {$data - $latency + $margin}]
            } else {
                set key [list $related hold_rising ${edge}_constraint]
                set value [expr {$latency - $data + $margin}]
            }
            if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
                dict set checks $key $value
            }
        }
    }
    return $checks
}

# Latest arrival and its slew at an output, at the load now set. The
# launching edge is the first one, at time 0.
proc output_delays {port} {
    set delays {}
    set vertex [port_vertex $port]
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to [get_ports $port] \
                              -path_delay max -group_path_count 10 -endpoint_path_count 1] {
            set clock [get_property $path_end startpoint_clock]
            if {$clock eq ""} continue
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            set related [dict get $::clock_pins [get_property $clock name]]
            set key [list $related rising_edge cell_$edge]
            if {![dict exists $delays $key] || $arrival > [lindex [dict get $delays $key] 0]} {
                dict set delays $key [list $arrival [sta::time_sta_ui [$vertex slew $edge max]]]
            }
        }
    }
    return $delays
}

set outputs {}
set inputs {}
dict for {name pin} $pins {
    if {$name in {VDD VSS clk_s pclk}} continue
    if {[dict get $pin direction] eq "output"} {
        lappend outputs $name
    } else {
        lappend inputs $name
    }
}

set measured {}
foreach port $inputs {
    dict set measured $port [input_checks $port]
}
foreach port $outputs {
    dict set measured $port {}
}
foreach load $loads {
    set_load $load [get_ports $outputs]
    sta::delays_invalid
    foreach port $outputs {
        dict for {key delay} [output_delays $port] {
            set figures {}
            if {[dict exists $measured $port $key]} {
                set figures [dict get $measured $port $key]
            }
            dict set measured $port $key [linsert $figures end $delay]
        }
    }
}

# METHOD CHECK
set tolerance 1.0
set compared 0
set worst 0.0
set worst_at ""
foreach port [concat $inputs $outputs] {
    set own [dict get $measured $port]
    dict for {key values} [dict get $pins $port arcs] {
        if {![dict exists $own $key]} {
            error "top_views: the tool wrote $key at $port, which was not measured here"
        }
        set mine [dict get $own $key]
        set index 0
        foreach value $values {
            set figure [lindex $mine $index]
            if {[dict get $pins $port direction] eq "output"} {
                set figure [lindex $figure 0]
            }
            incr index
            set difference [expr {abs($value - $figure)}]
            incr compared
            if {$difference > $worst} {
                set worst $difference
                set worst_at "$port [lindex $key 1] [lindex $key 2]"
            }
        }
    }
}
puts [format "top_views: %d tool arc values measured again, largest difference %.2f ps (%s)" $compared $worst $worst_at]
if {$compared == 0 || $worst > $tolerance} {
    error "top_views: the measurement differs from write_timing_model by more than $tolerance ps"
}

# ADDED ARCS
proc number_list {values} {
    return [join [lmap value $values {format %.5f $value}] ", "]
}

set added 0
set untimed {}
foreach port [concat $inputs $outputs] {
    if {[dict size [dict get $pins $port arcs]] > 0} continue
    set own [dict get $measured $port]
    if {[dict size $own] == 0} {
        lappend untimed $port
        continue
    }
    set groups ""
    foreach related [lsort -unique [lmap key [dict keys $own] {lindex $key 0}]] {
        if {[dict get $pins $port direction] eq "input"} {
            foreach type {hold_rising setup_rising} {
                append groups "      timing() {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
                foreach table {rise_constraint fall_constraint} {
                    if {[dict exists $own [list $related $type $table]]} {
                        set value [format %.5f [dict get $own [list $related $type $table]]]
                        append groups "        $table\(scalar\) {\n          values(\"$value\");\n        }\n"
                    }
                }
                append groups "      }\n"
            }
        } else {
            append groups "      timing() {\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
            foreach edge {rise fall} {
                set key [list $related rising_edge cell_$edge]
                if {![dict exists $own $key]} continue
                set figures [dict get $own $key]
                if {[llength $figures] != [llength $loads]} {
                    error "top_views: $port has [llength $figures] of [llength $loads] loads measured"
                }
                foreach {table column} [list cell_$edge 0 ${edge}_transition 1] {
                    append groups "        $table\(template_1\) {\n"
                    append groups "          index_1(\"[number_list $loads]\");\n"
                    append groups "          values(\"[number_list [lmap figure $figures {lindex $figure $column}]]\");\n"
                    append groups "        }\n"
                }
            }
            append groups "      }\n"
        }
    }
    set start [string first "pin(\"$port\") \{" $text]
    set end [string first "\n" $text [string first "capacitance :" $text $start]]
    set text [string replace $text $end $end "\n[string trimright $groups \n]\n"]
    incr added
}
puts "top_views: arcs added to $added ports; no timing path at [join $untimed {, }]"
foreach port $untimed {
    if {[dict get $pins $port direction] eq "output"} {
        error "top_views: output $port has no timing path"
    }
}

# SLEW LIMIT
# write_timing_model gives the pins no slew limit. Every input meets kit
# cells inside, so the view takes the kit's 320 ps (time unit 1 ps), on each
# signal input and as the library default, which OpenSTA applies to outputs.
if {![regsub {\n(\s*)time_unit\s*:\s*"1ps"\s*;} $text "&\n\\1default_max_transition : 320;" text]} {
    error "top_views: no 1ps time_unit line in $liberty.part"
}
set limited [regsub -all {(\n\s*pin\("([^"]+)"\) \{\n(\s*)direction : input;)} $text "\\1\n\\3max_transition : 320;" text]
set supplies [regsub -all {(\n\s*pin\("(VDD|VSS)"\) \{\n\s*direction : input;)\n\s*max_transition : 320;} $text {\1} text]
if {$limited == 0} {
    error "top_views: no input pin found in $liberty.part"
}
puts "top_views: 320 ps slew limit on [expr {$limited - $supplies}] input pins"

set stream [open $liberty.part w]
puts -nonewline $stream $text
close $stream
file rename -force $liberty.part $liberty
puts "top_views: wrote $liberty"
