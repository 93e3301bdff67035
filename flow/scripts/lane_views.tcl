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

# SLEW LIMIT
# write_timing_model gives the pins no slew limit, so the top's repair and
# sign-off would let its nets reach the lane with any slew, and the first
# routed top brought ctl_frame and the configuration bits there with up to
# 1.3 ns. Every lane pin meets kit cells inside, so the view takes the kit's
# 320 ps (time unit 1 ps in both): on each signal input, and as the library
# default, which OpenSTA applies to outputs only.
set stream [open $liberty.part]
set text [read $stream]
close $stream
if {![regsub {\n(\s*)time_unit\s*:\s*"1ps"\s*;} $text "&\n\\1default_max_transition : 320;" text]} {
    error "lane_views: no 1ps time_unit line in $liberty.part"
}
set inputs [regsub -all {(\n\s*pin\("([^"]+)"\) \{\n(\s*)direction : input;)} $text "\\1\n\\3max_transition : 320;" text]
regsub -all {(\n\s*pin\("(VDD|VSS)"\) \{\n\s*direction : input;)\n\s*max_transition : 320;} $text {\1} text
if {$inputs == 0} {
    error "lane_views: no input pin found in $liberty.part"
}
puts "lane_views: 320 ps slew limit on [expr {$inputs - 2}] input pins"
set stream [open $liberty.part w]
puts -nonewline $stream $text
close $stream
file rename -force $liberty.part $liberty
puts "lane_views: wrote $liberty"

if {$corner eq "slow"} {
    set lef $directory/brc_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef.part
    file rename -force $lef.part $lef
    puts "lane_views: wrote $lef"
}
