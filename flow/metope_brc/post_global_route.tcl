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

estimate_parasitics -global_routing
repair_design_helper
detailed_placement
route_again

repair_timing_helper
detailed_placement
route_again

global_connect
write_guides $::env(RESULTS_DIR)/route.guide
report_metrics 5 "global route after repair"
