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

# CLOCK GATES WEST OF THE SRAMS
# The tree builder times its wires as straight lines and pads the clock
# gates' branches with delay buffers to match the registers. A wire from the
# east half to a gate west of the SRAMs must pass south of them, some 60 um
# more than the straight line, which the padding does not know. The first
# routed lane had such a branch 47 ps after the clock's mean at the slow
# corner, with two delay buffers of 67 ps above its gate. Such a gate
# therefore hangs above every delay buffer on its way.
set sram_west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set x [[$inst getBBox] xMin]
        if {$sram_west eq "" || $x < $sram_west} {
            set sram_west $x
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
