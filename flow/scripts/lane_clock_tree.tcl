proc tree_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection at the median of the longer side, into compact groups
# of at most size members. Items are {x y object}.
proc tree_groups {items size} {
    if {![llength $items]} {
        return {}
    }
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [tree_groups [lrange $sorted $half end] $size]]
}

proc tree_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc tree_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# One level of buffers: the loads are split into groups of at most size, and
# each group is moved onto a net of its own, driven by a buffer at the
# group's centre. Returns the new buffers' inputs, still unconnected.
proc tree_level {block master loads name size} {
    set items [lmap iterm $loads {concat [tree_centre $iterm] [list $iterm]}]
    set inputs {}
    foreach group [tree_groups $items $size] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set index [llength $inputs]
        set buffer [tree_buffer $block $master clkbuf_${name}$index $x $y]
        set net [tree_net $block clknet_${name}$index]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

proc tree_connect {inputs net} {
    foreach iterm $inputs {
        $iterm connect $net
    }
}

# West, east and south edge of the SRAMs together
proc sram_extent {block} {
    set west ""
    set east ""
    set south ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$west eq "" || [$box xMin] < $west} {
            set west [$box xMin]
        }
        if {$east eq "" || [$box xMax] > $east} {
            set east [$box xMax]
        }
        if {$south eq "" || [$box yMin] < $south} {
            set south [$box yMin]
        }
    }
    return [list $west $east $south]
}

# Behind a clock gate a single buffer drives the leaves, so that the gate,
# which is weak, sees no long wire. A gate whose registers spread over much
# of the lane gets middle buffers under that buffer as well.
proc build_gate_branch {gate prefix leaf_sinks middle_fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ stem
    set leaves [tree_level $block $master $sinks ${prefix}_${stem}_leaf $leaf_sinks]
    set gate_box [$gate getBBox]

    # FAR LEAVES
    # A leaf on the other side of the SRAMs from its gate is reached by a
    # wire around them, through the strip south of them, some 130 um long.
    # Under a middle buffer shared with near leaves, such leaves of the shadow
    # register's gate came out 45 ps after the near ones (lane_route_3). They
    # hang on a buffer of their own beside the gate instead, without a middle
    # buffer, so that the long wire takes the place of that stage and does
    # not load the near leaves' net.
    lassign [sram_extent $block] sram_west sram_east
    set far {}
    set near {}
    foreach leaf $leaves {
        set x [lindex [tree_centre $leaf] 0]
        if {$sram_west ne "" && (([$gate_box xMin] > $sram_east && $x < $sram_west) ||
                                 ([$gate_box xMax] < $sram_west && $x > $sram_east))} {
            lappend far $leaf
        } else {
            lappend near $leaf
        }
    }
    if {[llength $far]} {
        set far_buffer [tree_buffer $block $master clkbuf_${prefix}_${stem}_far [$gate_box xMin] [$gate_box yMin]]
        set far_net [tree_net $block clknet_${prefix}_${stem}_far]
        [$far_buffer findITerm A] connect $gated_net
        [$far_buffer findITerm Y] connect $far_net
        tree_connect $far $far_net
    }

    if {[llength $near] > $middle_fanout} {
        set near [tree_level $block $master $near ${prefix}_${stem}_middle $middle_fanout]
    }
    set gate_buffer [tree_buffer $block $master clkbuf_${prefix}_${stem}_drive [$gate_box xMax] [$gate_box yMin]]
    set gate_net [tree_net $block clknet_${prefix}_${stem}_drive]
    [$gate_buffer findITerm A] connect $gated_net
    [$gate_buffer findITerm Y] connect $gate_net
    tree_connect $near $gate_net
    puts "lane_clock_tree: [$gate getName] drives [llength $near] buffers and [llength $far] far leaves for [llength $sinks] registers"
}

# A root buffer at the pin drives the clock gates, the middle buffers of the
# ungated registers and a buffer for each SRAM clock pin.
proc build_clock_tree {port_name leaf_sinks middle_fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set port_net [[$block findBTerm $port_name] getNet]

    set gates {}
    set srams {}
    set registers {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend srams $iterm
        } elseif {[string match ICG* $cell]} {
            lappend gates $inst
        } elseif {[string match SDFH* $cell]} {
            lappend registers $iterm
        } else {
            error "lane_clock_tree: $port_name drives [$inst getName] ($cell)"
        }
    }

    # ROOT
    # The root buffer stands at the pin, so that the port drives one input.
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set root [tree_buffer $block $master clkbuf_${port_name}_root \
                  [expr {[$pin_box xMin] - [ord::microns_to_dbu 2.0]}] [$pin_box yMin]]
    set root_net [tree_net $block clknet_${port_name}_root]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net

    # CLOCK GATES
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $root_net
        build_gate_branch $gate $port_name $leaf_sinks $middle_fanout
    }

    # SRAMS
    tree_connect [tree_level $block $master $srams ${port_name}_sram 1] $root_net

    # UNGATED REGISTERS
    # Where the clock has gates, the ungated registers take two buffers more,
    # which brings them level with the gated ones. With one, they were the
    # earliest registers of clk_q, 14 ps before the earliest gated branch.
    set leaves [tree_level $block $master $registers ${port_name}_leaf $leaf_sinks]
    set middles [tree_level $block $master $leaves ${port_name}_middle $middle_fanout]
    if {[llength $gates]} {
        set middles [tree_level $block $master $middles ${port_name}_trunk $middle_fanout]
        set middles [tree_level $block $master $middles ${port_name}_lead $middle_fanout]
    }
    tree_connect $middles $root_net

    # LOADS BEYOND THE SRAMS
    # The SRAMs reach the lane's north edge and block M4, so a clock wire to
    # a load on their far side runs south of them, through the strip, some
    # 170 um. Driven from the root, it reached the capture word's gate and
    # the capture SRAM's buffer with 406 ps of slew at SS, much of it on M2
    # and M3, which put that branch of clk_q 50 ps after its others and the
    # capture crossing from clk_s 123 ps apart (rebuild of 96caf5f). A relay
    # buffer halfway along the route, where the wire turns into the strip,
    # splits it in two (in the middle of the lane the relay left one wire of
    # 160 um and gained nothing). Other loads stay on the root.
    lassign [tree_centre [$root findITerm Y]] root_x root_y
    lassign [sram_extent $block] sram_west sram_east sram_south
    set far {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || $sram_west eq ""} continue
        lassign [tree_centre $iterm] x y
        if {($root_x > $sram_east && $x < $sram_west) || ($root_x < $sram_west && $x > $sram_east)} {
            lappend far [list $x $y $iterm]
        }
    }
    set core_south [[$block getCoreArea] yMin]
    set relays 0
    foreach group [tree_groups $far 4] {
        set x [expr {$root_x > $sram_east ? $sram_east : $sram_west}]
        set y [expr {($core_south + $sram_south) / 2}]
        set relay [tree_buffer $block $master clkbuf_${port_name}_relay$relays $x $y]
        set relay_net [tree_net $block clknet_${port_name}_relay$relays]
        [$relay findITerm A] connect $root_net
        [$relay findITerm Y] connect $relay_net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $relay_net
        }
        puts "lane_clock_tree: $port_name relay$relays at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) drives [join [lmap item $group {[[lindex $item 2] getInst] getName}] {, }]"
        incr relays
    }
    puts "lane_clock_tree: $port_name root drives [llength $gates] clock gates, [llength $srams] SRAMs and [llength $middles] middle buffers for [llength $leaves] leaves and [llength $registers] registers"
}

# BRANCH BALANCE
# Our own tree gives each branch of a divided clock the depth it needs, so
# the branches end at different times: in the relay lane (rebuild_3) the
# coefficient SRAM's clock came 59 ps before the earliest clk_q register,
# the configuration stages' gates 40 ps before the shadow register's, and
# the lane's clk_q sinks spread over 109 ps, against a skew limit of 100 ps
# for the four lanes and the top together. Each branch whose earliest sink
# comes more than spread before the clock's latest sink gets a chain of
# delay buffers in front of it, at the slow corner with placement estimates.
# The later SRAM clock costs hold at the SRAM inputs, which repair buys with
# buffers in the room kept for them, and gives setup on the read data, which
# has most of a clk_q cycle.
proc sink_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    # In the constraints' unit, ps
    return [get_property $pin arrival_max_rise]
}

# Register and SRAM clock pins below a net, through buffers and clock gates
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match SDF* $cell]} {
            lappend sinks $iterm
        } elseif {[string match BUF* $cell]} {
            lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $cell] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            lappend sinks {*}[branch_sinks [[$inst findITerm GCLK] getNet]]
        }
    }
    return $sinks
}

proc balance_branches {port_name spread} {
    set block [ord::get_db_block]
    set_propagated_clock [get_clocks $port_name]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    # The branches start on the root net and on the relays' nets.
    set branch_pins {}
    foreach net [$block getNets] {
        if {![regexp "^clknet_${port_name}_(root|relay\[0-9\]+)\$" [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkbuf_${port_name}_relay* [[$iterm getInst] getName]]} continue
            lappend branch_pins $iterm
        }
    }

    # The latest sink sets the target once. Each early branch is aimed at
    # half the spread before it, so that the chains' steps land inside it.
    set latest [tcl::mathfunc::max {*}[lmap iterm $branch_pins {
        tcl::mathfunc::max {*}[lmap sink [branch_sinks_of $iterm] {sink_arrival $sink}]}]]
    set aim [expr {$latest - $spread / 2.0}]
    set chains {}
    foreach iterm $branch_pins {
        set earliest [tcl::mathfunc::min {*}[lmap sink [branch_sinks_of $iterm] {sink_arrival $sink}]]
        if {$earliest < $latest - $spread} {
            lappend chains [dict create pin $iterm net [$iterm getNet] length 0 \
                                name ${port_name}_branch[llength $chains]]
        }
    }

    # Each round sets every chain's length from its missing delay over the
    # delay of one of its stages, measured once the chain has changed.
    # Every branch is measured before any chain changes, since a change
    # leaves the nets it touches without parasitics until they are estimated
    # again.
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        set earliest_of {}
        foreach chain $chains {
            lappend earliest_of [tcl::mathfunc::min {*}[lmap sink [branch_sinks_of [dict get $chain pin]] {sink_arrival $sink}]]
        }
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            set iterm [dict get $chain pin]
            set earliest [lindex $earliest_of $index]
            set missing [expr {$aim - $earliest}]
            set length [dict get $chain length]
            if {[dict exists $chain last_length] && [dict get $chain last_length] != $length} {
                set stage_delay [expr {max(5.0, ([dict get $chain last_missing] - $missing) / ($length - [dict get $chain last_length]))}]
            } else {
                set stage_delay 15.0
            }
            # Within most of a stage of the aim, a chain stays, else two
            # lengths a stage apart can take turns.
            set new_length $length
            if {abs($missing) > 0.6 * $stage_delay} {
                set new_length [expr {max(0, $length + int(round($missing / $stage_delay)))}]
            }
            if {$new_length > 12} {
                error "lane_clock_tree: [[$iterm getInst] getName] would take $new_length delay buffers, $missing ps short"
            }
            puts [format "lane_clock_balance: %s %s/%s earliest sink at %.1f ps, aim %.1f ps, %d delay buffers" \
                      $port_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $earliest $aim $new_length]
            dict set chain last_length $length
            dict set chain last_missing $missing
            if {$new_length != $length} {
                set_branch_chain $block $chain $new_length
                dict set chain length $new_length
                set changed 1
            }
            lset chains $index $chain
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
    puts [format "lane_clock_balance: %s latest sink at %.1f ps at the slow corner, %d branches delayed" \
              $port_name $latest [llength $chains]]
}

# A chain of delay buffers between a branch pin and the net that fed it.
# Setting a new length removes the old chain first.
proc set_branch_chain {block chain length} {
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set name [dict get $chain name]
    set iterm [dict get $chain pin]
    for {set stage 0} {$stage < [dict get $chain length]} {incr stage} {
        set inst [$block findInst clkbuf_${name}_delay$stage]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    lassign [tree_centre $iterm] x y
    set net [dict get $chain net]
    for {set stage 0} {$stage < $length} {incr stage} {
        set buffer [tree_buffer $block $master clkbuf_${name}_delay$stage $x $y]
        [$buffer findITerm A] connect $net
        set net [tree_net $block clknet_${name}_delay$stage]
        [$buffer findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

# Sinks of one branch pin: the pin itself if it is a sink, else those below
# its buffer or gate.
proc branch_sinks_of {iterm} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDF* $cell]} {
        return [list $iterm]
    } elseif {[string match ICG* $cell]} {
        return [branch_sinks [[$inst findITerm GCLK] getNet]]
    }
    return [branch_sinks [[$inst findITerm Y] getNet]]
}
