source [file join [file dirname [info script]] utilization.tcl]

# FIGURES
if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(LANE_ODB)
}
set ::utilization [utilization_figures [ord::get_db_block]]
foreach name {cells cell_area_um2 row_area_um2 utilization_pct slvt_pct} {
    puts [format "utilization: %-16s %.2f" $name [dict get $::utilization $name]]
}
