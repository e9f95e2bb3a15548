# CLOCKS
# clk arrives through the top's clock gate. The core publishes its insertion delay in its timing views. The
# grade's file, which each mode's file sources first, sets the functional period; scan shifts at 40 ns in every
# grade.
if {$sdc_mode eq "scan_shift"} {
    set clk_period 40.0
} else {
    set clk_period $grade_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Held static in each mode: low in the functional mode, high while shifting
if {$sdc_mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Each stream budget is the top's port budget plus the top's share: 0.3 ns on an input for the top's port buffer
# and wire, 0.6 ns on an output for the clamp, the port buffer and wire (doc/specification.rst, port budgets).
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# Demodulator stream, west
set demod_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$clk_ref -max 3.0 $demod_in
set_input_delay {*}$clk_ref -min 0.0 $demod_in
set_output_delay {*}$clk_ref -max 3.3 [get_ports in_ready]
set_output_delay {*}$clk_ref -min 0.0 [get_ports in_ready]

# Output stream, east
set stream_out [get_ports {out_valid out_data[*] out_last out_status[*]}]
set_output_delay {*}$clk_ref -max 4.2 $stream_out
set_output_delay {*}$clk_ref -min 0.0 $stream_out
set_input_delay {*}$clk_ref -max 3.9 [get_ports out_ready]
set_input_delay {*}$clk_ref -min 0.0 [get_ports out_ready]

# Register file and power sequencer, south
# Every one of these ends at a flop of the top, on clk or on aclk (whose edges are clk edges), so each has one clk
# period less the top's share of 3.0 ns.
set control_in [get_ports {rst_n cfg_* bist_start scan_in[*]}]
set status_out [get_ports {sts_* bist_busy bist_done bist_fail bist_refused scan_out[*]}]
set_input_delay {*}$clk_ref -max 3.0 $control_in
set_input_delay {*}$clk_ref -min 0.0 $control_in
set_output_delay {*}$clk_ref -max 3.0 $status_out
set_output_delay {*}$clk_ref -min 0.0 $status_out
