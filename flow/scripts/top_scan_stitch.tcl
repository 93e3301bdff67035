set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# The clock net is followed back through gates and buffers to a clock port
# or to the output of a clock mux in the clock generator.
proc clock_source { net } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "*u_mux_h.u_mux" [$inst getName]] } {
      return clk_h
    }
    if { [string match "*u_mux_q.u_mux" [$inst getName]] } {
      return clk_q
    }
    if { [string match "ICG*" $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# One chain for each functional clock, so that no chain crosses from one
# clock tree to another. Chains 0 to 15 are the lanes' own.
set chain_of_clock {clk_s 16 clk_h 17 clk_q 18 pclk 19}
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_of_clock $source] } {
    utl::error FLW 941 "Cannot tell the clock of [$inst getName] (traced to '$source')."
  }
  dict lappend flops [dict get $chain_of_clock $source] $inst
}

# CHAIN ORDER
# The column is narrow, so each chain climbs its west half and returns down
# its east half, which ends the chain near the south scan pins.
proc chain_order { insts } {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if { $x < $middle } {
      lappend up [list $y $x $inst]
    } else {
      lappend down [list $y $x $inst]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $up] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 $down] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output the
# tester would read straight from an asynchronous capture, nor on a divider
# flop, whose output is a clock and must not carry the wire to scan_out.
proc can_end_chain { inst } {
  set name [$inst getName]
  return [expr { ![string match "*.stage1\$*" $name] && ![string match "u_clock_gen.*" $name] }]
}

# PORT BUFFERS
proc port_buffer { name location } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location { bterm } {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# STITCH
dict for {chain insts} $flops {
  set order [chain_order $insts]
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { [can_end_chain [lindex $order $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 946 "Chain $chain has no flop that may end it."
  }
  set last [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $last]]

  # Nor may a chain start on a divider flop. It takes clk_s ahead of the
  # tree, some 350 ps before the registers that the scan input's budget
  # counts from, which left the path from scan_in 3 ps at SS.
  for { set index 0 } { $index < [llength $order] - 1 } { incr index } {
    if { ![string match "u_clock_gen.*" [[lindex $order $index] getName]] } {
      break
    }
  }
  set first [lindex $order $index]
  set order [concat [list $first] [lreplace $order $index $index]]

  # scan_in: port, buffer, first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  if { [llength [$in_net getITerms]] > 0 } {
    utl::error FLW 942 "scan_in\[$chain\] already drives pins."
  }
  set buffer [port_buffer scan_in${chain}_buffer [pin_location $in_port]]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain${chain}_in]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out: the RTL ties it low until now.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  set port_buffer_input ""
  if { $driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]
       && [llength [$out_net getITerms]] == 1 } {
    set port_buffer_input [[$driver getInst] findITerm A]
    set tied_net [$port_buffer_input getNet]
  } else {
    set tied_net $out_net
  }
  set tie [$tied_net getFirstOutput]
  if { $tie == "NULL" || ![string match "TIELO*" [[[$tie getInst] getMaster] getName]] } {
    utl::error FLW 943 "scan_out\[$chain\] is not tied low before stitching."
  }

  if { $port_buffer_input != "" } {
    $port_buffer_input disconnect
    $port_buffer_input connect $previous
  } else {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]_port"]
    $out_port connect $out_net
    set buffer [port_buffer scan_out${chain}_buffer [pin_location $out_port]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }

  # Remove the tie cell once it drives nothing.
  if { [llength [$tied_net getITerms]] == 1 && [llength [$tied_net getBTerms]] == 0 } {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tied_net
  }
  utl::info FLW 944 "Chain $chain holds [llength $order] flops."
}

foreach chain {16 17 18 19} {
  if { ![dict exists $flops $chain] } {
    utl::error FLW 945 "Chain $chain has no flops."
  }
}
