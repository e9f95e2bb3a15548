# CLOCKS
# aclk rises on every other rising edge of clk, so the two are timed together. The grade's file, which each
# mode's file sources first, sets the functional periods; scan shifts at 40 ns in every grade.
if {$sdc_mode eq "scan_shift"} {
    set clk_period 40.0
    set aclk_period 40.0
} else {
    set clk_period $grade_clk_period
    set aclk_period $grade_aclk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Held static in each mode: low in the functional modes, high while shifting. In test mode the resets reach the
# flops straight from the pins, and the tester holds them released for the whole shift.
if {$sdc_mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports aresetn]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set aclk_ref [at_mean_arrival aclk]

# Demodulator stream, west
set demod_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$clk_ref -max 2.7 $demod_in
set_input_delay {*}$clk_ref -min 0.0 $demod_in
set_output_delay {*}$clk_ref -max 2.7 [get_ports in_ready]
set_output_delay {*}$clk_ref -min 0.0 [get_ports in_ready]

# Output stream, east
set stream_out [get_ports {out_valid out_data[*] out_last out_status[*]}]
set_output_delay {*}$clk_ref -max 3.6 $stream_out
set_output_delay {*}$clk_ref -min 0.0 $stream_out
set_input_delay {*}$clk_ref -max 3.6 [get_ports out_ready]
set_input_delay {*}$clk_ref -min 0.0 [get_ports out_ready]

# AXI4-Lite and interrupt, south
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$aclk_ref -max 6.7 $axi_in
set_input_delay {*}$aclk_ref -min 0.0 $axi_in
set_output_delay {*}$aclk_ref -max 6.7 $axi_out
set_output_delay {*}$aclk_ref -min 0.0 $axi_out

# Scan ports, chains 0 to 16 on clk and 17 on aclk
# They are only exercised in scan shift, but keep a budget in every mode so that no path through them goes untimed.
set scan_budget [expr {0.2 * $clk_period}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$clk_ref -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_ref -min 0.0 $clk_scan_in
set_output_delay {*}$clk_ref -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_ref -min 0.0 $clk_scan_out
set_input_delay {*}$aclk_ref -max $scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$aclk_ref -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$aclk_ref -max $scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$aclk_ref -min 0.0 [get_ports {scan_out[17]}]

# ASYNCHRONOUS INPUTS AND OUTPUTS
# pwr_req and pwr_good enter two-flop synchronizers, and rst_n and aresetn reset synchronizers. The bound keeps
# each within one clk period of its first flop, so the synchronizer sees a clean level a cycle later.
if {$sdc_mode eq "scan_shift"} {
    set async_in [get_ports {pwr_req pwr_good}]
} else {
    set async_in [get_ports {pwr_req pwr_good rst_n aresetn}]
}
set_max_delay 3.0 -ignore_clock_latency -from $async_in
set_false_path -hold -from $async_in

# pwr_ack is an asynchronous level that the chip synchronizes, so it has no port budget. The bound keeps its
# flop-to-pin delay inside one clk period.
set_max_delay 3.0 -ignore_clock_latency -to [get_ports pwr_ack]
set_false_path -hold -to [get_ports pwr_ack]

# DECODER STATE
# In decoder-off mode the power sequencer holds the decoder clock gate closed and isolation asserted for as long
# as the domain is off, so only the always-on logic switches and every clamp output is a constant low.
if {$sdc_mode eq "decoder_off"} {
    set_case_analysis 0 [get_pins {u_clock_gate.u_cell/GATE}]
    set_case_analysis 1 [get_pins {u_power_seq.isolate_q*/Q}]
}
