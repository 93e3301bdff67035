set_units -time ps -capacitance fF

# CLOCKS
# In shift mode the top's bypass muxes send clk_s to all three lane clock
# pins. Each pin keeps a clock of its own name with clk_s's period and edges,
# so that every port budget counts from the registers that the port meets,
# as in functional mode.
foreach clock {clk_s clk_h clk_q} {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# UNSAMPLED PINS
# With scan_en at 1 the scan flops store SI and the clock gates pass their
# clock, as the cells' Liberty functions show. SDFH stores
# IQN = !D*!SE + !D*!SI + SE*!SI, which is !SI with SE at 1, so D has no path
# to the state. ICG latches IQ = ENA + SE while CLK is low and gives
# GCLK = CLK & IQ, which is CLK with SE at 1, whatever ENA is. The D pins of
# the clk_s scan flops and the ENA pins of the clk_s clock gates are
# therefore never sampled in shift, and they are found by the clock at each
# cell's CLK pin.
set unsampled_pins {}
foreach pattern {SDFH* ICG*} pin_name {D ENA} {
    foreach cell [get_cells -filter "ref_name =~ $pattern"] {
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] eq "clk_s"} {
            lappend unsampled_pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
        }
    }
}

# Hold from clk_q and clk_h registers into those pins is cut. In shift every
# lane clock pin carries clk_s, and the clk_q and clk_h trees, built short
# for the divider delay, reach their registers up to about 170 ps before
# clk_s reaches its own, so these paths would fail hold by up to 38 ps at SS
# and FF and never matter. Every other pin of a clk_s register stays timed,
# scan inputs included: the chains run through their clk_s flops first, so
# no SI of a clk_s flop is fed from clk_q or clk_h.
set_false_path -hold -from [all_registers -clock [get_clocks {clk_q clk_h}]] -to $unsampled_pins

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
# Shift mode disables the SRAMs and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# Shift mode selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_s_arrival [at_mean_arrival clk_s]
set clk_h_arrival [at_mean_arrival clk_h]
set clk_q_arrival [at_mean_arrival clk_q]

# SCAN PORTS
# The tester's own timing sets the shift rate, so the outside takes 4 ns of
# the 10 ns cycle on either side. Every chain starts on clk_s flops and ends
# on clk_h flops, so scan_in counts from clk_s and scan_out from clk_h.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_s_arrival -max 4000 $scan_inputs
set_input_delay {*}$clk_s_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_h_arrival -max 4000 $scan_outputs
set_output_delay {*}$clk_h_arrival -min 0 $scan_outputs

# FUNCTIONAL PORTS ON CLK_S
# They are quiet during shift but still reach the SRAM pins and the reset
# logic, so they keep the same 4 ns, each on the clock of the registers that
# it meets. ctl_frame, a clk_q port in functional mode, is read by clk_s
# registers alone.
set sample_inputs [get_ports {smp_data[*] smp_ovr rst_s_n ctl_frame}]
set_input_delay {*}$clk_s_arrival -max 4000 $sample_inputs
set_input_delay {*}$clk_s_arrival -min 0 $sample_inputs

# FUNCTIONAL PORTS ON CLK_H
set_input_delay {*}$clk_h_arrival -max 4000 [get_ports rst_h_n]
set_input_delay {*}$clk_h_arrival -min 0 [get_ports rst_h_n]
set_output_delay {*}$clk_h_arrival -max 4000 [get_ports {prod_data[*]}]
set_output_delay {*}$clk_h_arrival -min 0 [get_ports {prod_data[*]}]

# FUNCTIONAL PORTS ON CLK_Q
set control_inputs [get_ports {rst_q_n cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]
                                ctl_switch ctl_set[*] ctl_capture}]
set control_outputs [get_ports {cfg_rdata[*] cfg_ready ctl_capture_busy ctl_ovr}]
set_input_delay {*}$clk_q_arrival -max 4000 $control_inputs
set_input_delay {*}$clk_q_arrival -min 0 $control_inputs
set_output_delay {*}$clk_q_arrival -max 4000 $control_outputs
set_output_delay {*}$clk_q_arrival -min 0 $control_outputs
