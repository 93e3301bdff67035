# LINKS INTO CLK_Q
# Each chain link from a clk_s flop into a clk_q flop's SI gets three RVT
# buffers in front of the SI pin, after the tree's hold repair. The links
# are short, and in rebuild_11 and rebuild_12 their routed hold at FF was
# 27.2 to 48.6 ps, where the first D input held 56.4 ps. They set the
# largest clk_q lag that the top may bring to the lane's pins, 65.4 to
# 70.2 ps, and the top's routed tree brought 77.4 ps to lane 0. The repair
# meets its target on them in placement estimates and would absorb buffers
# put in before it, so they go in after it.
set block [ord::get_db_block]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {[llength $::scan_links_into_clk_q] != 4} {
    error "lane_link_delay: [llength $::scan_links_into_clk_q] chain links into clk_q, expected 4"
}
set link 0
foreach flop $::scan_links_into_clk_q {
    set shift_in [$flop findITerm SI]
    set source [$shift_in getNet]
    $shift_in disconnect
    lassign [$flop getLocation] x y
    for {set stage 0} {$stage < 3} {incr stage} {
        set delay [odb::dbInst_create $block $link_master scan_link${link}_delay$stage]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $source
        set source [odb::dbNet_create $block scan_link${link}_delay${stage}_net]
        [$delay findITerm Y] connect $source
    }
    $shift_in connect $source
    puts "lane_link_delay: [$flop getName] SI behind three BUFx2_ASAP7_75t_R"
    incr link
}
