set_units -time ps -capacitance fF

# CLOCKS
# In shift mode the top's bypass muxes send clk_s to all three lane clock
# ports, so the lane sees one clock on three pins.
create_clock -name clk_s -period 10000 [get_ports {clk_s clk_h clk_q}]
set_clock_uncertainty -setup 300 [get_clocks clk_s]
set_clock_uncertainty -hold 8 [get_clocks clk_s]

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

# SCAN PORTS
# The tester's own timing sets the shift rate, so the outside takes 4 ns of
# the 10 ns cycle on either side.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_s_arrival -max 4000 $scan_inputs
set_input_delay {*}$clk_s_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_s_arrival -max 4000 $scan_outputs
set_output_delay {*}$clk_s_arrival -min 0 $scan_outputs

# FUNCTIONAL PORTS
# They are quiet during shift but still reach the SRAM pins and the reset
# logic, so they keep the same 4 ns.
set functional_inputs [get_ports {smp_data[*] smp_ovr rst_s_n rst_h_n rst_q_n
                                  cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]
                                  ctl_frame ctl_switch ctl_set[*] ctl_capture}]
set functional_outputs [get_ports {prod_data[*] cfg_rdata[*] cfg_ready
                                   ctl_capture_busy ctl_ovr}]
set_input_delay {*}$clk_s_arrival -max 4000 $functional_inputs
set_input_delay {*}$clk_s_arrival -min 0 $functional_inputs
set_output_delay {*}$clk_s_arrival -max 4000 $functional_outputs
set_output_delay {*}$clk_s_arrival -min 0 $functional_outputs
