foreach name {TOP_DB TOP_SDC REPORT_DIR} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set."
    exit 1
  }
}
foreach file [list $::env(TOP_DB) $::env(TOP_SDC)] {
  if { ![file exists $file] } {
    puts "Error: $file does not exist."
    exit 1
  }
}
file mkdir $::env(REPORT_DIR)

# SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if { ![string match "*FAKE*" $file] && ![string match "*250407*" $file] } {
      read_liberty $file
    }
  }
}
if { ![info exists ::env(LANE_LIB_SLOW)] || ![file exists $::env(LANE_LIB_SLOW)] } {
  puts "Error: LANE_LIB_SLOW does not name the lane's slow view."
  exit 1
}
read_liberty $::env(LANE_LIB_SLOW)

read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# REPORTS
# Placement targets a worst setup slack no worse than 5% of each period.
set summary [open $::env(REPORT_DIR)/summary.txt w]
set failed {}
foreach {clock period} {clk_s 888.89 clk_h 1777.78 clk_q 3555.56 pclk 10000} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    lappend failed "$clock has no timed path"
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [get_property $path slack] }]
  }
  puts $summary [format "%-6s worst setup slack %.1f ps, total negative %.1f ps" \
    $clock $worst $total]
  if { $worst < -0.05 * $period } {
    lappend failed [format "%s worst slack %.1f ps is below -5%% of %s ps" $clock $worst $period]
  }
}
close $summary

set paths [open $::env(REPORT_DIR)/setup_paths.txt w]
close $paths
foreach clock {clk_s clk_h clk_q pclk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 \
    -fields {slew cap fanout} -format full_clock_expanded \
    >> $::env(REPORT_DIR)/setup_paths.txt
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
