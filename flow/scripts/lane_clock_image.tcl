read_db $::env(IMAGE_ODB)

# Nets of one clock, from its pin down through buffers and clock gates
proc clock_nets {port} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach output {Y GCLK} {
                set pin [$inst findITerm $output]
                if {[regexp {^(BUF|ICG)} $master] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    lappend pending [$pin getNet]
                }
            }
        }
    }
    return $found
}

proc draw_clocks {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set group 0
    foreach port {clk_s clk_h clk_q} {
        foreach net [clock_nets $port] {
            gui::highlight_net $net $group
        }
        puts "lane_clock_image: group $group is $port"
        incr group
    }
    save_image -resolution 0.3 $::env(IMAGE_PNG)
}

gui::show draw_clocks false
