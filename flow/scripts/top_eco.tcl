foreach name {TOP_ECO_INPUT TOP_ECO_SPEF TOP_ECO_CORNER TOP_ECO_SDC TOP_HOLD_MARGIN TOP_SETUP_MARGIN} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Error: $name is not set."
    exit 1
  }
}
foreach file [list $::env(TOP_ECO_INPUT) $::env(TOP_ECO_SPEF) $::env(TOP_ECO_SDC)] {
  if { ![file exists $file] } {
    puts "Error: $file does not exist."
    exit 1
  }
}

# ONE CORNER
# A generated clock's latency mixes the corners of a session that holds
# several, so a round repairs one corner: slew, capacitance, setup and the
# clk_s port registers at slow, hold at fast.
set ::env(CORNERS) $::env(TOP_ECO_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_INPUT)
set ::clock_tree_built 1
source $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Every routed net takes its extracted parasitics. The nets that an edit
# below makes have none, and repair's own buffering is left out for that
# reason: with the SPEF alone its long-wire buffers stood beside their
# drivers, 110 um short of their loads.
read_spef $::env(TOP_ECO_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Every instance that exists now is left where it is.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers

# Arrival of the rising edge at an instance pin, in ps.
proc arrival {iterm} {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
  if { $pin == "NULL" } {
    utl::error FLW 994 "No timing pin $name/[[$iterm getMTerm] getName]."
  }
  return [get_property $pin arrival_max_rise]
}

if { $::env(TOP_ECO_CORNER) == "slow" } {
  # CLK_S PORT REGISTERS
  # The port budgets count from the mean arrival of the top's clk_s
  # registers, the two divider flops among them, and every register that
  # captures from or launches to a port must lie within 5% of the period of
  # it. The top has only 16 clk_s registers, so the dividers, which take
  # clk_s ahead of the tree, pull that mean some 45 to 60 ps below the
  # leaves of the registers at rst_n and at the scan ports. Each port
  # register outside the bar gets a leaf buffer of its own, driven from the
  # stage of its segment's delay chain that brings it nearest the middle of
  # the late half of the bar, once the mean has moved with it. Aimed at the
  # mean of the other registers, the first ECO rounds put them 15 ps before
  # the lanes' earliest clk_s registers, which made the whole design's clk_s
  # skew 103.6 ps.
  set clk_s_sinks {}
  foreach pin [all_registers -clock [get_clocks clk_s] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [get_name [get_property $pin clocks]] != "clk_s" } {
      continue
    }
    lappend clk_s_sinks $iterm
  }

  set port_registers {}
  foreach port [get_ports -filter "direction == input"] {
    if { [lsearch {clk_s pclk scan_en test_mode} [get_name $port]] >= 0 } {
      continue
    }
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
  set port_pins {}
  foreach inst [lsort -unique $port_registers] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [lsearch $clk_s_sinks $clock_pin] >= 0 } {
      lappend port_pins $clock_pin
    }
  }

  set total 0.0
  set others 0
  foreach iterm $clk_s_sinks {
    if { [lsearch $port_pins $iterm] < 0 } {
      set total [expr { $total + [arrival $iterm] }]
      incr others
    }
  }
  set target [expr { $total / $others }]
  set limit [expr { 0.05 * 888.89 - 5.0 }]
  set latest [expr { ($total + [llength $clk_s_sinks] * $limit) / $others }]
  set earliest [expr { ($total - [llength $clk_s_sinks] * $limit) / $others }]
  utl::info FLW 990 [format "The top's %d clk_s registers other than the %d port registers arrive at %.1f ps on average; port registers may lie at %.1f to %.1f ps." \
    $others [llength $port_pins] $target $earliest $latest]

  set new_leaves [dict create]
  set leaf_nets {}
  foreach clock_pin $port_pins {
    set inst [$clock_pin getInst]
    set offset [expr { [arrival $clock_pin] - $target }]
    if { abs($offset) <= $limit } {
      continue
    }
    set leaf_net [$clock_pin getNet]
    set leaf [[lindex [lmap iterm [$leaf_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set leaf_input [$leaf findITerm A]
    set leaf_delay [expr { [arrival $clock_pin] - [arrival $leaf_input] }]

    # Back along the segment buffer and its chain, as far as the tap, for
    # the stage nearest the middle of the bar's late half. The latest stage
    # inside the bar left the port registers 2.5 ps inside it, because the
    # other registers came 23 ps earlier once their leaf lost the port
    # registers' load (variant ecotest9).
    set aim [expr { ($target + $latest) / 2.0 }]
    set best_net ""
    set best_error ""
    set net [$leaf_input getNet]
    while { 1 } {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if { $driver == "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]
           || [string match "*_tap*" [[$driver getInst] getName]] } {
        break
      }
      set driver_input [[$driver getInst] findITerm A]
      set net [$driver_input getNet]
      set candidate [expr { [arrival $driver_input] + $leaf_delay }]
      if { $candidate <= $latest && $candidate >= $earliest
           && ($best_error == "" || abs($candidate - $aim) < $best_error) } {
        set best_net $net
        set best_error [expr { abs($candidate - $aim) }]
      }
    }
    if { $best_net == "" } {
      utl::warn FLW 991 "No stage of the chain in front of [$leaf getName] brings [$inst getName] inside the bar."
      continue
    }
    if { ![dict exists $new_leaves [$best_net getName]] } {
      lassign [$inst getLocation] x y
      set master [[ord::get_db] findMaster [[$leaf getMaster] getName]]
      set name [$leaf getName]_[file tail $::env(RESULTS_DIR)]_port[dict size $new_leaves]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${name}_net]
      $output_net setSigType CLOCK
      [$buffer findITerm A] connect $best_net
      [$buffer findITerm Y] connect $output_net
      dict set new_leaves [$best_net getName] $output_net
    }
    lappend leaf_nets $leaf_net
    $clock_pin disconnect
    $clock_pin connect [dict get $new_leaves [$best_net getName]]
    utl::info FLW 992 [format "%s at %+.1f ps from the mean: clocked from %s through a leaf of its own." \
      [$inst getName] $offset [$best_net getName]]
  }

  # EMPTIED LEAVES
  # A leaf whose registers all moved to leaves of their own drives nothing,
  # and goes with its net, and so does every buffer above it that then
  # drives nothing. rebuild_5 kept two such leaves, and their nets had no
  # parasitics for the flat checks. A segment buffer left driving an empty
  # net stops the detailed route with DRT-0222, since global route gives a
  # net of one pin no guide.
  set empty_nets [lsort -unique $leaf_nets]
  while { [llength $empty_nets] } {
    set net [lindex $empty_nets 0]
    set empty_nets [lrange $empty_nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if { [llength $loads] || [llength [$net getBTerms]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if { ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
        utl::error FLW 989 "[$buffer getName] drives the empty net [$net getName] and is not a buffer."
      }
      set input_net [[$buffer findITerm A] getNet]
      utl::info FLW 997 "[$buffer getName] drives nothing once its registers have moved, and is removed."
      odb::dbInst_destroy $buffer
      if { $input_net != "NULL" } {
        lappend empty_nets $input_net
      }
    }
    odb::dbNet_destroy $net
  }

}


if { $::env(TOP_ECO_CORNER) == "slow" } {
  # The slow rounds repair slew to 300 ps, 20 ps inside the kit's and the
  # lane views' 320 ps, since routing the repaired nets again left a lane
  # pin 1.2 ps over 320 ps in a trial (top_eco_7). Clock nets stay far below
  # either figure.
  set_max_transition 300 [current_design]

  # SLEW AND CAPACITANCE
  # A buffer or inverter that drives a net over its slew or capacitance
  # limit takes the next size of its family, on the extracted parasitics,
  # until none is over or it has no larger size. Buffering is left to the
  # flow: the nets it would make here have no parasitics.
  set sizes {
    BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    INV {1 2 3 4 5 6 8 11 13}
  }
  for { set round 1 } { $round <= 16 } { incr round } {
    set report $::env(REPORTS_DIR)/eco_limits_$round.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers {}
    set stream [open $report]
    while { [gets $stream line] >= 0 } {
      if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    close $stream
    set resized 0
    foreach inst [lsort -unique $drivers] {
      if { ![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> family size flavor] } {
        continue
      }
      set family_sizes [dict get $sizes $family]
      set index [lsearch $family_sizes $size]
      if { $index < 0 || $index == [llength $family_sizes] - 1 } {
        continue
      }
      set master [[ord::get_db] findMaster ${family}x[lindex $family_sizes [expr { $index + 1 }]]_ASAP7_75t_$flavor]
      if { $master == "NULL" } {
        continue
      }
      $inst swapMaster $master
      incr resized
    }
    utl::info FLW 995 "Sizing round $round: [llength [lsort -unique $drivers]] drivers of nets over a limit, $resized resized."
    if { $resized == 0 } {
      break
    }
  }

  # A net still over its limit has a driver that cannot grow, a lane's
  # output or a logic gate, or a route whose resistance binds. Repeaters
  # split it evenly along the line from its driver to its loads' centre,
  # one for each multiple of the limit that its slew reaches, at most three,
  # and inside the column.
  set column_left 0
  foreach lane {0 1 2 3} {
    set column_left [expr { max($column_left, [[[$block findInst u_lane$lane] getBBox] xMax]) }]
  }
  set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set round_name [file tail $::env(RESULTS_DIR)]
  set report $::env(REPORTS_DIR)/eco_limits_repeaters.rpt
  report_check_types -max_slew -violators > $report
  set worst [dict create]
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew] } {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      set ratio [expr { $slew / $limit }]
      if { ![dict exists $worst [$net getName]] || [dict get $worst [$net getName]] < $ratio } {
        dict set worst [$net getName] $ratio
      }
    }
  }
  close $stream
  set repeaters 0
  dict for {name ratio} $worst {
    # The clock trees are left alone. The trees of test_mode and scan_en are
    # no clocks, though the tree script marks their nets as such.
    set net [$block findNet $name]
    if { [$net getSigType] == "CLOCK" && ![string match "test_mode*" $name] && ![string match "scan_en*" $name] } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver == "" || [llength $loads] == 0 } {
      continue
    }
    set box [$driver getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      set load_x [expr { $load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads] }]
      set load_y [expr { $load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads] }]
    }
    set count [expr { min(3, int(ceil($ratio)) - 1) }]
    set source $net
    for { set index 1 } { $index <= $count } { incr index } {
      set fraction [expr { double($index) / ($count + 1) }]
      set x [expr { max($column_left + 500, int($driver_x + $fraction * ($load_x - $driver_x))) }]
      set y [expr { int($driver_y + $fraction * ($load_y - $driver_y)) }]
      set repeater [odb::dbInst_create $block $repeater_master ${round_name}_repeater$repeaters]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${round_name}_repeater${repeaters}_net]
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $output
      set source $output
      incr repeaters
    }
    if { $source != $net } {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
      }
    }
  }
  utl::info FLW 996 "[dict size $worst] nets still over their slew limit, $repeaters repeaters."

  # SETUP AND HOLD
  # Setup keeps the margin that the lane views' largest difference from
  # flat timing asks for (implementation notes, "ECO rounds"). Hold is
  # repaired here at the slow corner too, since the earlier leaves above
  # shorten hold paths out of their registers there as well.
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -verbose -skip_pin_swap
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
} else {
  # HOLD
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
}

# PLACEMENT OF THE NEW CELLS
# Cells that existed before and kept their size stay where they are; only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Hold buffers on the band inputs stand in the west strip and join the
# keep-out group, or legalization moves them 140 um into the column (17
# setup misses on the band inputs in the first trial). Repeaters and leaves
# stand in the column.
source $::env(TOP_SCRIPTS)/top_keep_out_join.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# Every signal net loses its wires and the whole design is routed again,
# global route first. On the guides of an incremental global route the
# detailed route started at two to four times the violations of a fresh
# route and did not converge in two hours (run record eco_route_1).
set cleared 0
foreach net [$block getNets] {
  if { [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 993 "$cleared nets lose their wires and are routed again."
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE AND FILL
# The route can stop with DRT-1231, a pin without an access point, on an
# instance that the round did not touch (the scan enable of u_bridge_q's
# response_rdata[24] in the first hold round of rebuild_14). Every net of
# such an instance then loses its wires as well, and the route runs again,
# three times at most.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if { $attempt == 3 || [llength $pins] == 0 } {
    error $message
  }
  global_route -start_incremental
  set cleared {}
  foreach {match pin} $pins {
    set inst_name [regsub {/[^/]+$} $pin {}]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 999 "No instance $inst_name for the pin without access point."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
  }
  utl::info FLW 998 "Detailed route attempt $attempt stopped on [expr { [llength $pins] / 2 }] pins without access point; [llength $cleared] nets are routed again: [join $cleared {, }]."
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
