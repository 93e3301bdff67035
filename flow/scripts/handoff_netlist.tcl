foreach name {HANDOFF_VIEWS HANDOFF_BLOCK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_netlist: $name is not set"
    }
}
set block $::env(HANDOFF_BLOCK)
set directory $::env(HANDOFF_VIEWS)/$block
set netlist $directory/$block.v
set spef $directory/$block.spef
set files [list $netlist $spef]
if {$block eq "metope_brc"} {
    set lane_lib $::env(HANDOFF_VIEWS)/brc_lane/brc_lane_slow.lib
    lappend files $lane_lib
}
foreach file $files {
    if {![file exists $file]} {
        error "handoff_netlist: $file does not exist"
    }
}

# SLOW CORNER
# The kit's ICG has its rising CLK to GCLK arc in the default arc set only,
# beside a falling arc with a when condition. With SE held at 1 in shift
# mode, OpenSTA keeps the conditional arc alone, and every register behind a
# gate goes unclocked and untimed. Each SEQ library is therefore read from a
# copy without that condition, as sign-off reads it.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {[string match "*250407*" $file]} {
            continue
        }
        if {![string match "*_SEQ_*" $file]} {
            read_liberty $file
            continue
        }
        set stream [open $file]
        set text [read $stream]
        close $stream
        set gates [regexp -all {cell \(ICG} $text]
        set arcs [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$gates == 0 || $arcs != $gates} {
            error "handoff_netlist: $file has $gates clock gates and $arcs conditional GCLK falling arcs"
        }
        set stream [file tempfile copy [file tail $file]]
        puts -nonewline $stream $text
        close $stream
        read_liberty $copy
        file delete $copy
    }
}
# The SRAMs have a typical view only.
if {$block eq "brc_lane"} {
    read_liberty $platform/fakeram7_64x256.lib
    read_liberty $platform/fakeram_256x64.lib
} else {
    read_liberty $lane_lib
}
read_verilog $netlist
link_design $block
read_spef $spef

# ANNOTATION
# Every driver with a loaded net must be annotated in full. Drivers without
# a net or load (tie cells, unused outputs) have no wire.
set report [file rootname $spef].annotation
report_parasitic_annotation -report_unannotated > $report
set stream [open $report]
set kind ""
set missing {}
while {[gets $stream line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        continue
    }
    if {[regexp {^ (\S+)$} $line -> driver]} {
        if {$kind eq "partially unannotated"} {
            lappend missing $driver
            continue
        }
        set pin [get_pins -quiet $driver]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $driver]
        }
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend missing $driver
        }
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
        close $stream
        error "handoff_netlist: unparsed line in $report: $line"
    }
}
close $stream
file delete $report
if {$kind eq ""} {
    error "handoff_netlist: no annotation summary from report_parasitic_annotation"
}
if {[llength $missing] > 0} {
    error "handoff_netlist: [llength $missing] drivers of $block are not fully annotated by $spef, first [lindex $missing 0]"
}
puts "handoff_netlist: $netlist linked, every loaded driver annotated by $spef"

# CONSTRAINTS
# Only the routed top's own constraints are handed over. They are read on
# the netlist as the chip's timing will read them.
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    read_spef $spef

    # CLOCKED REGISTERS
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        foreach edge {rise fall} {
            if {[get_property $pin arrival_max_$edge] in {"" INF -INF}} {
                lappend unclocked [get_full_name $pin]
                break
            }
        }
    }
    if {[llength $unclocked]} {
        error "handoff_netlist: [llength $unclocked] register clock pins miss an edge of their clock, first [lindex $unclocked 0]"
    }

    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            error "handoff_netlist: no $side path timed with $::env(HANDOFF_SDC)"
        }
        set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
        puts [format "handoff_netlist: %s, SS, worst %s slack %.1f ps" [file tail $::env(HANDOFF_SDC)] \
                  [dict get {max setup min hold} $side] $worst]
    }
}
