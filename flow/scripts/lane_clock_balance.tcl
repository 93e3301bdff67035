set block [ord::get_db_block]

# Port at the root of a clock net, through buffers
proc root_port {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Delay buffer closest above a clock gate, or ""
proc delay_buffer_above {gate} {
    set net [[$gate findITerm CLK] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        if {[string match delaybuf* [$driver getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Buffers whose output net has lost every load go, up the tree.
proc prune {net} {
    while {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} return
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Clock gate or port at the top of a clock net's branch
proc branch_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc leaf_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES WEST OF THE SRAMS
# The tree builder times its wires as straight lines and pads the clock
# gates' branches with delay buffers to match the registers. A wire from the
# east half to a gate west of the SRAMs must pass south of them, some 60 um
# more than the straight line, which the padding does not know. The first
# routed lane had such a branch 47 ps after the clock's mean at the slow
# corner, with two delay buffers of 67 ps above its gate. Such a gate
# therefore hangs above every delay buffer on its way.
set sram_west ""
set sram_east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$sram_west eq "" || [$box xMin] < $sram_west} {
            set sram_west [$box xMin]
        }
        if {$sram_east eq "" || [$box xMax] > $sram_east} {
            set sram_east [$box xMax]
        }
    }
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[root_port [[$gate findITerm CLK] getNet]] ne "clk_s"} continue
    if {[[$gate getBBox] xMax] >= $sram_west} continue
    set skipped {}
    while {[set buffer [delay_buffer_above $gate]] ne ""} {
        lappend skipped [$buffer getName]
        set clock_pin [$gate findITerm CLK]
        set below [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm A] getNet]
        prune $below
    }
    puts "lane_clock_balance: [$gate getName] lies west of the SRAMs and now hangs above [expr {[llength $skipped] ? $skipped : "no delay buffer"}]"
}

# CLOCK GATES BELOW THE SRAMS
# A gate below the SRAMs hangs on the wire that now runs on to the gates west
# of them, through the strip south of the SRAMs. On the first pass of
# lane_route_5 the tap gate's clock pin saw 184 ps of slew there, and its
# registers, which are port registers through rst_s_n, came out 37 ps later
# than the tree builder had them, 49 ps after the clock's mean at the slow
# corner. Such a gate gets a buffer of its own beside the driver of that
# wire, so that its stretch carries a single load. That buffer takes its
# clock from the net above the driver, one stage earlier: fed beside the
# driver, the 80 um wire to the gate and the builder's three levels below it
# still put the tap registers 48 to 54 ps after the mean in the next two
# lanes (variant p2 and the rebuild of 48df7c8), against sign-off's 44 ps.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[root_port [[$gate findITerm CLK] getNet]] ne "clk_s"} continue
    if {[[$gate getBBox] xMin] < $sram_west || [[$gate getBBox] xMax] > $sram_east} continue
    set clock_pin [$gate findITerm CLK]
    set above [$clock_pin getNet]
    set driver ""
    foreach iterm [$above getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set feed $above
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set feed [[$driver findITerm A] getNet]
    }
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ stem
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master clkbuf_clk_s_${stem}_feed]
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_clk_s_${stem}_feed]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    puts "lane_clock_balance: [$gate getName] lies below the SRAMs and now hangs on a buffer of its own beside [$driver getName], fed from [$feed getName]"
}

# REGISTERS FAR FROM THEIR LEAF
# The tree builder's clustering put branch0_d3[9] on a leaf whose buffer
# stands 50 um away, in the strip south of the SRAMs, where every other
# register lies within 34 um of its own. Its clock pin saw 50 ps of slew at
# the typical corner in lane_route_3 and 64 ps on the second pass of
# lane_route_5, against the 60 ps that sign-off allows. Such a register moves
# to the nearest leaf of the same branch, so that its clock gate stays the
# same.
set leaf_limit [ord::microns_to_dbu 40.0]
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $registers]} continue
    dict lappend leaves [branch_root $net] [list $net $driver $registers]
}
dict for {root branch} $leaves {
    foreach leaf $branch {
        lassign $leaf net driver registers
        lassign [leaf_centre $driver] leaf_x leaf_y
        foreach iterm $registers {
            lassign [leaf_centre [$iterm getInst]] x y
            if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $leaf_limit} continue
            set nearest ""
            foreach other $branch {
                lassign $other other_net other_driver
                if {$other_net eq $net} continue
                lassign [leaf_centre $other_driver] other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $other_net]
                }
            }
            if {$nearest eq ""} continue
            $iterm disconnect
            $iterm connect [lindex $nearest 1]
            puts [format "lane_clock_balance: %s moves from %s to %s, %.1f um from its buffer" \
                      [[$iterm getInst] getName] [$net getName] [[lindex $nearest 1] getName] \
                      [expr {[lindex $nearest 0] / double([ord::microns_to_dbu 1.0])}]]
        }
    }
}
