foreach name {VIEW_BLOCK VIEW_ODB VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "block_abstract: $name is not set"
    }
}
if {![file exists $::env(VIEW_ODB)]} {
    error "block_abstract: $::env(VIEW_ODB) does not exist"
}
file mkdir $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
set lef $::env(VIEW_DIR)/$::env(VIEW_BLOCK).lef
write_abstract_lef -bloat_occupied_layers $lef.part
file rename -force $lef.part $lef
puts "block_abstract: wrote $lef"
