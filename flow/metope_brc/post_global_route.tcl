# REPAIR ON THE GLOBAL ROUTE
# Repair buffers of the long column nets that global route takes over the
# lanes land far from any row and move up to 60 um when legalized. The
# stock incremental route of their nets then did not end, so the whole
# design is routed again after each repair, which takes about 5 minutes.
proc route_again {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
}

# Repair runs again on each new route until it finds no slew or
# capacitance miss, and keeps 20% in hand for detailed routing, whose
# extracted wires came out some 10% longer than the global route's.
estimate_parasitics -global_routing
for { set round 1 } { $round <= 4 } { incr round } {
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  utl::info FLW 981 "Repair round $round: $slew_misses slew and $cap_misses capacitance misses before repair."
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  if { [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && $round > 1 } {
    break
  }
  detailed_placement
  route_again
}

repair_timing_helper
detailed_placement
route_again

global_connect
write_guides $::env(RESULTS_DIR)/route.guide
report_metrics 5 "global route after repair"
