set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_ROWS_HALO_X)
set site 0.054

proc sram {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: expected one $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc input_count {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# SRAM PLACEMENT
# Both SRAMs sit flush with the north edge of the rows, back to back. The
# capture SRAM keeps its pins on the west side (R0), facing the input register
# that writes it. The coefficient SRAM is mirrored (MY) so that its pins face
# east, to the configuration slave, the staging and the shadow registers.
set capture [sram $block fakeram_256x64]
set coef [sram $block fakeram7_64x256]
lassign [size_of $capture] capture_width capture_height
lassign [size_of $coef] coef_width coef_height

set capture_x $::env(LANE_SRAM_X)
set capture_y [expr {$core_top - $capture_height}]
place_macro -macro_name [$capture getName] -location [list $capture_x $capture_y] \
    -orientation R0 -exact

# The gap between the two back sides is less than one halo, so no row is
# left between them.
set coef_x [snap_up [expr {$capture_x + $capture_width + 1.0}] $site]
set coef_y [expr {$core_top - $coef_height}]
place_macro -macro_name [$coef getName] -location [list $coef_x $coef_y] \
    -orientation MY -exact

foreach inst [list $capture $coef] {
    $inst setPlacementStatus FIRM
}

# HOLD BUFFER ROOM
# Each SRAM input needs about five hold buffers near its pin, so a soft
# blockage beside each pin edge keeps global placement out of a strip that
# holds them at 70% fill. Later repair may place cells there.
set buffer_area [expr {0.324 * 0.27}]

foreach {inst side} [list $capture west $coef east] {
    lassign [size_of $inst] sram_width sram_height
    set strip_height [expr {$sram_height + $halo}]
    set needed [expr {5 * [input_count $inst] * $buffer_area}]
    set room [snap_up [expr {max($needed / (0.7 * $strip_height), 1.0)}] [expr {10 * $site}]]
    set bbox [$inst getBBox]
    if {$side eq "west"} {
        set x1 [expr {[ord::dbu_to_microns [$bbox xMin]] - $halo - $room}]
    } else {
        set x1 [expr {[ord::dbu_to_microns [$bbox xMax]] + $halo}]
    }
    set x2 [expr {$x1 + $room}]
    set y1 [expr {$core_top - $strip_height}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $core_top]]
    $blockage setSoft
    puts [format "macros: %s at %.3f %.3f, hold buffer room %.2f um on its %s side" \
                     [[$inst getMaster] getName] [ord::dbu_to_microns [$bbox xMin]] \
                     [ord::dbu_to_microns [$bbox yMin]] $room $side]
}
