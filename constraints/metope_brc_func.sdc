set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_s -period 888.89 [get_ports clk_s]

# The divided clocks are defined on the outputs of the bypass mux cells in
# the clock generator, never on the divider flops, because a generated clock
# on a register output stops the tree builder. clk_h divides clk_s by 2.
create_generated_clock -name clk_h -source [get_ports clk_s] -divide_by 2 \
    [get_pins u_clock_gen.u_mux_h.u_mux/Y]
# clk_q divides clk_s by 4, and each of its rising edges meets one of clk_h.
create_generated_clock -name clk_q -source [get_ports clk_s] -divide_by 4 \
    [get_pins u_clock_gen.u_mux_q.u_mux/Y]

create_clock -name pclk -period 10000 [get_ports pclk]

# Setup uncertainty is 3% of each period. A generated clock has no period
# until timing is updated, so the periods are written out.
foreach {clock period} {clk_s 888.89 clk_h 1777.78 clk_q 3555.56 pclk 10000} {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# MODE
# test_mode is low in functional mode, so the bypass muxes pass the divided
# clocks and the SRAMs are enabled.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every scan flop takes its D input and
# every clock gate follows its enable. The flow sets TOP_SCAN_EN_FREE and
# times scan_en instead, so that its buffer tree is built and repaired.
if {![info exists ::env(TOP_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# WEST PORTS ON CLK_S
set west_inputs [get_ports {band*_data[*] band*_ovr rst_n}]
set_input_delay {*}[at_mean_arrival clk_s] -max 350 $west_inputs
set_input_delay {*}[at_mean_arrival clk_s] -min 0 $west_inputs

# TRIGGER PORTS ON CLK_H
set trigger_outputs [get_ports {trig_data[*] trig_phase}]
set_output_delay {*}[at_mean_arrival clk_h] -max 800 $trigger_outputs
set_output_delay {*}[at_mean_arrival clk_h] -min 0 $trigger_outputs

# ACQUISITION PORTS ON CLK_Q
set acquisition_outputs [get_ports {acq_data[*] acq_phase}]
set_output_delay {*}[at_mean_arrival clk_q] -max 1780 $acquisition_outputs
set_output_delay {*}[at_mean_arrival clk_q] -min 0 $acquisition_outputs

# APB PORTS ON PCLK
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# SCAN PORTS
# The chains carry no data in functional mode, but their ports stay timed on
# the clock of the registers that each chain holds (lane chains and chain 16
# on clk_s, 17 on clk_h, 18 on clk_q, 19 on pclk).
foreach {clock first last} {clk_s 0 16 clk_h 17 17 clk_q 18 18 pclk 19 19} {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs [get_ports [format {scan_in[%d]} $chain]]
        lappend scan_outputs [get_ports [format {scan_out[%d]} $chain]]
    }
    set_input_delay {*}[at_mean_arrival $clock] -max 350 $scan_inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_inputs
    set_output_delay {*}[at_mean_arrival $clock] -max 350 $scan_outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_outputs
}

# SCAN ENABLE IN THE FLOW
# scan_en reaches every scan flop and clock gate of the top, the dividers
# included, which take clk_s 350 ps ahead of the tree. It changes only
# between shift cycles of 10 ns, so its tree is held to the shift ports'
# 4 ns from the pin rather than to a clk_s cycle.
if {[info exists ::env(TOP_SCAN_EN_FREE)]} {
    set_max_delay 4000 -from [get_ports scan_en]
}

# APB BRIDGE CROSSINGS
# pclk is asynchronous to the sample side. The bridge passes a request and
# an acknowledge through two-stage synchronizers and holds the address, data
# and response while they are high. The bounds below are one clk_q period,
# which keeps every held bit settled before its qualifier leaves the
# synchronizer, and leave out clock latency because the clocks have no phase
# relation.

# Request, held address and write data into the clk_q half of the bridge.
set_max_delay 3555.56 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_q]
# Acknowledge and held read data and error back into the pclk half.
set_max_delay 3555.56 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks pclk]
# The sample side's ready level into its pclk synchronizer.
set_max_delay 3555.56 -ignore_clock_latency -from [get_clocks clk_s] -to [get_clocks pclk]
# presetn goes from its pin straight into a clk_q synchronizer after spending
# its 4 ns input budget outside, so it gets one pclk period like any other
# pclk input.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk_q]

# A hold check across an asynchronous crossing has no fixed phase to check
# against. The bounds above still limit each crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_q]
# As above, for the acknowledge and read data.
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks pclk]
# As above, for the ready level.
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks pclk]
