proc pins_fail {message} {
    puts "clock_pins: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        pins_fail "$name is not set"
    }
    return $default
}

set mode [setting CLOCK_PINS_MODE]
set corner [setting CLOCK_PINS_CORNER]
if {$mode ni {func shift}} {
    pins_fail "CLOCK_PINS_MODE must be func or shift, not $mode"
}
if {$corner ni {slow fast}} {
    pins_fail "CLOCK_PINS_CORNER must be slow or fast, not $corner"
}
set database [setting TOP_DB build/metope_brc/results/asap7/metope_brc/base/6_final.odb]
set spef [setting TOP_SPEF [file join [file dirname $database] 6_final.spef]]
set sdc [setting CLOCK_PINS_SDC constraints/metope_brc_$mode.sdc]
set lane_views [setting CLOCK_PINS_LANE_VIEWS build/brc_lane/results/asap7/brc_lane/base]
set window_file [setting CLOCK_PINS_WINDOW [file join $lane_views clock_window.txt]]
set lane_lib [file join $lane_views brc_lane_$corner.lib]
foreach file [list $database $spef $sdc $lane_lib $window_file] {
    if {![file isfile $file]} {
        pins_fail "missing input $file"
    }
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set pairs {clk_h clk_q clk_h-clk_q}

# WINDOW
# One line for each mode, corner and lag: mode corner name low high, in ps.
# Every line must parse, and this session's mode and corner need each lag
# exactly once.
set stream [open $window_file]
set number {[-+]?[0-9]+(\.[0-9]+)?}
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {![regexp "^(func|shift) (slow|typical|fast) (clk_h|clk_q|clk_h-clk_q) ($number) ($number)\$" $line \
              -> line_mode line_corner name low - high]} {
        close $stream
        pins_fail "unparsed line $line_number in $window_file: $line"
    }
    if {$line_mode ne $mode || $line_corner ne $corner} continue
    if {[info exists window($name)]} {
        close $stream
        pins_fail "two windows for $mode $corner $name in $window_file"
    }
    set window($name) [list $low $high]
}
close $stream
foreach name $pairs {
    if {![info exists window($name)]} {
        pins_fail "no window for $mode $corner $name in $window_file"
    }
}

# ONE CORNER
# The kit's cells of this corner and the lane's view of it; the top has no
# SRAM of its own.
set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsearch -all -inline -not [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] *250407*]
        if {[llength $files] != 1} {
            pins_fail "expected one $group $vt $corner_tag library in $library_dir, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $lane_lib
read_db $database

# Parasitics are in place before the constraints ask for clock arrivals, and
# are read again after them, because a load set later is not seen until then.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ARRIVALS
# Rising edge at the lane's clock pin, counted from the die pin clk_s. In
# func each pin carries its own clock, and in shift the bypass muxes put
# clk_s on all three.
proc pin_arrival {pin expected} {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$pin_clocks ne $expected} {
        pins_fail "[get_full_name $pin] is reached by '$pin_clocks', not $expected"
    }
    return [rise_arrival $pin]
}

proc rise_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early > 1e6 || $late > 1e6} {
        pins_fail "no arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# CLOCK PATHS
# The pins that drive a lane pin's clock, back to the die pin: through every
# cell from the input whose arc is not disabled by a constant, and through a
# register from its clock pin. Where two lane pins' paths part, the early
# and late arrivals of the last shared pin differ by the derates only, and
# flat timing takes that difference back.
set disabled_file [file join [file dirname [setting CLOCK_PINS_REPORT /tmp/clock_pins.rpt]] disabled_edges_${mode}_$corner.txt]
file mkdir [file dirname $disabled_file]
report_disabled_edges > $disabled_file
set disabled [dict create]
set stream [open $disabled_file]
while {[gets $stream line] >= 0} {
    if {[llength $line] >= 4 && [lindex $line 3] ne "when:"} {
        dict set disabled [lrange $line 0 2] 1
    }
}
close $stream

proc clock_path {pin} {
    set path {}
    for {set hops 0} {$hops < 100} {incr hops} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            pins_fail "no net at [get_full_name $pin]"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return $path
        }
        if {[llength $driver] != 1} {
            pins_fail "[get_full_name $net] has [llength $driver] drivers"
        }
        lappend path [get_full_name $driver]
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_input [lmap input $inputs {expr {[get_property $input lib_pin_name] eq "CLK" ? $input : [continue]}}]
        if {[llength $clock_input] == 1} {
            set pin [lindex $clock_input 0]
            continue
        }
        set active {}
        foreach input $inputs {
            set key [list [get_full_name $cell] [get_property $input lib_pin_name] [get_property $driver lib_pin_name]]
            if {[dict exists $::disabled $key]} continue
            if {![string is double -strict [get_property $input arrival_max_rise]]} continue
            lappend active $input
        }
        if {[llength $active] != 1} {
            pins_fail "the clock path through [get_full_name $cell] has [llength $active] active inputs"
        }
        set pin [lindex $active 0]
    }
    pins_fail "no die pin within 100 cells of [get_full_name $pin]"
}

proc shared_spread {first second} {
    foreach pin $first {
        if {$pin in $second} {
            lassign [rise_arrival [get_pins $pin]] early late
            return [list $pin [expr {$late - $early}]]
        }
    }
    return [list "die pin" 0.0]
}

# LAGS
# The lane's window takes each pin's arrival as one figure, while the top's
# paths to the pins are derated early and late. Each lag is judged at both
# ends of its range: the late arrival of the later pin less the early
# arrival of the earlier one against the high bound, and the reverse against
# the low bound, each with the shared path's spread taken back.
set report_lines {}
lappend report_lines "clock_pins: $mode mode, $corner corner, $database"
lappend report_lines "clock_pins: $sdc, window $window_file"
lappend report_lines [format "%-8s %-12s %9s %20s %9s %20s  %s" lane lag mean_ps range_ps shared_ps window_ps verdict]
set failures 0
foreach lane $lanes {
    foreach clock {clk_s clk_h clk_q} {
        set pin [get_pins -quiet $lane/$clock]
        if {![llength $pin]} {
            pins_fail "no pin $lane/$clock"
        }
        set expected [expr {$mode eq "shift" ? "clk_s" : $clock}]
        set arrival($clock) [pin_arrival $pin $expected]
        set path($clock) [clock_path $pin]
    }
    foreach {name later earlier} {clk_h clk_h clk_s clk_q clk_q clk_s clk_h-clk_q clk_h clk_q} {
        lassign $arrival($later) later_early later_late
        lassign $arrival($earlier) earlier_early earlier_late
        lassign [shared_spread $path($later) $path($earlier)] shared_pin spread
        set mean [expr {($later_early + $later_late - $earlier_early - $earlier_late) / 2.0}]
        set lowest [expr {$later_early - $earlier_late + $spread}]
        set highest [expr {$later_late - $earlier_early - $spread}]
        lassign $window($name) low high
        set verdict [expr {$lowest >= $low && $highest <= $high ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend report_lines [format "%-8s %-12s %+9.1f %20s %9.1f %20s  %s" $lane $name $mean \
                                  [format "%+.1f to %+.1f" $lowest $highest] $spread \
                                  [format "%+.1f to %+.1f" $low $high] $verdict]
        set shared($name) $shared_pin
    }
}
lappend report_lines "clock_pins: shared path of u_lane3's pins ends at [join [lmap name $pairs {expr {"$shared($name) ($name)"}}] {, }]"

set text [join $report_lines \n]
if {[info exists ::env(CLOCK_PINS_REPORT)] && $::env(CLOCK_PINS_REPORT) ne ""} {
    file mkdir [file dirname $::env(CLOCK_PINS_REPORT)]
    set stream [open $::env(CLOCK_PINS_REPORT) w]
    puts $stream $text
    close $stream
}
puts $text
if {$failures} {
    pins_fail "$failures lags outside the lane's window ($mode, $corner)"
}
puts "clock_pins: PASS $mode $corner, 12 lags inside the lane's window"
