if { ![info exists ::env(REPORT_DIR)] } {
  puts "Error: REPORT_DIR is not set."
  exit 1
}
source [file dirname [info script]]/top_session.tcl
file mkdir $::env(REPORT_DIR)

# LIMITS
# Placement, with ideal clocks, aims at a worst setup slack no worse than
# 5% of each period. From the tree on, setup and hold must be met.
set clocks {clk_s 888.89 clk_h 1777.78 clk_q 3555.56 pclk 10000}
if { [llength [all_clocks]] == 2 } {
  set clocks {clk_s 10000 pclk 10000}
}

proc slack_figures {clock side} {
  # Paths found by one search are gone after the next, so each result is
  # read before the next search.
  set paths [find_timing_paths -path_group $clock -path_delay $side -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    return {}
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_group $clock -path_delay $side -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  return [list $worst $total [llength $failing]]
}

# REPORTS
set summary [open $::env(REPORT_DIR)/summary.txt w]
puts $summary [format "%s corner, %s, %s" $::env(TOP_CORNER) [file tail $::env(TOP_DB)] [file tail $::env(TOP_SDC)]]
puts $summary [format "%-6s %10s %10s %7s %10s %10s %7s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
set failed {}
foreach {clock period} $clocks {
  set setup [slack_figures $clock max]
  set hold [slack_figures $clock min]
  if { [llength $setup] == 0 } {
    lappend failed "$clock has no timed path"
    continue
  }
  if { [llength $hold] == 0 } {
    set hold {0 0 0}
  }
  puts $summary [format "%-6s %10.1f %10.1f %7d %10.1f %10.1f %7d" $clock {*}$setup {*}$hold]
  if { $::top_stage < 4 } {
    if { [lindex $setup 0] < -0.05 * $period } {
      lappend failed [format "%s worst setup slack %.1f ps is below -5%% of %s ps" $clock [lindex $setup 0] $period]
    }
  } else {
    if { [lindex $setup 0] < 0 } {
      lappend failed [format "%s worst setup slack %.1f ps" $clock [lindex $setup 0]]
    }
    if { [lindex $hold 0] < 0 } {
      lappend failed [format "%s worst hold slack %.1f ps" $clock [lindex $hold 0]]
    }
  }
}
close $summary

set paths [open $::env(REPORT_DIR)/paths.txt w]
close $paths
foreach {clock period} $clocks {
  foreach side {max min} {
    report_checks -path_delay $side -path_group $clock -group_path_count 3 \
      -fields {slew cap fanout} -format full_clock_expanded >> $::env(REPORT_DIR)/paths.txt
  }
}
report_tns > $::env(REPORT_DIR)/tns.txt
report_wns >> $::env(REPORT_DIR)/tns.txt
check_setup -verbose > $::env(REPORT_DIR)/check_setup.txt
puts [exec cat $::env(REPORT_DIR)/summary.txt]
if { [llength $failed] > 0 } {
  puts "TIMING FAIL: [join $failed {; }]"
  exit 1
}
puts "TIMING PASS"
