if {![info exists ::env(HANDOFF_VIEWS)] || $::env(HANDOFF_VIEWS) eq ""} {
    error "handoff_liberty: HANDOFF_VIEWS is not set"
}
set views $::env(HANDOFF_VIEWS)

# Every view must give its cell, and every output of the cell must have an
# arc, since write_timing_model leaves out the outputs of a clock that no
# port defines.
foreach block {brc_lane metope_brc} {
    foreach corner {slow typical fast} {
        set file $views/$block/${block}_$corner.lib
        if {![file exists $file]} {
            error "handoff_liberty: $file does not exist"
        }
        set library [read_liberty $file]
        set cell [get_lib_cells -quiet ${block}_$corner/$block]
        if {[llength $cell] == 0} {
            error "handoff_liberty: $file holds no cell $block in library ${block}_$corner"
        }
        set reached {}
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] {
            dict set reached [get_name [$arc_set to]] 1
            incr arcs
        }
        set outputs 0
        set bare {}
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "output" || [$pin is_bus]} continue
            incr outputs
            if {![dict exists $reached [get_name $pin]]} {
                lappend bare [get_name $pin]
            }
        }
        if {[llength $bare] > 0} {
            error "handoff_liberty: [llength $bare] of $outputs outputs in $file have no arc, first [lindex $bare 0]"
        }
        puts "handoff_liberty: $file, $arcs arc sets, all $outputs outputs timed"
    }
}
