foreach name {LANE_ODB LANE_SPEF LANE_SDC LANE_CORNER LANE_LIBS LANE_VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "lane_views: $name is not set"
    }
}
foreach file [list $::env(LANE_ODB) $::env(LANE_SPEF) $::env(LANE_SDC)] {
    if {![file exists $file]} {
        error "lane_views: $file does not exist"
    }
}
set corner $::env(LANE_CORNER)
set directory $::env(LANE_VIEW_DIR)

# ONE CORNER
# With several corners in one session, write_timing_model gives every view the
# slow corner's clock-to-output, so each corner has a session of its own.
foreach lib $::env(LANE_LIBS) {
    read_liberty $lib
}
read_db $::env(LANE_ODB)

# CONSTRAINTS
# The views are written without the port driver, which write_timing_model
# would count into every arc, and with scan_en free, so that the scan and
# enable arcs are in them too. The divider delay ahead of the clk_h and clk_q
# pins belongs to the top, and the model must not carry it.
set ::env(LANE_VIEWS) 1
set ::env(LANE_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_spef $::env(LANE_SPEF)
read_sdc $::env(LANE_SDC)
read_spef $::env(LANE_SPEF)
set_clock_latency -source 0 [all_clocks]

# VIEWS
# Each file is written under a temporary name and then renamed, so that the
# top's flow never reads half a view.
file mkdir $directory
set liberty $directory/brc_lane_$corner.lib
write_timing_model -library_name brc_lane_$corner -cell_name brc_lane $liberty.part
file rename -force $liberty.part $liberty
puts "lane_views: wrote $liberty"

if {$corner eq "slow"} {
    set lef $directory/brc_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef.part
    file rename -force $lef.part $lef
    puts "lane_views: wrote $lef"
}
