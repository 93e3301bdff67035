set_units -time ps -capacitance fF

# CLOCKS
# In shift mode the bypass muxes pass clk_s to every clk_h and clk_q
# register, so clk_s is the only sample-side clock.
create_clock -name clk_s -period 10000 [get_ports clk_s]
create_clock -name pclk -period 10000 [get_ports pclk]

foreach clock {clk_s pclk} {
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# MODE
# test_mode is high in shift mode, so the bypass muxes pass clk_s to the
# clk_h and clk_q registers and the SRAMs are disabled.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift mode, so every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The lanes' views carry the lanes' own derates in their check arcs. Their
# clock-to-output arcs hold the latest arrival, and the earliest comes up to
# 5% sooner, so those arcs take 10% early (integration notes, "Timing
# views"). Flat timing reads the lanes' netlists and finds no such cell.
set lane_views [get_lib_cells -quiet */brc_lane]
if {[llength $lane_views]} {
    set_timing_derate -early 0.90 -cell_delay $lane_views
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 18 shift on clk_s and chain 19 on pclk.
foreach {clock first last} {clk_s 0 18 pclk 19 19} {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs [get_ports [format {scan_in[%d]} $chain]]
        lappend scan_outputs [get_ports [format {scan_out[%d]} $chain]]
    }
    set_input_delay {*}[at_mean_arrival $clock] -max 4000 $scan_inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_inputs
    set_output_delay {*}[at_mean_arrival $clock] -max 4000 $scan_outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_outputs
}

# FUNCTIONAL PORTS
# They still reach data pins whose setup arcs do not depend on scan_en, so
# they keep a delay on their shift clock.
set sample_inputs [get_ports {band*_data[*] band*_ovr rst_n}]
set sample_outputs [get_ports {trig_data[*] trig_phase acq_data[*] acq_phase}]
set_input_delay {*}[at_mean_arrival clk_s] -max 4000 $sample_inputs
set_input_delay {*}[at_mean_arrival clk_s] -min 0 $sample_inputs
set_output_delay {*}[at_mean_arrival clk_s] -max 4000 $sample_outputs
set_output_delay {*}[at_mean_arrival clk_s] -min 0 $sample_outputs

set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# APB BRIDGE CROSSINGS
# pclk stays asynchronous to clk_s in shift mode, and the bridge's crossings
# now run between pclk and the clk_q registers, which shift on clk_s. Each
# is bounded to one shift period, with clock latency left out because the
# clocks have no phase relation.

# Request, held address, write data and presetn into the clk_q half.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_s]
# Acknowledge, held read data and the ready level into the pclk half.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_s] -to [get_clocks pclk]

# A hold check across an asynchronous crossing has no fixed phase to check
# against. The bounds above still limit each crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_s]
# As above, for the crossings into the pclk half.
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks pclk]
