# SLVT RECOVERY
# Synthesis maps for speed and leaves more SLVT cells than the 32% that the
# design allows. Cells with the most setup slack go back to their LVT twin,
# which has the same footprint, until the SLVT share reaches the target.
# Hold only gains from a slower cell.
set target_pct $::env(VT_SLVT_TARGET_PCT)
set margin $::env(VT_RECOVER_MARGIN_PS)
set db [ord::get_db]
set block [ord::get_db_block]

# Worst setup slack at the cell's outputs, in ps
proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set cells 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set name [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    lappend candidates [list [output_slack $inst] $inst $twin]
}
set slvt [llength $candidates]
set allowed [expr {int($target_pct * $cells / 100.0)}]
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt <= $allowed} break
    lassign $candidate slack inst twin
    if {$slack < $margin} break
    set original [$inst getMaster]
    $inst swapMaster $twin
    lappend swapped [list $inst $original]
    incr slvt -1
}

# A path that carried many swapped cells can lose more than the margin: any
# swapped cell that now sits on a failing path goes back to SLVT.
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set restored 0
if {$worst_after < min($worst_before, 0.0)} {
    foreach pair $swapped {
        lassign $pair inst original
        if {[output_slack $inst] < 0.0} {
            $inst swapMaster $original
            incr restored
            incr slvt
        }
    }
}

puts [format "vt_recover: %d cells to LVT, %d restored, SLVT %.1f%% of %d cells (target %s%%), worst slack %.1f -> %.1f ps" \
          [expr {[llength $swapped] - $restored}] $restored [expr {100.0 * $slvt / $cells}] $cells \
          $target_pct $worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]]
