set_units -time ps -capacitance fF

# CLOCKS
# clk_h and clk_q are divided from clk_s at the top, so all three share one
# time origin and every path among them is timed.
create_clock -name clk_s -period 888.89 [get_ports clk_s]
create_clock -name clk_h -period 1777.78 [get_ports clk_h]
create_clock -name clk_q -period 3555.56 [get_ports clk_q]

foreach clock {clk_s clk_h clk_q} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# DIVIDER DELAY
# clk_h and clk_q leave the top's divider flip-flops and clock muxes, so they
# reach the lane's pins later than clk_s by that delay, and the lane builds
# their trees shorter by as much. Sign-off and the lane's own reports time one
# corner at a time and take its delay. The flow holds both corners in one
# session and takes the fast corner's, because hold across the domains binds
# there, while setup across them has some 200 ps to spare at the slow corner.
set divider_delay [dict create slow 90 typical 65 fast 50]
set divider_role fast
foreach name {SIGNOFF_ROLE LANE_CORNER} {
    if {[info exists ::env($name)]} {
        set divider_role $::env($name)
    }
}
set_clock_latency -source [dict get $divider_delay $divider_role] [get_clocks {clk_h clk_q}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which stands in at both corners, so
# their own delays take twice the derate of the cells.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# MODE
# test_mode is static in functional mode and only disables the SRAMs.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en low, so the scan flops take their D inputs and
# the clock gates follow their enables. The flow sets LANE_SCAN_EN_FREE to time
# the scan enable tree instead.
if {![info exists ::env(LANE_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set clk_s_arrival [at_mean_arrival clk_s]
set clk_h_arrival [at_mean_arrival clk_h]
set clk_q_arrival [at_mean_arrival clk_q]

# WEST SAMPLE INPUT ON CLK_S
set west_inputs [get_ports {smp_data[*] smp_ovr}]
set_input_delay {*}$clk_s_arrival -max 400 $west_inputs
set_input_delay {*}$clk_s_arrival -min 0 $west_inputs

# DOMAIN RESETS
set_input_delay {*}$clk_s_arrival -max 300 [get_ports rst_s_n]
set_input_delay {*}$clk_s_arrival -min 0 [get_ports rst_s_n]
set_input_delay {*}$clk_h_arrival -max 300 [get_ports rst_h_n]
set_input_delay {*}$clk_h_arrival -min 0 [get_ports rst_h_n]
set_input_delay {*}$clk_q_arrival -max 300 [get_ports rst_q_n]
set_input_delay {*}$clk_q_arrival -min 0 [get_ports rst_q_n]

# PRODUCTS ON CLK_H
set product_outputs [get_ports {prod_data[*]}]
set_output_delay {*}$clk_h_arrival -max 1100 $product_outputs
set_output_delay {*}$clk_h_arrival -min 0 $product_outputs

# CONFIGURATION ON CLK_Q
set config_inputs [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_rdata[*] cfg_ready}]
set_input_delay {*}$clk_q_arrival -max 1200 $config_inputs
set_input_delay {*}$clk_q_arrival -min 0 $config_inputs
set_output_delay {*}$clk_q_arrival -max 1200 $config_outputs
set_output_delay {*}$clk_q_arrival -min 0 $config_outputs

# FRAME CONTROL ON CLK_Q
set control_inputs [get_ports {ctl_frame ctl_switch ctl_set[*] ctl_capture}]
set control_outputs [get_ports {ctl_capture_busy ctl_ovr}]
set_input_delay {*}$clk_q_arrival -max 300 $control_inputs
set_input_delay {*}$clk_q_arrival -min 0 $control_inputs
set_output_delay {*}$clk_q_arrival -max 1200 $control_outputs
set_output_delay {*}$clk_q_arrival -min 0 $control_outputs

# TEST PORTS
# Every chain starts on clk_s flops and ends on clk_h flops, so scan_in
# counts from clk_s and scan_out from clk_h.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_s_arrival -max 440 $scan_inputs
set_input_delay {*}$clk_s_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_h_arrival -max 440 $scan_outputs
set_output_delay {*}$clk_h_arrival -min 0 $scan_outputs

# FLOW ONLY
# scan_en changes only between shift and capture, at the tester's 10 ns
# cycle, and sign-off holds it constant in both modes. The flow leaves it
# free so that repair buffers its tree, and gives its paths ten clk_s cycles:
# timed in one cycle against the clock gates' early clocks, repair after
# global route took buffers out of its tree and left 450 ps slews.
if {[info exists ::env(LANE_SCAN_EN_FREE)]} {
    set_input_delay {*}$clk_s_arrival -max 300 [get_ports scan_en]
    set_input_delay {*}$clk_s_arrival -min 0 [get_ports scan_en]
    set_multicycle_path -setup -start 10 -from [get_ports scan_en]
    set_multicycle_path -hold -start 9 -from [get_ports scan_en]
}

# The lane is signed off with clk_h and clk_q exactly the divider delay
# behind clk_s at its pins, but the top's clocks reach the pins with their
# own spread between early and late arrival, some 15 ps either way at FF
# on the relay top (top_route_3), and the top's drive brings clk_s to the
# registers earlier than the divided clocks by 29 ps more at SS and 10 ps
# more at FF than the specification's BUFx2 (lane_route_5). The lane's
# clock-pin window is its hold slack on the crossings, and with 15 ps more
# on clk_s into the divided clocks alone it was 21.6 to 52.2 ps of clk_q
# lag at FF (qbal1), narrower than the top's spread. The flow therefore
# repairs hold across the crossings with 30 ps more from clk_s into the
# divided clocks and 15 ps more the other way.
if {[info exists ::env(LANE_SCAN_EN_FREE)]} {
    set_clock_uncertainty -hold 38 -from [get_clocks clk_s] -to [get_clocks {clk_h clk_q}]
    set_clock_uncertainty -hold 23 -from [get_clocks {clk_h clk_q}] -to [get_clocks clk_s]
}

# Each SRAM clock buffer hangs on a long root wire, whose routed delay came
# out up to 20 ps later than the global route's estimate, so the flow repairs
# hold at the SRAM inputs with 20 ps more.
if {[info exists ::env(LANE_SCAN_EN_FREE)]} {
    set sram_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"] -filter "name == clk"]
    set_clock_uncertainty -hold 28 $sram_clock_pins
}
