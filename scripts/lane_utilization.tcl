# Utilization is standard-cell area (taps, endcaps, tree and repair buffers
# included, fill and decap left out) over the area of the rows that can take
# cells. Row stretches under a macro or a hard placement blockage are left out.
# Soft blockages stay in, since repair may place cells there.

proc excluded_cell {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Blocked x intervals, in DBU, that overlap the row's y span
proc blocked_spans {block row_box} {
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend spans [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend spans [$blockage getBBox]
    }
    set found {}
    foreach box $spans {
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
        set left [expr {max([$box xMin], [$row_box xMin])}]
        set right [expr {min([$box xMax], [$row_box xMax])}]
        if {$right > $left} {
            lappend found [list $left $right]
        }
    }
    return $found
}

proc covered_length {spans} {
    set length 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        set left [expr {max($left, $reach)}]
        if {$right > $left} {
            incr length [expr {$right - $left}]
        }
        set reach [expr {max($reach, $right)}]
    }
    return $length
}

proc lane_utilization {block} {
    set dbu [$block getDbUnitsPerMicron]

    set cell_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [excluded_cell $master]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [expr {[$box dx] - [covered_length [blocked_spans $block $box]]}]
        set row_area [expr {$row_area + double($free) * [$box dy]}]
    }
    if {$row_area <= 0} {
        error "utilization: the block has no rows that can take cells"
    }

    set scale [expr {double($dbu) * $dbu}]
    return [dict create cells $cells \
                cell_area_um2 [expr {$cell_area / $scale}] \
                row_area_um2 [expr {$row_area / $scale}] \
                utilization_pct [expr {100.0 * $cell_area / $row_area}] \
                slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
}

# FIGURES
if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(LANE_ODB)
}
set ::utilization [lane_utilization [ord::get_db_block]]
dict for {name value} $::utilization {
    puts [format "utilization: %-16s %.2f" $name $value]
}
