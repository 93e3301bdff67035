foreach name {IMAGE_ODB IMAGE_OUT} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set."
    exit 1
  }
}
read_db $::env(IMAGE_ODB)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/*" visible false

# The floorplan picture shows the M7 and M8 straps, the placed one the
# registers of each unit and the clock tree buffers in their own colours.
if { [info exists ::env(IMAGE_GRID)] } {
  foreach layer {M7 M8} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
} else {
  set units {
    0 {u_sum.*}
    1 {u_trig_pack.*}
    2 {u_acq_pack.*}
    3 {u_apb_slave.* u_bridge_q.* u_csr.* u_frame_ctrl.*}
    4 {u_clock_gen.* u_reset_gen.*}
    5 {input* scan_*_buffer}
    6 {clk_s_* clk_h_* clk_q_*}
  }
  foreach {colour patterns} $units {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $colour
    }
  }
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if { [info exists ::env(IMAGE_AREA)] } {
  set area $::env(IMAGE_AREA)
}
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 260 }]
save_image -area $area -width $width $::env(IMAGE_OUT)
