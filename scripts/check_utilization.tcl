proc fail {message} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

foreach name {UTIL_DB UTIL_TARGET UTIL_TOLERANCE UTIL_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file exists $::env(UTIL_DB)]} {
    fail "no database at $::env(UTIL_DB)"
}
if {[catch {read_db $::env(UTIL_DB)} message]} {
    fail "cannot read $::env(UTIL_DB): $message"
}
source [file join [file dirname [info script]] utilization.tcl]
if {[catch {utilization_figures [ord::get_db_block]} figures]} {
    fail $figures
}

# FIGURES
# The figure is judged as printed, to two decimals.
set percent [format %.2f [dict get $figures utilization_pct]]
puts [format "rows that can take cells: %d segments, %.1f um2" \
          [dict get $figures row_segments] [dict get $figures row_area_um2]]
puts [format "standard cells in them:   %d, %.1f um2 (%d in keep-outs left out)" \
          [dict get $figures cells] [dict get $figures cell_area_um2] [dict get $figures left_out]]
dict for {group area} [dict get $figures groups] {
    puts [format "  %-22s %8.1f um2" $group $area]
}
puts [format "utilization:              %.2f%%" $percent]

# RULE
# The placed design is held to the floorplan's target within the tolerance.
# From the tree on, cells only grow, and the figure must stay within the
# routability limit.
set stage [lindex [split [file tail $::env(UTIL_DB)] _] 0]
if {![string is integer -strict $stage] || $stage < 3} {
    fail "[file tail $::env(UTIL_DB)] is not a placed or later database"
}
if {[dict get $figures unplaced] > 0} {
    fail "[dict get $figures unplaced] cells are not placed"
}
if {$stage == 3} {
    puts [format "placed: target %s%%, tolerance %s points" $::env(UTIL_TARGET) $::env(UTIL_TOLERANCE)]
    if {abs($percent - $::env(UTIL_TARGET)) > $::env(UTIL_TOLERANCE)} {
        fail [format "%.2f%% placed is more than %s points from %s%%" \
                  $percent $::env(UTIL_TOLERANCE) $::env(UTIL_TARGET)]
    }
} else {
    puts [format "after placement: routability limit %s%%" $::env(UTIL_LIMIT)]
    if {$percent > $::env(UTIL_LIMIT)} {
        fail [format "%.2f%% is over the routability limit of %s%%" $percent $::env(UTIL_LIMIT)]
    }
}
puts "UTILIZATION PASS"
