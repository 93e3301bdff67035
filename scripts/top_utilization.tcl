# The top's limits come from the make variables of the utilization check
# when the caller gives none.
foreach {name fallback} {UTIL_TOLERANCE UTIL_TOLERANCE UTIL_LIMIT UTIL_TOP_LIMIT} {
    if {![info exists ::env($name)] && [info exists ::env($fallback)]} {
        set ::env($name) $::env($fallback)
    }
}
source [file join [file dirname [info script]] check_utilization.tcl]
