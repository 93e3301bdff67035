foreach name {TOP_DB TOP_SDC TOP_CORNER TOP_LANE_VIEWS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Error: $name is not set."
    exit 1
  }
}
if { ![dict exists {slow SS fast FF} $::env(TOP_CORNER)] } {
  puts "Error: TOP_CORNER must be slow or fast, not $::env(TOP_CORNER)."
  exit 1
}
set lane_lib $::env(TOP_LANE_VIEWS)/brc_lane_$::env(TOP_CORNER).lib
foreach file [list $::env(TOP_DB) $::env(TOP_SDC) $lane_lib] {
  if { ![file exists $file] } {
    puts "Error: $file does not exist."
    exit 1
  }
}

# ONE CORNER
# A generated clock's latency mixes the corners of a session that holds
# several, so each corner is timed alone, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set letter [dict get {slow SS fast FF} $::env(TOP_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/asap7sc7p5t_*_${vt}_${letter}_nldm_*.lib*] {
    if { ![string match "*250407*" $file] } {
      read_liberty $file
    }
  }
}
read_liberty $lane_lib
read_db $::env(TOP_DB)

# PARASITICS
# Extracted where a SPEF is given, else from placement with clock wires
# taken as M5. They are in place before the constraints ask for clock
# arrivals, and are read again after them, because a load set later is not
# seen until then.
proc top_parasitics {} {
  if { [info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) != "" } {
    read_spef $::env(TOP_SPEF)
    return
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# From the tree on, clocks are propagated and the port budgets count from
# the registers' clock arrival.
set ::top_stage [lindex [split [file tail $::env(TOP_DB)] _] 0]
if { $::top_stage == 5 || ($::top_stage == 6 && (![info exists ::env(TOP_SPEF)] || $::env(TOP_SPEF) == "")) } {
  puts "Error: a routed database is timed from its SPEF, which only the final stage writes."
  exit 1
}
if { $::top_stage >= 4 } {
  set ::clock_tree_built 1
}
top_parasitics
read_sdc $::env(TOP_SDC)
top_parasitics
