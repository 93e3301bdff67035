set block [ord::get_db_block]
set ::tree_block $block

# DIVIDER DRIVE
# The clock generator script chose these cells at the floorplan.
foreach clock {h q} {
  set inverter [[[[$block findInst u_clock_gen.u_mux_$clock.u_mux] findITerm A1] getNet] getFirstDriverInst]
  set flop [[[$inverter findITerm A] getNet] getFirstDriverInst]
  foreach {inst master} [list $flop SDFHx4_ASAP7_75t_SL $inverter INVx4_ASAP7_75t_SL] {
    if { [[$inst getMaster] getName] != $master } {
      utl::error FLW 966 "[$inst getName] is [[$inst getMaster] getName], not $master, before the tree."
    }
  }
}
set mux_master [[[$block findInst u_clock_gen.u_mux_q.u_mux] getMaster] getName]
if { ![string match *_ASAP7_75t_SL $mux_master] } {
  utl::error FLW 967 "clk_q's mux is $mux_master, not SLVT, before the tree."
}

# BUFFERS
proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 951 "No master $name."
  }
  return $master
}

set ::tree_cell(trunk) [tree_master BUFx12f_ASAP7_75t_L]
set ::tree_cell(root) [tree_master BUFx16f_ASAP7_75t_L]
set ::tree_cell(tap) [tree_master BUFx12f_ASAP7_75t_L]
set ::tree_cell(leaf) [tree_master BUFx8_ASAP7_75t_L]
set ::tree_cell(delay) [tree_master BUFx4f_ASAP7_75t_L]

# The tree of clk_q's lane pins is SLVT, like its mux (see below).
set ::tree_cell(root_clk_q) [tree_master BUFx16f_ASAP7_75t_SL]
set ::tree_cell(tap_clk_q) [tree_master BUFx12f_ASAP7_75t_SL]

proc tree_buffer {kind name x y} {
  set master $::tree_cell($kind)
  set inst [odb::dbInst_create $::tree_block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create $::tree_block $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer takes over the given loads of a net.
proc tree_drive {kind name x y input_net loads} {
  set inst [tree_buffer $kind $name $x $y]
  set net [tree_net ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Recursive halving along y, the column's long side, into groups of at most
# size pins.
proc tree_groups {iterms size} {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set sorted [lsort -integer -index 1 [lmap iterm $iterms { concat [pin_centre $iterm] [list $iterm] }]]
  set half [expr { [llength $sorted] / 2 }]
  return [concat \
    [tree_groups [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 2 }] $size] \
    [tree_groups [lmap item [lrange $sorted $half end] { lindex $item 2 }] $size]]
}

# A buffer at the centre of each group of pins. Returns their inputs.
proc tree_leaves {name input_net registers {size 12} {kind leaf}} {
  set inputs {}
  foreach group [tree_groups $registers $size] {
    set xs [lmap iterm $group { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $group { lindex [pin_centre $iterm] 1 }]
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    set leaf [tree_drive $kind ${name}_${kind}[llength $inputs] $x $y $input_net $group]
    lappend inputs [$leaf findITerm A]
  }
  return $inputs
}

# GEOMETRY
proc um {value} {
  return [ord::microns_to_dbu $value]
}

set column_left 0
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_left [expr { max($column_left, [$box xMax]) }]
  set lane_top($lane) [$box yMax]
  set lane_bottom($lane) [$box yMin]
}
set tap_x [expr { $column_left + [um 1.5] }]
set branch_x [expr { $column_left + [um 3.5] }]

# CLOCK NETS
# Each clock's sinks: the four lane pins, clock gates and registers. On
# clk_s the dividers and the bypass muxes' test inputs stay on the trunk.
set mux_h [$block findInst u_clock_gen.u_mux_h.u_mux]
set mux_q [$block findInst u_clock_gen.u_mux_q.u_mux]
if { $mux_h == "NULL" || $mux_q == "NULL" } {
  utl::error FLW 952 "No clock muxes in the clock generator."
}
set source_net(clk_s) [[$block findBTerm clk_s] getNet]
set source_net(clk_h) [[$mux_h findITerm Y] getNet]
set source_net(clk_q) [[$mux_q findITerm Y] getNet]

set generator_loads {}
foreach clock {clk_s clk_h clk_q} {
  set lane_pins($clock) {}
  set gates($clock) {}
  set registers($clock) {}
  foreach iterm [$source_net($clock) getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      lappend lane_pins($clock) $iterm
    } elseif { [string match u_clock_gen.* [$inst getName]] } {
      lappend generator_loads $iterm
    } elseif { [string match ICG* $master] } {
      lappend gates($clock) $inst
    } elseif { [string match SDF* $master] } {
      lappend registers($clock) $iterm
    } else {
      utl::error FLW 953 "$clock drives [$inst getName] ($master), which the tree does not expect."
    }
  }
  if { [llength $lane_pins($clock)] != 4 } {
    utl::error FLW 954 "$clock reaches [llength $lane_pins($clock)] lane pins, not four."
  }
  foreach iterm $lane_pins($clock) {
    regexp {([0-9]+)$} [[$iterm getInst] getName] -> lane
    set lane_pin($clock,$lane) $iterm
  }
}

# CLK_S TRUNK
# The trunk runs from the west pin along the middle channel. Its buffers are
# members of the keep-out group, so that legalization leaves them there.
set keep_out [$block findGroup keep_out]
if { $keep_out == "NULL" } {
  utl::error FLW 955 "No keep-out group in the database."
}
set channel_y [expr { ($lane_top(1) + $lane_bottom(2)) / 2 }]
set generator_box [$mux_h getBBox]
set generator_y [$generator_box yMin]
proc input_pins {net} {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

set net $source_net(clk_s)
set step [expr { ($column_left - [um 1.2]) / 3 }]
for { set index 0 } { $index < 3 } { incr index } {
  set x [expr { [um 1.2] + $index * $step }]
  set buffer [tree_drive trunk clk_s_trunk$index $x $channel_y $net [input_pins $net]]
  $keep_out addInst $buffer
  set net [[$buffer findITerm Y] getNet]
}
set trunk_end [tree_drive root clk_s_trunk_end $tap_x [expr { $generator_y - [um 0.54] }] $net [input_pins $net]]
set trunk_net [[$trunk_end findITerm Y] getNet]

# DISTRIBUTION
# From a root at the generator, two buffers midway between the lane pin
# pairs, and a tap level with each lane pin. The root of clk_s is driven by
# the trunk's end, which also clocks the dividers, and those of clk_h and
# clk_q by the muxes. Each tap drives its lane pin and the branch buffer
# of the top's registers beside it, except on clk_q, whose lane pins have a
# tree of their own (below).
# A relay halfway between the root and each half buffer keeps every net of
# the column within about 33 um of its driver. With the root driving the
# half buffers 65 um away, the router took one root net in each run over
# 268 to 308 um, partly on M2 and over the lanes on M7, and that net alone
# moved its clock by about 80 ps at the lane pins (rebuild_3, top_eco_5).
# Wire delay grows with the square of a net's length, so a detour on a
# relayed net costs a few ps.
# Each tap has a half buffer of its own, so that every net from the half
# level down is a two-pin net. With one half buffer driving both taps of a
# pair, global route joined lane 2's tap to lane 3's over lane 3 on M7 in
# rebuild_17 (about 125 um where the pair's trunk is 65 um), and clk_q
# reached lane 2's pin 18 ps after the other lanes, which took clk_q's skew
# to 103.7 ps at SS.

# Four levels from a root to its taps
proc tree_distribution {name root_kind tap_kind x input_net root_loads clock lane_loads} {
  set root_y [expr { round(($::tap_y($clock,0) + $::tap_y($clock,1) + $::tap_y($clock,2) + $::tap_y($clock,3)) / 4.0) }]
  set root [tree_drive $root_kind ${name}_root $x $root_y $input_net $root_loads]
  set root_net [[$root findITerm Y] getNet]
  set taps [dict create]
  foreach {half first second} {0 0 1 1 2 3} {
    set middle_y [expr { ($::tap_y($clock,$first) + $::tap_y($clock,$second)) / 2 }]
    set relay [tree_drive $tap_kind ${name}_relay$half $x [expr { ($root_y + $middle_y) / 2 }] $root_net {}]
    set relay_net [[$relay findITerm Y] getNet]
    foreach lane [list $first $second] side {-1 1} {
      set middle [tree_drive $tap_kind ${name}_half$lane $x [expr { $middle_y + $side * [um 0.54] }] $relay_net {}]
      set loads [expr { [dict exists $lane_loads $lane] ? [list [dict get $lane_loads $lane]] : {} }]
      set tap [tree_drive $tap_kind ${name}_tap$lane $x $::tap_y($clock,$lane) [[$middle findITerm Y] getNet] $loads]
      dict set taps $lane [[$tap findITerm Y] getNet]
    }
  }
  return [list $root_net $taps]
}

# clk_q's lane pins have a tree of their own in SLVT, so that clk_q's lag
# behind clk_s at the pins is as short as the divider allows (see
# top_clock_gen.tcl). The top's own clk_q registers stay on a tree of
# regular cells like those of clk_s and clk_h. On one tree for both,
# rebuild_14's top clk_q registers, balanced at SS, came 15 ps later at FF
# than with regular cells, since SLVT cells slow down less from FF to SS,
# and the clk_h to clk_q hold of the acquisition packer took 335 hold
# buffers in the fast round, which then did not route.
foreach clock {clk_s clk_h clk_q} {
  foreach lane {0 1 2 3} {
    set ::tap_y($clock,$lane) [lindex [pin_centre $lane_pin($clock,$lane)] 1]
  }
  if { $clock == "clk_s" } {
    set root_input $trunk_net
  } else {
    set root_input $source_net($clock)
  }
  set root_loads [lmap iterm [$root_input getITerms] {
    expr { [$iterm isInputSignal] && [lsearch -exact $generator_loads $iterm] < 0 ? $iterm : [continue] } }]
  set lane_loads [dict create]
  foreach lane {0 1 2 3} {
    dict set lane_loads $lane $lane_pin($clock,$lane)
  }
  if { $clock == "clk_q" } {
    set pin_loads $lane_loads
    set lane_loads [dict create]
    set root_loads [lmap iterm $root_loads { expr { [lsearch -exact [dict values $pin_loads] $iterm] < 0 ? $iterm : [continue] } }]
  }
  set x [expr { $clock == "clk_q" ? $tap_x + [um 1.0] : $tap_x }]
  lassign [tree_distribution $clock root tap $x $root_input $root_loads $clock $lane_loads] net taps
  set root_nets($clock) [list $net]
  foreach lane {0 1 2 3} {
    set tap_net($clock,$lane) [dict get $taps $lane]
  }
  if { $clock == "clk_q" } {
    lassign [tree_distribution ${clock}_pin root_clk_q tap_clk_q $tap_x $root_input {} $clock $pin_loads] net taps
    lappend root_nets($clock) $net
  }
}
foreach iterm $generator_loads {
  if { [$iterm getNet] != $trunk_net } {
    utl::error FLW 956 "[[$iterm getInst] getName] is not on the trunk."
  }
}

# REGISTER BRANCHES
# Each register and clock gate joins the tap nearest to it along the column.
# A branch is the ungated registers of one tap, or one clock gate with its
# registers. All branches of a tap share a segment buffer beside the tap.
proc nearest_lane {clock y} {
  set best 0
  foreach lane {0 1 2 3} {
    if { abs($::tap_y($clock,$lane) - $y) < abs($::tap_y($clock,$best) - $y) } {
      set best $lane
    }
  }
  return $best
}

# A delay chain sits in front of a set of input pins and starts empty.
set ::chains {}
proc new_chain {name net inputs} {
  lappend ::chains [dict create name $name net $net inputs $inputs length 0]
  return [expr { [llength $::chains] - 1 }]
}

set branches {}
set segments {}
foreach clock {clk_s clk_h clk_q} {
  foreach lane {0 1 2 3} {
    set ungated($lane) {}
    set gated($lane) {}
  }
  foreach iterm $registers($clock) {
    lappend ungated([nearest_lane $clock [lindex [pin_centre $iterm] 1]]) $iterm
  }
  foreach gate $gates($clock) {
    lappend gated([nearest_lane $clock [lindex [$gate getLocation] 1]]) $gate
  }
  foreach lane {0 1 2 3} {
    if { [llength $ungated($lane)] == 0 && [llength $gated($lane)] == 0 } {
      continue
    }
    set segment [tree_drive tap ${clock}_segment$lane $branch_x $::tap_y($clock,$lane) $tap_net($clock,$lane) {}]
    set segment_net [[$segment findITerm Y] getNet]
    set members {}
    if { [llength $ungated($lane)] > 0 } {
      set inputs [tree_leaves ${clock}_lane${lane} $segment_net $ungated($lane)]
      lappend members [llength $branches]
      lappend branches [dict create clock $clock lane $lane registers $ungated($lane) \
        chain [new_chain ${clock}_lane${lane} $segment_net $inputs]]
    }
    foreach gate $gated($lane) {
      regsub -all {[^A-Za-z0-9]+} [$gate getName] _ stem
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $segment_net
      set gated_net [[$gate findITerm GCLK] getNet]
      set gated_registers [input_pins $gated_net]
      lassign [pin_centre [$gate findITerm GCLK]] x y
      set drive [tree_drive tap ${clock}_${stem}_drive $x $y $gated_net {}]
      tree_leaves ${clock}_${stem} [[$drive findITerm Y] getNet] $gated_registers
      lappend members [llength $branches]
      lappend branches [dict create clock $clock lane $lane registers $gated_registers \
        chain [new_chain ${clock}_${stem} $segment_net [list $clock_pin]]]
    }
    lappend segments [dict create members $members \
      chain [new_chain ${clock}_segment${lane} $tap_net($clock,$lane) [list [$segment findITerm A]]]]
  }
}

# Every root net now drives its two relays only.
foreach clock {clk_s clk_h clk_q} {
  foreach net $root_nets($clock) {
    set loads [input_pins $net]
    if { [llength $loads] != 2 } {
      utl::error FLW 961 "A root of $clock drives [llength $loads] pins, not two."
    }
  }
}

# The divided clocks' lane pin roots get a chain too, which brings their
# lane pins to their targets below.
foreach {clock root} {clk_h clk_h_root clk_q clk_q_pin_root} {
  set root_chain($clock) [new_chain ${clock}_root $source_net($clock) \
    [list [[$block findInst $root] findITerm A]]]
}

# In shift mode the muxes pass clk_s from their test inputs, ahead of the
# divider flop's clock-to-output and inverter. The clk_h and clk_q registers
# then took clk_s some 40 ps earlier at FF than in functional mode, and so
# did the shift ports' mean clock arrival, which cost the band inputs up to
# 63 ps of hold there. A chain in front of the test inputs makes up that
# delay, less 20 ps at SS, so that the chain's larger share at FF still
# leaves the divided clocks no later in shift mode than in functional mode.
set test_inputs {}
foreach mux [list $mux_h $mux_q] {
  lappend test_inputs [$mux findITerm B1]
}
set test_chain [new_chain clock_test $trunk_net $test_inputs]

# DELAY CHAINS
# A chain of small buffers in front of its input pins. Setting a new length
# removes the old chain first.
proc set_chain {index length} {
  set chain [lindex $::chains $index]
  set name [dict get $chain name]
  for { set stage 0 } { $stage < [dict get $chain length] } { incr stage } {
    set inst [$::tree_block findInst ${name}_delay$stage]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net [dict get $chain net]
  set box [[[lindex [dict get $chain inputs] 0] getInst] getBBox]
  for { set stage 0 } { $stage < $length } { incr stage } {
    set inst [tree_buffer delay ${name}_delay$stage [$box xMin] [$box yMin]]
    [$inst findITerm A] connect $net
    set net [tree_net ${name}_delay${stage}_net]
    [$inst findITerm Y] connect $net
  }
  foreach iterm [dict get $chain inputs] {
    $iterm disconnect
    $iterm connect $net
  }
  lset ::chains $index [dict set chain length $length]
}

# LANE INSERTION DELAY
# Shortest or longest path from a clock pin to the lane's registers, read
# from the lane's slow view, and the mean of the two.
proc lane_tree_bound {liberty pin type} {
  set file [open $liberty r]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 957 "No pin $pin in $liberty."
  }
  set end [string first "pin(" $text [expr { $start + 1 }]]
  set text [string range $text $start $end]
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) .\s*values\("([^"]+)"\)} $type]
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 958 "No $type for $pin in $liberty."
  }
  return $value
}

proc lane_tree_delay {liberty pin} {
  return [expr { ([lane_tree_bound $liberty $pin min_clock_tree_path] + \
    [lane_tree_bound $liberty $pin max_clock_tree_path]) / 2.0 }]
}

# Arrival of the clock's rising edge at a pin in the slow scene, midway
# between early and late, in ps.
proc slow_arrival {iterm clock} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  # The property query brings the pin's arrivals up to date.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    utl::error FLW 959 "No slow arrival of $clock at [[$iterm getInst] getName]."
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12 }]
}

proc mean {values} {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Lengthens or shortens each chain by the missing delay over the delay of
# one of its stages, which is measured once the chain has changed, until no
# chain changes. The command gives a chain's missing delay in ps.
proc balance {indices missing_delay} {
  for { set round 0 } { $round < 6 } { incr round } {
    estimate_parasitics -placement
    set missing {}
    foreach index $indices {
      lappend missing [$missing_delay $index]
    }
    set changed 0
    foreach index $indices delay $missing {
      set length [dict get [lindex $::chains $index] length]
      if { [info exists ::last_length($index)] && $::last_length($index) != $length } {
        set ::stage_delay($index) [expr { max(5.0, ($::last_delay($index) - $delay) / ($length - $::last_length($index))) }]
      } elseif { ![info exists ::stage_delay($index)] } {
        set ::stage_delay($index) 15.0
      }
      set ::last_length($index) $length
      set ::last_delay($index) $delay
      set new_length [expr { max(0, $length + int(round($delay / $::stage_delay($index)))) }]
      utl::info FLW 960 [format "%-40s missing %6.1f ps, %2d stages" \
        [dict get [lindex $::chains $index] name] $delay $new_length]
      if { $new_length != $length } {
        set_chain $index $new_length
        set changed 1
      }
    }
    if { !$changed } {
      return
    }
  }
}

# BALANCE
# clk_h first trails clk_s at every lane pin by the divider delay of the
# lanes' constraints, and clk_q by at least its floor. Then each segment is delayed until the
# earliest of its branches meets the target below, and each branch on its
# own after that.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set ::divider_delay [dict create clk_h $::env(TOP_DIVIDER_DELAY_H) clk_q $::env(TOP_DIVIDER_DELAY_Q)]
set ::lane_pin_of [array get lane_pin]
proc divider_missing {index} {
  array set pins $::lane_pin_of
  set clock [dict get $::chain_clock $index]
  set gaps {}
  foreach lane {0 1 2 3} {
    lappend gaps [expr { [slow_arrival $pins($clock,$lane) $clock] - [slow_arrival $pins(clk_s,$lane) clk_s] }]
  }
  return [expr { [dict get $::divider_delay $clock] - [mean $gaps] }]
}
set ::chain_clock [dict create $root_chain(clk_h) clk_h $root_chain(clk_q) clk_q]
balance [list $root_chain(clk_h) $root_chain(clk_q)] divider_missing

proc midway_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
}
set ::test_pins [list [$mux_h findITerm A1] [$mux_h findITerm B1]]
proc test_missing {index} {
  lassign $::test_pins divided test
  return [expr { [midway_arrival $divided] - 20.0 - [midway_arrival $test] }]
}
balance [list $test_chain] test_missing

# The lanes' registers of the three clocks arrive at different times, by the
# lanes' own trees. The top's clk_s registers are aimed at the middle of the
# three clocks' mean arrivals.
set lane_means {}
foreach clock {clk_s clk_h clk_q} {
  set delay [lane_tree_delay $::env(LANE_LIB_SLOW) $clock]
  set arrivals {}
  foreach lane {0 1 2 3} {
    lappend arrivals [expr { [slow_arrival $lane_pin($clock,$lane) $clock] + $delay }]
  }
  lappend lane_means [mean $arrivals]
  utl::info FLW 963 [format "The lanes' %s registers arrive at %.1f ps at the slow corner." $clock [mean $arrivals]]
}
set ::register_target [expr { ([tcl::mathfunc::min {*}$lane_means] + [tcl::mathfunc::max {*}$lane_means]) / 2 }]
utl::info FLW 964 [format "The top's clk_s registers are aimed at %.1f ps." $::register_target]

# The top's clk_h and clk_q registers are aimed together, which keeps the
# top's own crossings between them free of skew, midway between the lanes'
# earliest clk_h register and their latest clk_q register, which gives the
# two domains the same skew at SS. At the middle of the mean arrivals, like
# the clk_s registers, the top's clk_q registers came 40 ps before the
# lanes' earliest clk_q register at FF, and clk_q's skew read 102.3 ps at FF
# once routing had put lane 0's clk_q pin 14.5 ps after lane 3's (run record
# top_aim_1). The lanes' clk_q registers spread over 60 ps at SS by their
# own tree, so a few ps at the lane pins decided the figure.
set earliest_h {}
set latest_q {}
foreach lane {0 1 2 3} {
  lappend earliest_h [expr { [slow_arrival $lane_pin(clk_h,$lane) clk_h] + \
    [lane_tree_bound $::env(LANE_LIB_SLOW) clk_h min_clock_tree_path] }]
  lappend latest_q [expr { [slow_arrival $lane_pin(clk_q,$lane) clk_q] + \
    [lane_tree_bound $::env(LANE_LIB_SLOW) clk_q max_clock_tree_path] }]
}
set ::divided_target [expr { ([tcl::mathfunc::min {*}$earliest_h] + [tcl::mathfunc::max {*}$latest_q]) / 2 }]
utl::info FLW 968 [format "The top's clk_h and clk_q registers are aimed at %.1f ps, the lanes' from %.1f (clk_h) to %.1f ps (clk_q)." \
  $::divided_target [tcl::mathfunc::min {*}$earliest_h] [tcl::mathfunc::max {*}$latest_q]]

set ::branches $branches
proc branch_missing {branch} {
  set clock [dict get $branch clock]
  set target [expr { $clock == "clk_s" ? $::register_target : $::divided_target }]
  return [expr { $target - [mean [lmap iterm [dict get $branch registers] { slow_arrival $iterm $clock }]] }]
}

set ::chain_segment [dict create]
foreach segment $segments {
  dict set ::chain_segment [dict get $segment chain] $segment
}
proc segment_missing {index} {
  return [tcl::mathfunc::min {*}[lmap member [dict get [dict get $::chain_segment $index] members] {
    branch_missing [lindex $::branches $member] }]]
}
balance [dict keys $::chain_segment] segment_missing

set ::chain_branch [dict create]
foreach branch $branches {
  dict set ::chain_branch [dict get $branch chain] $branch
}
proc branch_chain_missing {index} {
  return [branch_missing [dict get $::chain_branch $index]]
}
balance [dict keys $::chain_branch] branch_chain_missing

# LANE PINS
foreach clock {clk_s clk_h clk_q} {
  foreach lane {0 1 2 3} {
    utl::info FLW 962 [format "%s reaches u_lane%d at %.1f ps at the slow corner." \
      $clock $lane [slow_arrival $lane_pin($clock,$lane) $clock]]
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate of the top and the four
# lanes. The sign-off modes hold it constant, so repair would not build its
# tree, and it gets one here: leaves of 16 pins, a middle level of eight
# leaves each and a root beside the south pin.
set net [[$block findBTerm scan_en] getNet]
set inputs [tree_leaves scan_en $net [input_pins $net] 16]
set inputs [tree_leaves scan_en_middle $net $inputs 8 tap]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
tree_drive root scan_en_root [$pin_box xMin] [um 1.0] $net $inputs
set ::tree_scan_en_loads [llength [input_pins $net]]
if { $::tree_scan_en_loads != 1 } {
  utl::error FLW 965 "The scan_en port drives $::tree_scan_en_loads pins after its tree is built."
}

# test_mode is held constant in every mode as well. It reaches the clock
# muxes and the four lanes along the whole column from its south pin. One
# buffer left a 365 ps slew at the far end, and a buffer beside each pair of
# pins, all four on the root's net, still 965 ps at the far ones
# (rebuild_3). The buffers therefore form a chain up the column, each
# driving its pins and the next.
set net [[$block findBTerm test_mode] getNet]
set inputs [tree_leaves test_mode $net [input_pins $net] 2 tap]
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set chain_net [[[tree_drive root test_mode_root [$pin_box xMin] [um 1.0] $net {}] findITerm Y] getNet]
foreach item [lsort -integer -index 0 [lmap iterm $inputs { list [lindex [pin_centre $iterm] 1] $iterm }]] {
  set input [lindex $item 1]
  $input disconnect
  $input connect $chain_net
  set chain_net [[[$input getInst] findITerm Y] getNet]
}

# The tree builder must not see the three trees, which it would buffer
# again. The clocks return when the constraints are read after the tree.
delete_generated_clock [get_clocks {clk_h clk_q}]
delete_clock [get_clocks clk_s]
