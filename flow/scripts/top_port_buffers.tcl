# The placer keeps the west inputs' port buffers out of the strip, which is
# a hard blockage, and would pull them into the column far from their lanes.
# They are moved into the strip beside their pins and fixed there.
set block [ord::get_db_block]
set strip [ord::microns_to_dbu $::env(TOP_STRIP_WIDTH)]

# STRIP ROWS
# Each strip row keeps a tap at both ends, so buffers fill the sites between.
set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set tap [$inst getBBox]
    if { [$tap xMin] < $strip } {
      dict lappend taps [$tap yMin] [list [$tap xMin] [$tap xMax]]
    }
  }
}

set free_left [dict create]
set free_right [dict create]
set orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] != 0 || [$box xMax] > $strip } {
    continue
  }
  set left [$box xMin]
  set right [$box xMax]
  if { [dict exists $taps [$box yMin]] } {
    foreach tap [dict get $taps [$box yMin]] {
      lassign $tap tap_left tap_right
      if { $tap_left == $left } {
        set left $tap_right
      } elseif { $tap_right == $right } {
        set right $tap_left
      }
    }
  }
  dict set free_left [$box yMin] $left
  dict set free_right [$box yMin] $right
  dict set orient [$box yMin] [$row getOrient]
}
if { [dict size $free_left] == 0 } {
  utl::error FLW 931 "No rows in the west strip."
}

# NORTH END DENSITY
# The partial blockage of global placement is no keep-out.
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# KEEP-OUT REGION
# The soft blockages of the floorplan become one exclusive region, so that
# the detailed placer and later legalization keep every other cell out. Its
# group holds the buffers fixed there. The global placer diverges on a
# region with no movable member, so the region is made only now.
set region [odb::dbRegion_create $block keep_out]
$region setRegionType EXCLUSIVE
set keep_out [odb::dbGroup_create $region keep_out]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if { [llength [$region getBoundaries]] == 0 } {
  utl::error FLW 936 "No keep-out blockages in the database."
}

# WEST INPUT BUFFERS
set widest_room 0
foreach y [dict keys $free_left] {
  set room [expr { [dict get $free_right $y] - [dict get $free_left $y] }]
  if { $room > $widest_room } {
    set widest_room $room
  }
}
set half_row [expr { [ord::microns_to_dbu 0.27] / 2 }]
set moved 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![regexp {^(band[0-3]_(data\[[0-9]+\]|ovr)|rst_n)$} $port] } {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 932 "Port $port drives [llength $loads] pins, not one port buffer."
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![[$buffer getMaster] isCore] || ![string match "BUF*" [[$buffer getMaster] getName]] } {
    utl::error FLW 933 "Port $port does not drive a buffer."
  }
  set width [[$buffer getMaster] getWidth]

  # The timing-driven placer's repair can replace a port buffer by a strong
  # repeater out in the column (rst_n got a BUFx12f, wider than any strip
  # row). The repeater stays where it is and a new BUFx2 goes in front of it.
  if { $width > $widest_room } {
    set name port_buffer_[regsub -all {[][]} $port _]
    set inserted [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name $name -net_name ${name}_net]
    set new_buffer [sta::sta_to_db_inst $inserted]
    utl::info FLW 937 "Port $port drove [[$buffer getMaster] getName] [$buffer getName], too wide for the strip; [$new_buffer getName] put in front of it."
    set buffer $new_buffer
    set width [[$buffer getMaster] getWidth]
  }

  # Nearest strip row with room, searched outwards from the pin.
  set pin_box [$bterm getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set chosen ""
  foreach y [lsort -integer [dict keys $free_left]] {
    if { [dict get $free_right $y] - [dict get $free_left $y] < $width } {
      continue
    }
    set distance [expr { abs($y + $half_row - $pin_y) }]
    if { $chosen == "" || $distance < $best } {
      set chosen $y
      set best $distance
    }
  }
  if { $chosen == "" } {
    utl::error FLW 934 "The west strip has no room for the buffer of $port ([[$buffer getMaster] getName], [ord::dbu_to_microns $width] um)."
  }
  set x [dict get $free_left $chosen]
  $buffer setOrient [dict get $orient $chosen]
  $buffer setLocation $x $chosen
  $buffer setPlacementStatus FIRM
  $keep_out addInst $buffer
  dict set free_left $chosen [expr { $x + $width }]
  incr moved
}
utl::info FLW 935 "Fixed $moved west port buffers in the strip."
