set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "lane_scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# SDFH has other pins than DFFHQN, so swapMaster can't be used: the flop is
# rebuilt and its nets are joined again. Until the chains are stitched, SI
# takes the flop's own QN, which loads QN about as a chain will.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$scan_master eq "NULL"} {
        error "lane_scan_swap: no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# LEFTOVER REGISTERS
# Every register must be a scan flop by now; a latch or another flop type
# would leave a hole in the chains.
set leftover {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend leftover "[$inst getName] ($master_name)"
    }
}
if {[llength $leftover]} {
    error "lane_scan_swap: [llength $leftover] registers have no scan twin: [lrange $leftover 0 9]"
}

puts "lane_scan_swap: $swapped flip-flops are now SDFH scan flops"
