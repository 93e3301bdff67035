foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every warning while the SDC is read counts, since the ones that matter here
# (a port, pin, cell or clock that matches nothing) come as warnings.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_quiet
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_quiet $id $message
}
if {[catch {read_sdc $::env(LANE_SDC)} message]} {
    lappend failures "sdc: reading stopped: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_quiet ::sta::sta_warn
foreach warning $::sdc_warnings {
    lappend failures "sdc: $warning"
}

# no input delay, no output delay, multiple clocks, no clock, unconstrained
# endpoints, loops, generated clocks
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend failures "timing: [lindex $problem 0] [lrange $problem 1 10]"
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.001]
proc inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
                  && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}
proc overlap {first second} {
    return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                  && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend failures "macros: the lane has no SRAM"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {![inside $box $core]} {
        lappend failures "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macros: $name is off the manufacturing grid"
    }
    # Turned SRAMs would run their M4 supply pins parallel to the M5 straps.
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macros: $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [$other getBBox]]} {
            lappend failures "macros: $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlap $box [$row getBBox]]} {
            lappend failures "macros: row [$row getName] runs under $name"
            break
        }
    }
}
foreach macro $macros {
    set overlapping 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[overlap [$inst getBBox] [$macro getBBox]]} {
            incr overlapping
        }
    }
    if {$overlapping} {
        lappend failures "macros: $overlapping cells overlap [$macro getName]"
    }
}

# SUPPLIES
# Every supply pin of every cell is on its net, the grid's shapes are one
# piece on each net, and each SRAM supply pin takes vias from the M5 straps.
# Cells are not yet on their rows at global placement, so the grid check
# leaves them out.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "supply: [expr {$unconnected - 10}] more supply pins are not connected"
}

proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "supply: no net $name"
        continue
    }
    if {![llength [$net getBTerms]]} {
        lappend failures "supply: $name has no pin"
    }
    if {[catch {check_power_grid -net $name -floorplanning} message] || !$message} {
        lappend failures "supply: check_power_grid -net $name failed $message"
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set vias 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] && [via_bottom $shape] eq "M4" && [inside $shape $box]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            lappend failures "supply: $name does not reach the pins of [$macro getName]"
        }
    }
}

# VERDICT
foreach failure $failures {
    puts "place_checks: FAIL $failure"
}
if {[llength $failures]} {
    error "place_checks: [llength $failures] failures on $::env(LANE_ODB) with $::env(LANE_SDC)"
}
puts "place_checks: PASS $::env(LANE_ODB) with $::env(LANE_SDC)"
