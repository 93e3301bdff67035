# Utilization, the same at both levels: standard-cell area over the area of
# the rows that can take cells. Row stretches under a macro or its halo, a
# hard placement blockage or an exclusive region are left out, and so are
# the cells on them. Soft and partial blockages stay in, because repair may
# place cells there. Fill and decap cells are not counted. Taps, endcaps,
# tree, repair, hold and port buffers and ECO repeaters are.

proc utilization_keep_outs {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Length of a row that no keep-out covers, overlaps counted once
proc utilization_free_length {row_box keep_outs} {
    set spans {}
    foreach area $keep_outs {
        lassign $area x0 y0 x1 y1
        if {$y0 >= [$row_box yMax] || $y1 <= [$row_box yMin]} continue
        set left [expr {max($x0, [$row_box xMin])}]
        set right [expr {min($x1, [$row_box xMax])}]
        if {$right > $left} {
            lappend spans [list $left $right]
        }
    }
    set covered 0
    set reach [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        set left [expr {max($left, $reach)}]
        if {$right > $left} {
            incr covered [expr {$right - $left}]
        }
        set reach [expr {max($reach, $right)}]
    }
    return [expr {[$row_box dx] - $covered}]
}

proc utilization_inside {inst keep_outs} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $keep_outs {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Group of a counted cell, for the growth from stage to stage
proc utilization_group {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
        return taps
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^eco[0-9]+_repeater} $name]} {
        return eco_repeaters
    }
    if {[regexp {^(place|wire|split|rebuffer|input|output|port_buffer_)[0-9a-z_]*$} $name]} {
        return repair
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return tree
            }
        }
    }
    return logic
}

proc utilization_figures {block} {
    set dbu [$block getDbUnitsPerMicron]
    set scale [expr {double($dbu) * $dbu}]
    set keep_outs [utilization_keep_outs $block]

    set row_area 0.0
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([utilization_free_length $box $keep_outs]) * [$box dy]}]
        incr rows
    }
    if {$rows == 0 || $row_area <= 0} {
        error "utilization: the block has no rows that can take cells"
    }

    set cell_area 0.0
    set cells 0
    set slvt 0
    set unplaced 0
    set left_out 0
    set groups {taps 0.0 tree 0.0 repair 0.0 hold 0.0 eco_repeaters 0.0 logic 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        if {![$inst isPlaced]} {
            incr unplaced
        } elseif {[utilization_inside $inst $keep_outs]} {
            incr left_out
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
        set cell_area [expr {$cell_area + $area}]
        dict set groups [set group [utilization_group $inst]] [expr {[dict get $groups $group] + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set row_area [expr {$row_area / $scale}]
    return [dict create cells $cells cell_area_um2 $cell_area row_area_um2 $row_area \
                utilization_pct [expr {100.0 * $cell_area / $row_area}] \
                slvt_pct [expr {100.0 * $slvt / max($cells, 1)}] \
                row_segments $rows unplaced $unplaced left_out $left_out groups $groups]
}
