# PORT CELLS AT THE PINS
# Every signal port except the clocks has one cell behind it, the port buffer
# (test_mode an inverter). The placer left some of them up to 35 um from
# their pins, and the wire between cell and pin then sat in series with the
# top's net, which a timing view cannot carry: the top read those outputs up
# to 28.7 ps early (views_2). Each such cell is moved to its pin and
# legalized, after detailed placement and again after the tree, once the
# chains have their scan_in and scan_out buffers, ahead of timing repair.
# The cells stay movable, since fixed or dont_touch port cells stopped hold
# repair (RSZ-3009) and could not be resized. Moving them once more after
# the repair displaced its hold buffers: the hold from clk_s into clk_q at
# u_config.shadow[35] fell to +20.9 ps at FF and clk_q's window at the
# lane pins closed to 59.0 ps, below the routed top's lag (rebuild_8).
set block [ord::get_db_block]
set core [$block getCoreArea]
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set port_cells {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_s clk_h clk_q}} continue
    if {![info exists scan_stitched] && [regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        lappend unplaced "[$bterm getName] ([llength $iterms] cell pins)"
        continue
    }
    set inst [[lindex $iterms 0] getInst]

    # Outputs other than prod_data drive long nets in the top (cfg_rdata to
    # the APB read mux, scan_out to the next chain), where a view read a
    # BUFx2 at the pin up to 7.9 ps early (views_2), so they get a BUFx6f.
    if {[$bterm getIoType] eq "OUTPUT" && ![string match prod_data* [$bterm getName]]
        && [regexp {^BUFx(2|3|4f?)_} [[$inst getMaster] getName]]} {
        $inst swapMaster $strong_buffer
    }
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

# Before the tree every port must have its one cell. Later, a port whose net
# repair has split is left where it is and named.
if {[llength $unplaced] && ![info exists scan_stitched]} {
    error "lane_port_cells: ports without exactly one cell: [join $unplaced {, }]"
}
if {[llength $unplaced]} {
    puts "lane_port_cells: left in place, [join $unplaced {, }]"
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
}
puts [format "lane_port_cells: %d port cells placed, farthest %.2f um from its pin (%s)" \
          [llength $port_cells] $worst $worst_port]
if {$worst > 3.0} {
    error "lane_port_cells: a port cell lies more than 3 um from its pin"
}
