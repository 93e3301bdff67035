foreach name {HANDOFF_VIEWS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_lef: $name is not set"
    }
}
set views $::env(HANDOFF_VIEWS)
set abstracts [list brc_lane $views/brc_lane/brc_lane.lef metope_brc $views/metope_brc/metope_brc.lef]
foreach {name file} $abstracts {
    if {![file exists $file]} {
        error "handoff_lef: $file does not exist"
    }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach {name file} $abstracts {
    read_lef $file
}

# Each abstract must give its block, with signal pins and both supplies.
set database [ord::get_db]
set units [[$database getTech] getDbUnitsPerMicron]
foreach {name file} $abstracts {
    set master [$database findMaster $name]
    if {$master eq "NULL"} {
        error "handoff_lef: $file holds no macro $name"
    }
    if {![$master isBlock]} {
        error "handoff_lef: $name in $file is not a block"
    }
    set signals 0
    set supplies {}
    foreach terminal [$master getMTerms] {
        set type [$terminal getSigType]
        if {$type in {POWER GROUND}} {
            lappend supplies [$terminal getName]
        } else {
            incr signals
        }
        if {[llength [$terminal getMPins]] == 0} {
            error "handoff_lef: pin [$terminal getName] of $name has no shape"
        }
    }
    if {$signals == 0 || [lsort $supplies] ne {VDD VSS}} {
        error "handoff_lef: $name has $signals signal pins and supplies {$supplies}"
    }
    puts [format "handoff_lef: %s %.3f x %.3f um, %d signal pins, %s" $name \
              [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
              $signals [join $supplies " and "]]
}
