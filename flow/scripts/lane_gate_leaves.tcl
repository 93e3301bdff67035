set block [ord::get_db_block]

# CLOCK GATES ON ANOTHER CLOCK'S ENABLE
# A clock gate samples its enable at its own clock pin, which the tree
# builder puts above every level of the branch below it. The tap gate takes
# the frame start from clk_q, and with three buffer levels under it its clock
# pin came 130 ps before its registers, so the crossing from the top's
# ctl_frame register was 148 ps apart at SS (rebuild_16) against the 100 ps
# of the divider alignment. Such a gate moves to the leaves: each leaf buffer
# of its branch becomes a clock gate with the gate's enable and test enable,
# and the gate itself goes. The clock pins then lie one stage above the
# registers, and every register keeps its leaf.

# The leaf gates are regular-Vt ICGx4. With low-Vt ICGx4 at the leaves and
# no stage at the gate's place, the tap registers came 15 ps before those
# of rebuild_16 at SS and the setup from rst_s_n to tap[38] failed by
# 0.8 ps; with the regular-Vt cell on the same routes it had +9.4 ps, and
# hold at the taps' D pins +24.3 ps at FF (trial17).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Buffers of a branch whose net reaches a register
proc leaf_buffers {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell]} {
            set drives_register 1
        } elseif {[string match BUF* $cell]} {
            set below [leaf_buffers [output_net $inst]]
            if {$below eq "self"} {
                lappend leaves $inst
            } else {
                lappend leaves {*}$below
            }
        }
    }
    if {$drives_register} {
        if {[llength $leaves]} {
            error "lane_gate_leaves: [$net getName] drives registers and buffers"
        }
        return self
    }
    return $leaves
}

proc place_beside {inst other} {
    set box [$other getBBox]
    $inst setOrient [$other getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set moved 0
foreach sta_gate [get_cells -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins -of_objects $sta_gate -filter "lib_pin_name == CLK"]
    set own [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
    set others [lsearch -all -inline -not -exact {clk_s clk_h clk_q} $own]
    set enable [get_pins -of_objects $sta_gate -filter "lib_pin_name == ENA"]
    if {[llength $own] != 1 || ![llength [find_timing_paths -from [get_clocks $others] -to $enable -path_delay max]]} continue
    set gate [sta::sta_to_db_inst $sta_gate]
    set name [$gate getName]
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set leaves [leaf_buffers $gated_net]
    if {$leaves eq "self" || ![llength $leaves]} {
        error "lane_gate_leaves: $name has no leaf buffer below it"
    }

    # LEAF GATES
    set index 0
    foreach leaf $leaves {
        set above [[$leaf findITerm A] getNet]
        set below [output_net $leaf]
        set clone [odb::dbInst_create $block $gate_master ${name}_leaf$index]
        place_beside $clone $leaf
        odb::dbInst_destroy $leaf
        [$clone findITerm CLK] connect $above
        [$clone findITerm GCLK] connect $below
        [$clone findITerm ENA] connect $enable_net
        [$clone findITerm SE] connect $test_net
        incr index
    }

    # The gate goes, and its clock net drives the branch's root buffer in its
    # place. A BUFx4f there put the tap registers 25 ps after those of
    # rebuild_16 at SS, and route took 380 hold buffers more on the shadow
    # register's crossing into them (trial17).
    set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $gate
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $clock_net
    }
    odb::dbNet_destroy $gated_net
    puts "lane_gate_leaves: $name on $own samples an enable from [join $others { or }] and now stands at its $index leaves"
    incr moved
}
if {!$moved} {
    error "lane_gate_leaves: no clock gate samples an enable from another clock"
}
