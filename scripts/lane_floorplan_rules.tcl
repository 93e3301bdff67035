read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# UTILIZATION
# The outline is sized for 58% at synthesis. Placement buffers add a little,
# and a figure far below the plan means the outline no longer fits the RTL.
source [file join [file dirname [info script]] lane_utilization.tcl]
set percent [dict get $::utilization utilization_pct]
set lowest $::env(LANE_UTIL_MIN)
set highest $::env(LANE_UTIL_MAX)
if {$percent < $lowest || $percent > $highest} {
    lappend failures [format "utilization: %.2f%% is outside %s to %s%%" $percent $lowest $highest]
}

# SRAMS
# The capture SRAM's pins face west to the input register and the coefficient
# SRAM's pins face east to the configuration slave. Both are flush with the
# north edge of the rows, and their M4 pins sit on the M4 tracks.
set core [$block getCoreArea]
set pin_side [dict create fakeram_256x64 west fakeram7_64x256 east]
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    lappend failures "srams: expected two, found [llength $srams]"
}
foreach inst $srams {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $pin_side $master]} {
        lappend failures "srams: $name is an unexpected $master"
        continue
    }
    if {[$box yMax] != [$core yMax]} {
        lappend failures [format "srams: %s ends at y %.3f, not at the north edge %.3f" $name [um [$box yMax]] [um [$core yMax]]]
    }

    set west 0
    set east 0
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($center - $track_origin) % $track_step} {
            incr off_track
        }
    }
    set facing [expr {$west > $east ? "west" : "east"}]
    if {$west && $east} {
        lappend failures "srams: $name has pins on both sides"
    } elseif {$facing ne [dict get $pin_side $master]} {
        lappend failures "srams: $name faces $facing, not [dict get $pin_side $master] ([$inst getOrient])"
    }
    if {$off_track} {
        lappend failures "srams: $off_track pins of $name are off the M4 tracks"
    }
}

# KEEP-OUTS
# No row within the halo of an SRAM, no cell on an SRAM, and once cells sit on
# their rows, none within a halo either. A soft blockage beside each pin edge
# keeps room for five hold buffers an input at 70% fill.
set halo [ord::microns_to_dbu $::env(LANE_HALO)]
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]]
set legalized 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[lsearch -sorted -integer $row_bottoms [[$inst getBBox] yMin]] < 0} {
        set legalized 0
        break
    }
}
proc near {box other gap} {
    return [expr {[$box xMin] < [$other xMax] + $gap && [$other xMin] - $gap < [$box xMax]
                  && [$box yMin] < [$other yMax] + $gap && [$other yMin] - $gap < [$box yMax]}]
}
foreach inst $srams {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        if {[near [$row getBBox] $box $halo]} {
            lappend failures "keep-outs: row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[near [$cell getBBox] $box [expr {$legalized ? $halo : 0}]]} {
            incr intruders
        }
    }
    if {$intruders} {
        lappend failures "keep-outs: $intruders cells lie within the halo of [$inst getName]"
    }

    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set needed [expr {5 * $inputs * 0.324 * 0.27 / 0.7}]
    set room 0.0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set strip [$blockage getBBox]
        if {[near $strip $box [expr {$halo + 1}]]} {
            set room [expr {$room + [um [$strip getDX]] * [um [$strip getDY]]}]
        }
    }
    if {$room < $needed} {
        lappend failures [format "keep-outs: %.1f um2 kept for hold buffers at %s, %.1f needed" $room [$inst getName] $needed]
    }
}

# PINS
# The band sample enters at the middle of the west edge. prod_data spreads
# over the east edge on M4, and every other signal port is on the east edge.
set die [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set product_low [$die yMax]
set product_high [$die yMin]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend failures "pins: $name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne "M5"} {
                lappend failures "pins: supply pin $name on $layer, not M5"
            }
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } else {
            set side inside
        }
        if {[regexp {^smp_} $name]} {
            if {$side ne "west" || abs(2 * ($y - [$die yMin]) - $height) > 0.2 * $height} {
                lappend failures [format "pins: %s at %.3f %.3f is not at the middle of the west edge" $name [um $x] [um $y]]
            }
        } elseif {$side ne "east"} {
            lappend failures [format "pins: %s at %.3f %.3f is not on the east edge" $name [um $x] [um $y]]
        }
        if {[regexp {^prod_data} $name]} {
            if {$layer ne "M4"} {
                lappend failures "pins: $name on $layer, not M4"
            }
            set product_low [expr {min($product_low, $y)}]
            set product_high [expr {max($product_high, $y)}]
        }
    }
}
if {$product_high - $product_low < 0.5 * $height} {
    lappend failures [format "pins: prod_data spans only %.1f um of the east edge" [um [expr {$product_high - $product_low}]]]
}

# ROUTING LAYERS
# The limit is the specification's top layer for the lane.
set limits [open $::env(LANE_LIMITS)]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limit_text -> top_layer]} {
    error "floorplan_rules: no routing top_layer in $::env(LANE_LIMITS)"
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    lappend failures "layers: the flow routes to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend failures "layers: [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend failures "layers: pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# SCAN
# Every register is a scan flop whose SE comes from scan_en, through buffers
# at most. Chains are checked once they are stitched.
proc driving_port {net} {
    for {set hops 0} {$hops < 50} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend failures "scan: [$inst getName] is a $master, not a scan flop"
    }
    if {![regexp {^SDFH} $master]} continue
    incr flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
        lappend failures "scan: SE of [$inst getName] does not come from scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend failures "scan: SI of [$inst getName] is open"
    }
}

# CHAINS
# Once stitched, each chain runs from scan_in[i] to scan_out[i] through
# buffers and scan flops alone, every scan flop lies on exactly one chain,
# and the chains differ by one flop at most. Each chain runs through its
# clk_s flops, then clk_q, then clk_h, and so starts on clk_s and ends on
# clk_h, as the scan port budgets assume. In shift all three pins carry
# clk_s, and the clk_s tree is the longest and clk_h's the shortest, so
# every link between clocks goes from a flop clocked later to one clocked
# earlier, which gains hold, and no scan input of a clk_s flop is fed from
# clk_q or clk_h.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# Scan inputs and scan_out ports that a net reaches through buffers alone
proc chain_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

set chain_order {clk_s clk_q clk_h}
set on_chain [dict create]
set lengths {}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set stitched 0
foreach port $chain_ports {
    regexp {\[([0-9]+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    if {[llength [chain_next $net]] == 0} continue
    incr stitched
    set length 0
    set rank 0
    set backward 0
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            lappend failures "chains: chain $chain branches or ends after $length flops ([llength $next] scan loads)"
            break
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                lappend failures "chains: chain $chain ends at [$next getName]"
            }
            break
        }
        set flop [$next getInst]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend failures "chains: [$flop getName] is on chain $chain and chain [dict get $on_chain [$flop getName]]"
            break
        }
        dict set on_chain [$flop getName] $chain
        set domain [clock_domain $flop]
        set domain_rank [lsearch $chain_order $domain]
        if {$domain_rank < 0} {
            lappend failures "chains: [$flop getName] on chain $chain is clocked from '$domain', not one of $chain_order"
        } elseif {$domain_rank < $rank} {
            if {[incr backward] == 1} {
                set first_backward "from [lindex $chain_order $rank] to $domain at [$flop getName]"
            }
        }
        if {$length == 0} {
            set first_domain $domain
        }
        set last_domain $domain
        set rank [expr {max($rank, $domain_rank)}]
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$backward} {
        lappend failures "chains: chain $chain goes back $first_backward, and $backward flops lie after a later clock"
    }
    if {$length && $first_domain ne [lindex $chain_order 0]} {
        lappend failures "chains: chain $chain starts on $first_domain, not [lindex $chain_order 0]"
    }
    if {$length && $last_domain ne [lindex $chain_order end]} {
        lappend failures "chains: chain $chain ends on $last_domain, not [lindex $chain_order end]"
    }
    lappend lengths $length
}
if {$stitched} {
    if {$stitched != [llength $chain_ports]} {
        lappend failures "chains: $stitched of [llength $chain_ports] chains are stitched"
    }
    if {[dict size $on_chain] != $flops} {
        lappend failures "chains: [dict size $on_chain] of $flops scan flops lie on a chain"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend failures "chains: lengths $lengths differ by more than one"
    }
}
puts "floorplan_rules: $flops scan flops, $stitched chains stitched, lengths $lengths"

# VERDICT
foreach failure $failures {
    puts "floorplan_rules: FAIL $failure"
}
if {[llength $failures]} {
    error "floorplan_rules: [llength $failures] failures on $::env(LANE_ODB)"
}
puts "floorplan_rules: PASS $::env(LANE_ODB)"
