if { ![info exists ::env(TOP_CLOCK_REPORT)] } {
  puts "Error: TOP_CLOCK_REPORT is not set."
  exit 1
}
source [file join [file dirname [file normalize [info script]]] .. flow scripts top_session.tcl]
if { $::top_stage < 4 } {
  puts "Error: [file tail $::env(TOP_DB)] has no clock tree."
  exit 1
}

set clocks {clk_s clk_h clk_q}
set insertion_limit {clk_s 595 clk_h 714 clk_q 714}
set skew_limit 100.0
set alignment_limit 100.0
# The divider delay that the lanes' constraints take at each corner
set lane_divider_delay {slow 90 fast 50}
set failures {}

# LANE VIEWS
# The shortest and longest paths from each lane clock pin to the lane's
# registers, with the 5% early and late derates of the lane's constraints
# taken out, so that they compare with the midway arrivals below.
set file [open $lane_lib r]
set text [read $file]
close $file
foreach clock $clocks {
  set start [string first "pin(\"$clock\")" $text]
  if { $start < 0 } {
    error "top_clock_report: no pin $clock in $lane_lib"
  }
  set pin_text [string range $text $start [string first "pin(" $text [expr { $start + 1 }]]]
  foreach {type derate} {min_clock_tree_path 0.95 max_clock_tree_path 1.05} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) .\s*values\("([^"]+)"\)} $type]
    if { ![regexp $pattern $pin_text -> value] } {
      error "top_clock_report: no $type for $clock in $lane_lib"
    }
    dict set lane_tree $clock $type [expr { $value / $derate }]
    dict set lane_view $clock $type $value
  }
}

# ARRIVALS
# Arrival of a clock's rising edge at a clock pin from the die pin, early,
# late and midway between them, in ps. The clock must be named, because a
# register of clk_h or clk_q is also found among the registers of clk_s,
# their master.
proc arrival {pin clock} {
  # The property query brings the pin's arrivals up to date.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set times($side) {}
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]] } {
        lappend times($side) [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if { [llength $times(min)] == 0 || [llength $times(max)] == 0 } {
    return {}
  }
  set early [tcl::mathfunc::min {*}$times(min)]
  set late [tcl::mathfunc::max {*}$times(max)]
  return [list $early $late [expr { ($early + $late) / 2.0 }]]
}

proc is_lane {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

set report [open $::env(TOP_CLOCK_REPORT) w]
puts $report [format "clock_report: %s corner, %s" $::env(TOP_CORNER) [file tail $::env(TOP_DB)]]
puts $report ""
puts $report [format "%-6s %-28s %6s %9s %9s %9s %9s" clock group sinks min_ps mean_ps max_ps late_ps]

# The dividers are the source of clk_h and clk_q, clocked on an early branch
# of clk_s ahead of the tree, and are left out of clk_s.
set dividers [get_cells {u_clock_gen.divide_h* u_clock_gen.divide_q*}]
if { [llength $dividers] != 2 } {
  error "top_clock_report: [llength $dividers] divider flops found, not two"
}
set divider_names [lmap cell $dividers { get_full_name $cell }]

set register_arrival [dict create]
foreach clock $clocks {
  set groups [dict create]
  set late_max 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [is_lane $pin] || [lsearch -exact $divider_names $cell] >= 0 } {
      continue
    }
    set times [arrival $pin $clock]
    if { $times == "" } {
      continue
    }
    lassign $times early late middle
    dict set register_arrival [get_full_name $pin] $middle
    regexp {^([^.]+)} $cell -> unit
    dict lappend groups "top $unit" $middle
    dict lappend groups "top registers" $middle
    dict lappend groups all $middle
    if { $late > $late_max } {
      set late_max $late
      set latest($clock) $cell
    }
  }
  if { ![dict exists $groups "top registers"] } {
    error "top_clock_report: $clock reaches no register of the top"
  }

  # Lane registers from the lane pin's arrival and the lane's view
  set lane_means {}
  foreach lane {0 1 2 3} {
    set pin [get_pins u_lane$lane/$clock]
    set times [arrival $pin $clock]
    if { $times == "" } {
      error "top_clock_report: $clock does not reach u_lane$lane"
    }
    lassign $times early late middle
    set low [expr { $middle + [dict get $lane_tree $clock min_clock_tree_path] }]
    set high [expr { $middle + [dict get $lane_tree $clock max_clock_tree_path] }]
    set lane_mean($clock,$lane) [expr { ($low + $high) / 2 }]
    set lane_pin($clock,$lane) $middle
    lappend lane_means $lane_mean($clock,$lane)
    dict lappend groups "u_lane$lane pin" $middle
    dict lappend groups "u_lane$lane registers" $low $high
    dict lappend groups all $low $high
    if { $late + [dict get $lane_view $clock max_clock_tree_path] > $late_max } {
      set late_max [expr { $late + [dict get $lane_view $clock max_clock_tree_path] }]
      set latest($clock) "u_lane$lane registers"
    }
  }

  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set count [expr { [string match "u_lane* registers" $group] ? [llength $times] / 2 : [llength $times] }]
    if { [string match "u_lane* registers" $group] } {
      set mean [expr { [tcl::mathop::+ {*}$times] / 2.0 }]
    } else {
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
    puts $report [format "%-6s %-28s %6s %9.1f %9.1f %9.1f" $clock $group \
      [expr { [string match "u_lane* registers" $group] ? "view" : $count }] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  set all [dict get $groups all]
  set top [dict get $groups "top registers"]
  set skew($clock) [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]
  set top_skew($clock) [expr { [tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top] }]
  set insertion($clock) $late_max
  set offset($clock) [expr { [tcl::mathop::+ {*}$top] / [llength $top] - [tcl::mathop::+ {*}$lane_means] / 4 }]
  puts $report ""
}

foreach cell $dividers {
  set pin [get_pins [get_full_name $cell]/CLK]
  lassign [arrival $pin clk_s] early late middle
  puts $report [format "clk_s  %-28s %6d %9.1f   excluded, source of the divided clocks" \
    [get_full_name $cell] 1 $middle]
}

# SUMMARY
puts $report ""
puts $report [format "%-6s %12s %9s %8s %12s %15s  %s" clock insertion_ps limit_ps skew_ps top_skew_ps top_vs_lanes_ps latest]
foreach clock $clocks {
  set limit [dict get $insertion_limit $clock]
  puts $report [format "%-6s %12.1f %9.0f %8.1f %12.1f %15.1f  %s" $clock $insertion($clock) $limit \
    $skew($clock) $top_skew($clock) $offset($clock) $latest($clock)]
  if { $insertion($clock) > $limit } {
    lappend failures [format "%s insertion delay %.1f ps is over %.0f ps" $clock $insertion($clock) $limit]
  }
  if { $skew($clock) > $skew_limit } {
    lappend failures [format "%s skew %.1f ps is over %.0f ps" $clock $skew($clock) $skew_limit]
  }
}

# PCLK
set times {}
foreach pin [all_registers -clock [get_clocks pclk] -clock_pins] {
  lappend times [lindex [arrival $pin pclk] 2]
}
set pclk_skew [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
puts $report [format "pclk   %d registers from %.1f to %.1f ps, skew %.1f ps" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $pclk_skew]
if { $pclk_skew > $skew_limit } {
  lappend failures [format "pclk skew %.1f ps is over %.0f ps" $pclk_skew $skew_limit]
}

# DIVIDER DELAY AT THE LANE PINS
puts $report ""
foreach clock {clk_h clk_q} {
  set gaps {}
  foreach lane {0 1 2 3} {
    lappend gaps [expr { $lane_pin($clock,$lane) - $lane_pin(clk_s,$lane) }]
  }
  puts $report [format "%s at the lane pins after clk_s: %s ps (the lanes' constraints take %d ps)" \
    $clock [join [lmap gap $gaps { format %.1f $gap }] " "] [dict get $lane_divider_delay $::env(TOP_CORNER)]]
}

# DIVIDER ALIGNMENT
# At every register of a path between clk_s and a divided clock, the two
# arrivals, each from the die pin, may differ by 100 ps at most. A lane
# register counts at its lane's mean from the view.
proc register_time {pin clock} {
  upvar #0 register_arrival arrivals lane_mean means
  set name [get_full_name $pin]
  if { [is_lane $pin] } {
    regexp {u_lane([0-3])} $name -> lane
    return $means($clock,$lane)
  }
  set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
  if { [dict exists $arrivals $clock_pin] } {
    return [dict get $arrivals $clock_pin]
  }
  return ""
}

puts $report ""
set pairs_total 0
foreach {launch capture} {clk_s clk_h clk_s clk_q clk_h clk_s clk_q clk_s} {
  set worst 0.0
  set worst_pair ""
  set pairs 0
  foreach side {max min} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [[[$path_end path] start_path] pin]
      set end [$path_end pin]
      if { [$start is_top_level_port] || [$end is_top_level_port] } {
        continue
      }
      set start_time [register_time $start $launch]
      set end_time [register_time $end $capture]
      if { $start_time == "" || $end_time == "" } {
        continue
      }
      incr pairs
      set apart [expr { $end_time - $start_time }]
      if { abs($apart) > abs($worst) } {
        set worst $apart
        set worst_pair "[get_full_name $start] -> [get_full_name $end]"
      }
    }
  }
  incr pairs_total $pairs
  if { $pairs == 0 } {
    continue
  }
  puts $report [format "alignment %s to %s: %d paths, capture minus launch at worst %+.1f ps (%s)" \
    $launch $capture $pairs $worst $worst_pair]
  if { abs($worst) > $alignment_limit } {
    lappend failures [format "%s to %s arrivals differ by %.1f ps" $launch $capture [expr { abs($worst) }]]
  }
}
if { $pairs_total == 0 } {
  lappend failures "no path between clk_s and a divided clock was found"
}

# RESET INTO THE DIVIDERS
# The dividers take their phase from a clk_s register on the balanced tree.
puts $report ""
set divider_paths {}
foreach side {max min} {
  foreach path_end [find_timing_paths -to [get_pins -of_objects $dividers -filter "direction == input"] \
                      -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    lappend divider_paths [list $side [get_full_name [[[$path_end path] start_path] pin]] \
      [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
}
foreach item $divider_paths {
  lassign $item side start end slack
  set start_clock [file dirname $start]/CLK
  set skew_text ""
  if { [dict exists $register_arrival $start_clock] } {
    lassign [arrival [get_pins [file dirname $end]/CLK] clk_s] early late middle
    set skew_text [format ", clock %+.1f ps at the divider" [expr { $middle - [dict get $register_arrival $start_clock] }]]
  }
  puts $report [format "divider %s %s -> %s: slack %.1f ps%s" [dict get {max setup min hold} $side] \
    $start $end $slack $skew_text]
}

foreach failure $failures {
  puts $report "clock_report: FAIL $failure"
}
close $report
puts [exec cat $::env(TOP_CLOCK_REPORT)]
if { [llength $failures] > 0 } {
  puts "clock_report: [llength $failures] failures"
  exit 1
}
puts "clock_report: PASS"
