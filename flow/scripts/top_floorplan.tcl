set block [ord::get_db_block]

# LANE STACK
set lane_master [[ord::get_db] findMaster brc_lane]
if { $lane_master == "NULL" } {
  utl::error FLW 901 "No brc_lane master in the database."
}
set lane_pitch $::env(TOP_LANE_PITCH)
set strip $::env(TOP_STRIP_WIDTH)

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

for { set lane 0 } { $lane < 4 } { incr lane } {
  place_macro -macro_name u_lane$lane -orientation R0 \
    -location [list $strip [expr { $::env(TOP_STACK_BOTTOM) + $lane * $lane_pitch }]]
  [$block findInst u_lane$lane] setPlacementStatus FIRM
}

set column_left 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_left [expr { max($column_left, [ord::dbu_to_microns [$box xMax]]) }]
  set lane_top($lane) [ord::dbu_to_microns [$box yMax]]
  set lane_bottom($lane) [ord::dbu_to_microns [$box yMin]]
}
set column_left [expr { 0.054 * ceil($column_left / 0.054 - 1e-6) }]
utl::info FLW 902 [format "Lane pitch %.3f um, column %.3f to %.3f um." \
  $lane_pitch $column_left $die_width]

# WEST PINS
# Each band pin is level with its lane's input pin, so the path from the
# port through the strip buffer to the lane runs straight on M4.
proc place_level_pin { port iterm } {
  set box [$iterm getBBox]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  place_pin -pin_name $port -layer M4 -location [list 0 $y] \
    -pin_size {0.3 0.024} -force_to_die_boundary
}

for { set lane 0 } { $lane < 4 } { incr lane } {
  set inst [$block findInst u_lane$lane]
  for { set bit 0 } { $bit < 12 } { incr bit } {
    place_level_pin "band${lane}_data\[$bit\]" [$inst findITerm "smp_data\[$bit\]"]
  }
  place_level_pin band${lane}_ovr [$inst findITerm smp_ovr]
}

# The clk_s trunk runs along the middle channel, and rst_n beside it.
set middle [expr { ($lane_top(1) + $lane_bottom(2)) / 2 }]
place_pin -pin_name clk_s -layer M4 -location [list 0 [expr { $middle + 0.24 }]] \
  -pin_size {0.3 0.024} -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr { $middle - 0.24 }]] \
  -pin_size {0.3 0.024} -force_to_die_boundary

# EAST PINS
# Bit i of the summed word reaches three pins, trig_data[i] and
# acq_data[i] through the trigger register and acq_data[96 + i] directly,
# so those three pins stand together, sample by sample from the south. The
# summation of a sample can then sit beside its own pins, and no output bit
# crosses the die to reach them.
set east_pins {}
for { set sample 0 } { $sample < 8 } { incr sample } {
  for { set bit 0 } { $bit < 12 } { incr bit } {
    lappend east_pins "trig_data\[[expr { 12 * $sample + $bit }]\]" \
      "acq_data\[[expr { 12 * $sample + $bit }]\]" \
      "acq_data\[[expr { 12 * ($sample + 8) + $bit }]\]"
  }
  if { $sample == 3 } {
    lappend east_pins trig_phase acq_phase
  }
}
set east_step [expr { $die_height / [llength $east_pins] }]
set y [expr { $east_step / 2 }]
foreach port $east_pins {
  place_pin -pin_name $port -layer M4 -location [list $die_width $y] \
    -pin_size {0.3 0.024} -force_to_die_boundary
  set y [expr { $y + $east_step }]
}

# NORTH AND SOUTH PINS
# Both edges use the column's width only, because the lanes block M5 below.
proc place_row_of_pins { ports left right y } {
  set step [expr { ($right - $left) / [llength $ports] }]
  set x [expr { $left + $step / 2 }]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.3} -force_to_die_boundary
    set x [expr { $x + $step }]
  }
}

set north_pins {presetn psel penable pwrite}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend north_pins "paddr\[$bit\]"
}
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend north_pins "pwdata\[$bit\]"
}
lappend north_pins pclk
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend north_pins "prdata\[$bit\]"
}
lappend north_pins pready pslverr
place_row_of_pins $north_pins [expr { $column_left + 0.3 }] \
  [expr { $die_width - 0.3 }] $die_height

set south_pins {test_mode scan_en}
for { set chain 0 } { $chain < 20 } { incr chain } {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row_of_pins $south_pins [expr { $column_left + 0.3 }] \
  [expr { $die_width - 0.3 }] 0

# Every port must have been placed above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 903 "Ports without a place: $unplaced"
}
