set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Port that clocks a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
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
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "lane_scan_stitch: no clock port reaches [$inst getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_position {flops} {
    set xs [lmap flop $flops {lindex [centre $flop] 0}]
    set ys [lmap flop $flops {lindex [centre $flop] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Flops of one leaf, each next to the nearest one not yet taken, starting
# from the given point
proc leaf_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend path $flop
        set flops [lreplace $flops $best $best]
        lassign [centre $flop] x y
    }
    return $path
}

# One band of leaves, west along its northern half and back east along its
# southern half, so that the path starts and ends near the east edge.
proc band_path {leaves start_x start_y} {
    set by_height [lsort -real -index 1 $leaves]
    set half [expr {[llength $by_height] / 2}]
    set south [lsort -real -increasing -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
    set north [lsort -real -decreasing -index 0 [lrange $by_height $half end]]
    set path {}
    set x $start_x
    set y $start_y
    foreach leaf [concat $north $south] {
        set flops [leaf_path [lindex $leaf 2] $x $y]
        lappend path {*}$flops
        lassign [centre [lindex $flops end]] x y
    }
    return $path
}

# FLOPS BY DOMAIN AND LEAF
# Stitching follows the clock tree: flops on one leaf net are clocked within
# a few ps of each other, so a link between them needs no hold buffer.
set domains {clk_s clk_q clk_h}
set members [dict create]
foreach domain $domains {
    dict set members $domain [dict create]
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {$port ni $domains} {
        error "lane_scan_stitch: [$inst getName] is clocked from $port"
    }
    dict with members {
        dict lappend $port [[[$inst findITerm CLK] getNet] getName] $inst
    }
}

# CHAIN ORDER
# Every chain takes an equal share of each domain, one band of leaves by
# height, so that it covers a band of the lane. In shift mode all three ports
# carry clk_s, but the clk_h and clk_q trees are shorter than the clk_s tree
# by the top's divider delay. Each chain therefore runs through its clk_s
# flops first and ends with clk_q, then clk_h, so that no link goes from an
# earlier clock to a later one and shift hold stays as in functional mode.
set east [um [[$block getDieArea] xMax]]
set chains [lrepeat $chain_count {}]
set offset 0
foreach domain $domains {
    set leaves {}
    foreach {net flops} [dict get $members $domain] {
        lappend leaves [concat [mean_position $flops] [list $flops]]
    }
    set leaves [lsort -real -index 1 $leaves]
    set total 0
    foreach leaf $leaves {
        incr total [llength [lindex $leaf 2]]
    }
    set share [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]

    # A leaf that straddles two bands is split by height between them.
    set queue $leaves
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {$share + ((($chain - $offset) % $chain_count + $chain_count) % $chain_count < $extra)}]
        set band {}
        set taken 0
        while {$taken < $size} {
            lassign [lindex $queue 0] x y flops
            set queue [lrange $queue 1 end]
            if {$taken + [llength $flops] > $size} {
                set flops [lmap pair [lsort -real -index 0 [lmap flop $flops {list [lindex [centre $flop] 1] $flop}]] {lindex $pair 1}]
                set rest [lrange $flops [expr {$size - $taken}] end]
                set flops [lrange $flops 0 [expr {$size - $taken - 1}]]
                set queue [linsert $queue 0 [concat [mean_position $rest] [list $rest]]]
                lassign [mean_position $flops] x y
            }
            lappend band [list $x $y $flops]
            incr taken [llength $flops]
        }
        set path [lindex $chains $chain]
        if {[llength $path]} {
            lassign [centre [lindex $path end]] start_x start_y
        } else {
            set start_x $east
            set start_y [lindex [mean_position [lindex [lindex $band 0] 2]] 1]
        }
        lset chains $chain [concat $path [band_path $band $start_x $start_y]]
    }
    set offset [expr {($offset + $extra) % $chain_count}]
}

# PORT BUFFERS
# Each scan_in port drives its chain through a buffer at the pin, and each
# scan_out port is driven by one, in place of the tie cell that synthesis left.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc port_buffer {block buffer name port_net} {
    set bterm [$block findBTerm $port_net]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set inst [odb::dbInst_create $block $buffer $name]
    set x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

set length 0.0
set links 0
set ::scan_links_into_clk_q {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set path [lindex $chains $chain]

    set input_buffer [port_buffer $block $buffer scan_in_buffer$chain "scan_in\[$chain\]"]
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source [odb::dbNet_create $block scan_in_chain$chain]
    [$input_buffer findITerm Y] connect $source
    set previous $input_buffer

    foreach flop $path {
        if {$previous ne $input_buffer && [clock_port $previous] eq "clk_s" && [clock_port $flop] eq "clk_q"} {
            lappend ::scan_links_into_clk_q $flop
            incr links
        }
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect $source
        lassign [centre $previous] x0 y0
        lassign [centre $flop] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        set source [[$flop findITerm QN] getNet]
        set previous $flop
    }

    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "lane_scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set output_buffer [port_buffer $block $buffer scan_out_buffer$chain "scan_out\[$chain\]"]
    [$output_buffer findITerm A] connect $source
    [$output_buffer findITerm Y] connect $output_net

    set counts {}
    foreach flop $path {
        dict incr counts [clock_port $flop]
    }
    puts [format "lane_scan_stitch: chain %d, %d flops (%s)" $chain [llength $path] $counts]
}
puts [format "lane_scan_stitch: %.0f um of chain links, %d from clk_s into clk_q" $length $links]
if {$links != $chain_count} {
    error "lane_scan_stitch: $links links from clk_s into clk_q, expected one in each of $chain_count chains"
}

global_connect
detailed_placement
