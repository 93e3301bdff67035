read_db $::env(IMAGE_ODB)

# Cells are coloured by the top-level instance that holds them, one highlight
# group per block (u_branch0 to u_branch2 share one), at most eight. A flat
# netlist keeps the block in register names only, before the first dot. The
# clock tree's buffers carry a gated net's name after their own and are left
# out, as are hold buffers.
proc colour_blocks {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^([^./]+)[./]} $name -> block]} continue
        if {[regexp {^(clk|delay|hold)} $block]} continue
        regsub {(_first|_second|[0-9]+|\\\[[0-9]+\\\])?$} $block {} block
        if {![dict exists $groups $block]} {
            if {[dict size $groups] == 8} continue
            dict set groups $block [dict size $groups]
        }
        gui::highlight_inst $name [dict get $groups $block]
    }
    dict for {block group} $groups {
        puts "layout_image: group $group is $block"
    }
}

proc draw_layout {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    colour_blocks

    # About 3.3 px per um keeps a lane picture under 500 px wide.
    save_image -resolution 0.3 $::env(IMAGE_PNG)
}

# The GUI runs the drawing once it is up, which offscreen needs.
gui::show draw_layout false
