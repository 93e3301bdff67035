set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
    lappend m4_tracks [ord::dbu_to_microns $y]
}

# Ports of a bus, by bit index, or a single port
proc ports_of {block name} {
    set found {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
            lappend found [list $bit $port]
        }
    }
    if {![llength $found]} {
        error "pins: no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Spreads the ports evenly over the M4 tracks between bottom and top.
proc place_column {ports x bottom top} {
    upvar m4_tracks m4_tracks
    set tracks [lmap y $m4_tracks {expr {$y >= $bottom && $y <= $top ? $y : [continue]}}]
    set count [llength $ports]
    if {[llength $tracks] < $count} {
        error "pins: $count ports need more than the [llength $tracks] M4 tracks from $bottom to $top um"
    }
    set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
    set index 0
    foreach port $ports {
        set y [lindex $tracks [expr {round($index * $step)}]]
        place_pin -pin_name $port -layer M4 -location [list $x $y] \
            -pin_size {0.192 0.024} -force_to_die_boundary
        incr index
    }
}

# WEST EDGE
# The band sample enters at the middle of the west edge, three tracks apart.
set west_ports [concat [ports_of $block smp_data] [ports_of $block smp_ovr]]
set west_span [expr {3 * 0.048 * ([llength $west_ports] - 1)}]
place_column $west_ports 0 [expr {($height - $west_span) / 2}] [expr {($height + $west_span) / 2}]

# EAST EDGE, PRODUCTS
# The 256 product bits take the south 62% of the edge, below the SRAMs'
# configuration logic.
set product_top [expr {0.62 * $height}]
place_column [ports_of $block prod_data] $width 1.0 $product_top

# EAST EDGE, CLK_S AND CLK_H
set middle_ports {}
foreach name {clk_s rst_s_n clk_h rst_h_n test_mode scan_en scan_in scan_out} {
    lappend middle_ports {*}[ports_of $block $name]
}
set middle_top [expr {0.70 * $height}]
place_column $middle_ports $width [expr {$product_top + 0.5}] $middle_top

# EAST EDGE, CLK_Q
set north_ports {}
foreach name {clk_q rst_q_n ctl_frame ctl_switch ctl_set ctl_capture ctl_capture_busy
              ctl_ovr cfg_sel cfg_write cfg_ready cfg_addr cfg_wdata cfg_rdata} {
    lappend north_ports {*}[ports_of $block $name]
}
place_column $north_ports $width [expr {$middle_top + 0.5}] [expr {$height - 1.0}]

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
