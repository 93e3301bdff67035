foreach name {TOP_ECO_INPUT TOP_ECO_SPEF TOP_ECO_CORNER TOP_ECO_SDC TOP_HOLD_MARGIN} {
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
read_spef $::env(TOP_ECO_SPEF)
source $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Nets whose pins change lose their wires, so that the incremental route
# takes them again. Every instance that exists now is left where it is.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# Arrival of the rising edge at an instance pin, in ps.
proc arrival {iterm} {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
  if { $pin == "NULL" } {
    utl::error FLW 994 "No timing pin $name/[[$iterm getMTerm] getName]."
  }
  return [get_property $pin arrival_max_rise]
}

set touched_nets {}

# The port registers are judged on the extracted parasitics. Repair takes
# those of placement, with clock wires on M5 as in the flow: with the SPEF
# read, the nets that repair changed had no wire, and its long-wire buffers
# stood beside their drivers, 110 um short of their loads. The incremental
# global route gives no parasitics of its own (EST-0005). Placement
# parasitics take a column net at its straight length, which its route
# over the lanes nearly triples, so repair also splits every wire over
# 40 um.
if { $::env(TOP_ECO_CORNER) == "slow" } {
  # CLK_S PORT REGISTERS
  # The port budgets count from the mean arrival of the top's clk_s
  # registers, the two divider flops among them, and every register that
  # captures from or launches to a port must lie within 5% of the period of
  # it. The top has only 13 clk_s registers, so the dividers, which take
  # clk_s ahead of the tree, pull that mean some 60 ps below the reset
  # generator's leaf, where the port registers of rst_n and of scan chain 16
  # are. Each port register outside the bar gets a leaf buffer of its own,
  # driven from the stage of its segment's delay chain that brings it
  # nearest the mean of the other registers.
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
  utl::info FLW 990 [format "The top's %d clk_s registers other than the %d port registers arrive at %.1f ps on average." \
    $others [llength $port_pins] $target]

  set new_leaves [dict create]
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

    # Back along the segment buffer and its chain, as far as the tap.
    set best_net ""
    set best_error [expr { abs($offset) }]
    set net [$leaf_input getNet]
    while { 1 } {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if { $driver == "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]
           || [string match "*_tap*" [[$driver getInst] getName]] } {
        break
      }
      set driver_input [[$driver getInst] findITerm A]
      set net [$driver_input getNet]
      set error [expr { abs([arrival $driver_input] + $leaf_delay - $target) }]
      if { $error < $best_error } {
        set best_net $net
        set best_error $error
      }
    }
    if { $best_net == "" } {
      utl::warn FLW 991 "No stage of the chain in front of [$leaf getName] brings [$inst getName] nearer the mean."
      continue
    }
    if { ![dict exists $new_leaves [$best_net getName]] } {
      lassign [$inst getLocation] x y
      set master [[ord::get_db] findMaster [[$leaf getMaster] getName]]
      set name [$leaf getName]_port[dict size $new_leaves]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${name}_net]
      $output_net setSigType CLOCK
      [$buffer findITerm A] connect $best_net
      [$buffer findITerm Y] connect $output_net
      dict set new_leaves [$best_net getName] $output_net
      lappend touched_nets $best_net
    }
    lappend touched_nets $leaf_net
    $clock_pin disconnect
    $clock_pin connect [dict get $new_leaves [$best_net getName]]
    utl::info FLW 992 [format "%s at %+.1f ps from the mean: clocked from %s through a leaf of its own." \
      [$inst getName] $offset [$best_net getName]]
  }

  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  # SLEW, CAPACITANCE, SETUP AND HOLD
  # Hold is repaired here at the slow corner too, since the earlier leaves
  # above shorten hold paths out of their registers there as well.
  repair_design -max_wire_length 40 -verbose
  repair_timing -setup -verbose -skip_pin_swap
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
} else {
  # HOLD
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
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
source $::env(TOP_SCRIPTS)/top_keep_out_join.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new, resized or moved cell, and of a reconnected leaf, is
# routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      lappend touched_nets $net
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 993 "[llength $touched_nets] nets are routed again."
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
