foreach name {LANE_ODB LANE_SDC LANE_CORNER OUT_DIR} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set."
    exit 1
  }
}
foreach file [list $::env(LANE_ODB) $::env(LANE_SDC)] {
  if { ![file exists $file] } {
    puts "Error: $file does not exist."
    exit 1
  }
}

# LIBERTY OF ONE CORNER
# A session with both corners would give the fast view the slow
# clock-to-output, so each corner is written in its own session.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set letter [dict get {slow SS typical TT fast FF} $::env(LANE_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/asap7sc7p5t_*_${vt}_${letter}_nldm_*.lib*] {
    if { ![string match "*FAKE*" $file] && ![string match "*250407*" $file] } {
      read_liberty $file
    }
  }
}
# The SRAMs have a typical view only.
read_liberty $platform/fakeram7_64x256.lib
read_liberty $platform/fakeram_256x64.lib

read_db $::env(LANE_ODB)

# The port driver is left out of the views, because write_timing_model
# would count it into every arc.
set sdc_copy $::env(OUT_DIR)/brc_lane_views.sdc
set source [open $::env(LANE_SDC) r]
set copy [open $sdc_copy w]
while { [gets $source line] >= 0 } {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc_copy

# A routed lane brings its SPEF. Before routing, clock wires are estimated
# as M5, as the lane flow does, since the platform's 51 ohm/um for every
# clock wire put about 50 ps on the lane's longest clk_q paths.
if { [info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) != "" } {
  read_spef $::env(LANE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A database from the clock tree stage on has a built tree, so its clocks
# are propagated. The views leave out the source latency either way.
if { [regexp {^([0-9])_} [file tail $::env(LANE_ODB)] -> stage] && $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name brc_lane_$::env(LANE_CORNER) \
  $::env(OUT_DIR)/brc_lane_$::env(LANE_CORNER).lib
if { $::env(LANE_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/brc_lane.lef
}
