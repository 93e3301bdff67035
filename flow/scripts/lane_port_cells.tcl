# PORT CELLS AT THE PINS
# Every signal port except the clocks has one cell behind it, the port buffer
# (test_mode an inverter). The placer left some of them up to 35 um from
# their pins, and the wire between cell and pin then sat in series with the
# top's net, which a timing view cannot carry: the top read those outputs up
# to 28.7 ps early (views_2). Each such cell is moved to its pin, legalized, and
# made FIRM and dont_touch, so that later legalization leaves it there and
# repair neither moves nor resizes it into its neighbours. The scan_in and
# scan_out ports get their buffers when the chains are stitched after the
# tree, which removes the tie cells at scan_out, so this script leaves them
# until it runs again then with scan_stitched set.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_s clk_h clk_q}} continue
    if {![info exists scan_stitched] && [regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "lane_port_cells: port [$bterm getName] has [llength $iterms] cell pins, expected one"
    }
    set inst [[lindex $iterms 0] getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set master [$inst getMaster]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    if {[$box xMin] >= [$core xMax]} {
        set x [expr {[$core xMax] - [$master getWidth]}]
    } elseif {[$box xMax] <= [$core xMin]} {
        set x [$core xMin]
    } else {
        error "lane_port_cells: port [$bterm getName] is not on the east or west edge"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_cells [list $inst $bterm]
}

detailed_placement

# Distance from each cell's near edge to its pin, after legalization
set worst 0.0
set worst_port -
foreach pair $port_cells {
    lassign $pair inst bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set dx [expr {max(0, [$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax])}]
    set dy [expr {max(0, [$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax])}]
    set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
    if {$distance > $worst} {
        set worst $distance
        set worst_port [$bterm getName]
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
puts [format "lane_port_cells: %d port cells placed and fixed, farthest %.2f um from its pin (%s)" \
          [llength $port_cells] $worst $worst_port]
if {$worst > 3.0} {
    error "lane_port_cells: a port cell lies more than 3 um from its pin"
}
