# VIEW_LANE_NETLIST selects flat timing, in an sta session, of the top's
# netlist with the lane's netlist linked into every lane instance and one
# SPEF of both levels in VIEW_SPEF. Otherwise the routed database is timed
# in OpenROAD with the lanes' views.
set flat [expr {[info exists ::env(VIEW_LANE_NETLIST)] && $::env(VIEW_LANE_NETLIST) ne ""}]
set design_files [expr {$flat ? {VIEW_NETLIST VIEW_LANE_NETLIST} : {VIEW_ODB}}]
foreach name [list VIEW_BLOCK VIEW_CORNER VIEW_LIBS VIEW_SPEF VIEW_SDC VIEW_DIR VIEW_WORK VIEW_CLOCKS {*}$design_files] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "block_views: $name is not set"
    }
}
foreach file [list {*}[lmap name $design_files {set ::env($name)}] $::env(VIEW_SPEF) $::env(VIEW_SDC) {*}$::env(VIEW_LIBS)] {
    if {![file exists $file]} {
        error "block_views: $file does not exist"
    }
}
set block $::env(VIEW_BLOCK)
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $directory $work

# VIEW_CLOCKS pairs each clock with the block pin that its arcs refer to,
# for example clk_h clk_s where clk_h is divided from clk_s inside.
set clock_pins $::env(VIEW_CLOCKS)
set free_ports [expr {[info exists ::env(VIEW_FREE)] ? $::env(VIEW_FREE) : ""}]
set skipped [expr {[info exists ::env(VIEW_SKIP)] ? $::env(VIEW_SKIP) : ""}]

# INDEX
# Clock pin slew, data pin slew and output load of the tables. The data
# slews reach the 320 ps limit of every input, and lie closer from 60 to
# 250 ps, where the top delivers the lanes' reset and control inputs (132 ps
# at rst_h_n on rebuild_7).
set clock_slews {5 20 50 100}
set data_slews {5 15 30 60 90 120 160 200 250 320}
set loads {1.44 2.88 5.76 11.52 17.28 23.04 34.56 46.08 69.12 92.16}
if {[llength $data_slews] != [llength $loads]} {
    error "block_views: each pass steps data slew and load together, so both lists need one length"
}

# ONE CORNER
# With several corners loaded, the fast view takes the slow corner's
# delays, so each corner is written in a session of its own.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(VIEW_LANE_NETLIST)
    read_verilog $::env(VIEW_NETLIST)
    if {![link_design $block]} {
        error "block_views: $block does not link"
    }
    set lanes [get_cells -quiet -filter "ref_name == brc_lane" *]
    if {![llength $lanes]} {
        error "block_views: $::env(VIEW_NETLIST) holds no brc_lane instance"
    }
    foreach lane $lanes {
        if {![llength [get_cells -quiet [get_full_name $lane]/*]]} {
            error "block_views: [get_full_name $lane] is empty, so the lane netlist did not link into it"
        }
    }
} else {
    read_db $::env(VIEW_ODB)
}

# CONSTRAINTS
# The block's constraints keep their clocks, derates and case analysis.
# Port delays, the port driver and uncertainty are left out, since each
# arc is measured from the pin with ideal edges and the user's timing adds
# its own. The divider lag that the lane's constraints put on clk_h and
# clk_q is the top's and is taken off.
set sdc $work/${block}_views_$corner.sdc
set source [open $::env(VIEW_SDC)]
set copy [open $sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    error "block_views: no port delay or driver line to leave out of $::env(VIEW_SDC)"
}

set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
unset_clock_latency -source [all_clocks]
foreach port $free_ports {
    unset_case_analysis [get_ports $port]
}

# FLAT DESIGN CHECKS
# The top's constraints leave the SRAMs' derate to the lane's, which the
# flat design does not read, so it is applied here as the lane applies it.
# Every driver with a load must be annotated in full, or the lanes' wires
# would be timed as pin loads alone.
if {$flat} {
    set srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64}]
    if {![llength $srams]} {
        error "block_views: no SRAM Liberty view in VIEW_LIBS"
    }
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams

    set annotation_file $work/${block}_views_$corner.annotation
    report_parasitic_annotation -report_unannotated > $annotation_file
    set stream [open $annotation_file]
    set annotation [read $stream]
    close $stream
    set kind ""
    set missing {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            continue
        }
        if {[regexp {^ (\S+)$} $line -> driver]} {
            if {$kind eq "partially unannotated"} {
                lappend missing $driver
                continue
            }
            set pin [get_pins -quiet $driver]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
                set loaded 0
                if {$net ne "NULL" && [llength $net]} {
                    set loaded [expr {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
                                      || [llength [get_ports -quiet -of_objects $net]]}]
                }
            } else {
                set net [get_nets -quiet $driver]
                set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}]
            }
            if {$loaded} {
                lappend missing $driver
            }
        } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
            error "block_views: unparsed line in $annotation_file: $line"
        }
    }
    if {$kind eq ""} {
        error "block_views: no annotation summary in $annotation_file"
    }
    if {[llength $missing]} {
        error "block_views: [llength $missing] loaded drivers are not fully annotated by $::env(VIEW_SPEF), first [lindex $missing 0]"
    }
}

set liberty $directory/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $liberty.part

set clocks [dict keys $clock_pins]
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[llength [get_ports -quiet $name]]} {
            dict lappend port_clocks $name [get_name $clock]
        }
    }
}
set clock_ports [lsort [dict keys $port_clocks]]
set inputs [lsort [lmap port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    set name
}]]
set outputs [lsort [lmap port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    set name
}]]
puts "block_views: $block $corner, [llength $inputs] inputs, [llength $outputs] outputs, clock ports $clock_ports"

# INPUT CAPACITANCE
# write_timing_model gives an input one capacitance, the largest of its
# loads' and the wire. The kit's cells have a range, and the top's early
# paths take its low end, so a view with one value read the lanes' reset
# inputs up to 5.5 ps late on hold, and through the clock pins the top's
# clk_s tree late on setup at ctl_frame by up to 4.3 ps (views_2). Each
# input and clock pin gets the range of its net: the loads' pin
# capacitance, lowest to highest, and the wire.
set capacitance_ranges {}
set scene [sta::cmd_scene]
foreach port [concat $inputs $clock_ports] {
    set net [get_nets -quiet $port]
    if {[llength $net] != 1} {
        error "block_views: no net named after input $port"
    }
    set range {}
    foreach side {min max} {
        set farads [expr {[$net pin_capacitance $scene $side] + [$net wire_capacitance $scene $side]}]
        lappend range [expr {$farads * 1e15}]
    }
    dict set capacitance_ranges $port $range
}

# MEASUREMENT
# Every input takes an input delay of 0 and every output an output delay of
# 0 on the clock of the arcs' pin, and one clock of the block at a time is
# timed against it, with false paths to and from the others. A divided
# clock rises with its source at time 0, so the relation is the source's
# period. A pin's slack then holds its arc: setup is the period less the
# late slack, hold the early slack negated, an output's latest arrival the
# period less its late slack and its earliest the early slack. Check arcs
# are measured with the block's derates and delay arcs without them,
# because the user's 5% derate on cell delays reaches only those.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set measured {}
proc record {key value} {
    dict lappend ::measured $key $value
}

proc measure_pass {clock period kind} {
    foreach clock_slew $::clock_slews {
        set_input_transition $clock_slew [get_ports $::clock_ports]
        # After a new slew at a clock pin OpenSTA keeps the generated clocks'
        # latency from the first timing update, so the arrivals are computed
        # again for every clock slew.
        sta::arrivals_invalid
        for {set index 0} {$index < [llength $::loads]} {incr index} {
            set_input_transition [lindex $::data_slews $index] [get_ports $::inputs]
            set_load [lindex $::loads $index] [get_ports $::outputs]
            if {$kind eq "checks"} {
                foreach port $::inputs {
                    if {"$port:$clock" in $::skipped} continue
                    set object [get_ports $port]
                    foreach edge {rise fall} {
                        set late [get_property $object slack_max_$edge]
                        set early [get_property $object slack_min_$edge]
                        record [list $port $clock setup $edge $clock_slew $index] \
                            [expr {[finite $late] ? $period - $late : "none"}]
                        record [list $port $clock hold $edge $clock_slew $index] \
                            [expr {[finite $early] ? -$early : "none"}]
                    }
                }
            } else {
                foreach port $::outputs {
                    set object [get_ports $port]
                    foreach edge {rise fall} {
                        set late [get_property $object slack_max_$edge]
                        set early [get_property $object slack_min_$edge]
                        record [list $port $clock late $edge $clock_slew $index] \
                            [expr {[finite $late] ? $period - $late : "none"}]
                        record [list $port $clock early $edge $clock_slew $index] \
                            [expr {[finite $early] ? $early : "none"}]
                        record [list $port $clock late_slew $edge $clock_slew $index] \
                            [get_property $object slew_max_$edge]
                    }
                }
            }
        }
    }
}

set start [clock seconds]
set clock_names [lmap item [all_clocks] {get_name $item}]
foreach kind {checks delays} {
    if {$kind eq "delays"} {
        unset_timing_derate
    }
    foreach clock $clocks {
        set related [dict get $clock_pins $clock]
        if {![dict exists $port_clocks $related] || [llength [dict get $port_clocks $related]] != 1} {
            error "block_views: the arcs' pin $related of $clock must carry exactly one clock"
        }
        set reference [dict get $port_clocks $related]
        set others [lsearch -all -inline -not -exact $clock_names $clock]
        set period [get_property [get_clocks $reference] period]
        set_input_delay 0 -clock [get_clocks $reference] [get_ports $inputs]
        set_output_delay 0 -clock [get_clocks $reference] [get_ports $outputs]
        if {[llength $others]} {
            set_false_path -from [get_clocks $reference] -to [get_clocks $others]
            set_false_path -from [get_clocks $others] -to [get_clocks $reference]
        }
        measure_pass $clock $period $kind
        if {[llength $others]} {
            unset_path_exceptions -from [get_clocks $reference] -to [get_clocks $others]
            unset_path_exceptions -from [get_clocks $others] -to [get_clocks $reference]
        }
        unset_input_delay -clock [get_clocks $reference] [get_ports $inputs]
        unset_output_delay -clock [get_clocks $reference] [get_ports $outputs]
        puts "block_views: $kind on $clock against $reference measured, [expr {[clock seconds] - $start}] s"
    }
}

# TABLES
# {pin related type} -> list of rows over the clock slews, or "none"
proc table {port clock type edge} {
    set rows {}
    foreach clock_slew $::clock_slews {
        set row {}
        for {set index 0} {$index < [llength $::loads]} {incr index} {
            set key [list $port $clock $type $edge $clock_slew $index]
            if {![dict exists $::measured $key]} {
                return none
            }
            set values [dict get $::measured $key]
            set value [lindex $values 0]
            if {$value eq "none"} {
                return none
            }
            lappend row $value
        }
        lappend rows $row
    }
    return $rows
}

proc merge {first second side} {
    if {$first eq "none"} {
        return $second
    }
    if {$second eq "none"} {
        return $first
    }
    set rows {}
    foreach row_a $first row_b $second {
        lappend rows [lmap a $row_a b $row_b {expr {$side eq "max" ? max($a, $b) : min($a, $b)}}]
    }
    return $rows
}

# A port that case analysis holds (test_mode, for example) has no arcs.
set arcs {}
set constant {}
foreach port $inputs {
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    if {$value in {0 1}} {
        lappend constant $port
        continue
    }
    foreach clock $clocks {
        set related [dict get $clock_pins $clock]
        foreach type {setup hold} {
            foreach edge {rise fall} {
                set rows [table $port $clock $type $edge]
                set key [list $port $related $type $edge]
                set old [expr {[dict exists $arcs $key] ? [dict get $arcs $key] : "none"}]
                dict set arcs $key [merge $old $rows max]
            }
        }
    }
}
foreach port $outputs {
    foreach clock $clocks {
        set related [dict get $clock_pins $clock]
        foreach edge {rise fall} {
            foreach {type side} {late max early min late_slew max} {
                set rows [table $port $clock $type $edge]
                set key [list $port $related $type $edge]
                set old [expr {[dict exists $arcs $key] ? [dict get $arcs $key] : "none"}]
                dict set arcs $key [merge $old $rows $side]
            }
        }
    }
}
puts "block_views: held by case analysis, no arcs: [join $constant {, }]"

# EARLY DERATE
# A clock-to-output arc holds one table, and OpenSTA times both early and
# late paths on the first arc of a pin, so the arcs take the latest arrival.
# The earliest comes some 3 to 5% sooner, because the kit's pin capacitance
# is smaller for early paths and some outputs have a shorter path as well.
# The user's early derate on the block's delay arcs, VIEW_EARLY_DERATE, must
# therefore bring every latest arrival down to the earliest one with its 5%
# early derate, or the view would be optimistic for hold.
set early_derate [expr {[info exists ::env(VIEW_EARLY_DERATE)] ? $::env(VIEW_EARLY_DERATE) : 0.90}]
set needed 1.0
set needed_at ""
dict for {key rows} $arcs {
    lassign $key port related type edge
    if {$type ne "early" || $rows eq "none"} continue
    foreach row $rows row_late [dict get $arcs [list $port $related late $edge]] {
        foreach value $row value_late $row_late {
            set ratio [expr {0.95 * $value / $value_late}]
            if {$ratio < $needed} {
                set needed $ratio
                set needed_at "$port $edge"
            }
        }
    }
}
puts [format "block_views: early derate on the delay arcs at most %.4f (%s), documented %.2f" $needed $needed_at $early_derate]
if {$needed < $early_derate} {
    error "block_views: the early derate of $early_derate leaves $needed_at optimistic for hold, it needs [format %.4f $needed]"
}

# LIBERTY
# The model written before the measurement gives the library, the pins,
# their capacitance and the buses, and the clock pins' insertion delays,
# which the top's clock tree reads. Its other arcs are replaced by the
# tables measured above.
set stream [open $liberty.part]
set text [read $stream]
close $stream

proc number_list {values} {
    return [join [lmap value $values {format %.4f $value}] ", "]
}

proc table_group {indent name template rows} {
    set lines [list "$indent$name\($template\) \{"]
    lappend lines "$indent  values([join [lmap row $rows {string cat \" [number_list $row] \"}] ", \\\n$indent         "]);"
    lappend lines "$indent\}"
    return [join $lines \n]
}

proc index_line {indent name values} {
    return "$indent$name\(\"[number_list $values]\"\);"
}

# Data slews stand for the load columns' index, one to one.
set templates [join [list \
    "  lu_table_template(view_constraint) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    [index_line "    " index_1 $clock_slews] \
    [index_line "    " index_2 $data_slews] \
    "  \}" \
    "  lu_table_template(view_delay) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    [index_line "    " index_1 $clock_slews] \
    [index_line "    " index_2 $loads] \
    "  \}"] \n]
if {![regsub {\n(\s*)time_unit\s*:\s*"1ps"\s*;} $text "&\n\\1default_max_transition : 320;" text]} {
    error "block_views: no 1ps time_unit line in $liberty.part"
}
if {![regsub {\n\s*lu_table_template\(template_1\)} $text "\n$templates&" text]} {
    error "block_views: no table template in $liberty.part"
}

# The netlist has no supply ports, so the flat model lacks the VDD and VSS
# pins that the database gives. They are added as OpenROAD writes them, to
# keep the pins of the Liberty and the LEF the same.
if {$flat && ![regexp {pin\("VDD"\)} $text]} {
    set supplies [join [lmap supply {VSS VDD} {
        string cat "\\1pin(\"$supply\") \{\n\\1  direction : input;\n\\1  capacitance : 0.0000;\n\\1\}"
    }] \n]
    if {![regsub {\n(\s*)is_macro_cell\s*:\s*true\s*;} $text "&\n$supplies" text]} {
        error "block_views: no is_macro_cell line in $liberty.part"
    }
}

proc pin_groups {port} {
    set groups {}
    set indent "      "
    foreach related [lsort -unique [dict values $::clock_pins]] {
        if {$port in $::inputs} {
            foreach type {hold setup} {
                set tables {}
                foreach edge {rise fall} {
                    set key [list $port $related $type $edge]
                    if {![dict exists $::arcs $key]} continue
                    set rows [dict get $::arcs $key]
                    if {$rows ne "none"} {
                        lappend tables [table_group "$indent  " ${edge}_constraint view_constraint $rows]
                    }
                }
                if {[llength $tables]} {
                    lappend groups [join [list "${indent}timing() \{" "$indent  related_pin : \"$related\";" \
                                              "$indent  timing_type : ${type}_rising;" {*}$tables "$indent\}"] \n]
                }
            }
        } elseif {$port in $::outputs} {
            set tables {}
            foreach edge {rise fall} {
                set key [list $port $related late $edge]
                if {![dict exists $::arcs $key] || [dict get $::arcs $key] eq "none"} continue
                lappend tables [table_group "$indent  " cell_$edge view_delay [dict get $::arcs $key]]
                lappend tables [table_group "$indent  " ${edge}_transition view_delay \
                                    [dict get $::arcs [list $port $related late_slew $edge]]]
            }
            if {[llength $tables]} {
                lappend groups [join [list "${indent}timing() \{" "$indent  related_pin : \"$related\";" \
                                          "$indent  timing_type : rising_edge;" {*}$tables "$indent\}"] \n]
            }
        }
    }
    return $groups
}

# Each pin group loses its timing groups and gets the new ones before its
# closing brace. Every signal input also takes the kit's 320 ps slew limit,
# because each meets kit cells inside and write_timing_model gives none.
set result {}
set pin ""
set pin_depth 0
set depth 0
set skip_depth -1
set written 0
foreach line [split $text \n] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth >= 0} {
        incr depth [expr {$opens - $closes}]
        if {$depth <= $skip_depth} {
            set skip_depth -1
        }
        continue
    }
    if {$pin ne "" && $pin ni $clock_ports && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set skip_depth $depth
        incr depth [expr {$opens - $closes}]
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
        set pin_depth $depth
        lappend result $line
        if {$pin in $::inputs || $pin in $clock_ports} {
            regexp {^(\s*)} $line -> lead
            lappend result "$lead  max_transition : 320;"
        }
        if {$pin in $::inputs || $pin in $clock_ports} {
            lassign [dict get $capacitance_ranges $pin] low high
            foreach edge {rise fall} {
                lappend result [format "%s  %s_capacitance_range (%.4f, %.4f);" $lead $edge $low $high]
            }
        }
        incr depth [expr {$opens - $closes}]
        continue
    }
    incr depth [expr {$opens - $closes}]
    if {$pin ne "" && $depth == $pin_depth} {
        foreach group [pin_groups $pin] {
            lappend result $group
            incr written
        }
        set pin ""
    }
    lappend result $line
}
if {$depth != 0} {
    error "block_views: unbalanced braces in $liberty.part"
}
set stream [open $liberty.part w]
puts $stream [join $result \n]
close $stream
file rename -force $liberty.part $liberty
puts "block_views: wrote $liberty, $written timing groups, [expr {[clock seconds] - $start}] s"

# The top's flat session has no database, so its abstract is written by
# block_abstract.tcl.
if {!$flat && $corner eq "slow"} {
    set lef $directory/$block.lef
    write_abstract_lef -bloat_occupied_layers $lef.part
    file rename -force $lef.part $lef
    puts "block_views: wrote $lef"
}
