# rfc_lane, functional mode

# Clocks
create_clock -name clk -period 6.060 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# The flow sets RFC_TEST_PINS_FREE so that it also repairs the shift paths.
if {[info exists ::env(RFC_TEST_PINS_FREE)] && $::env(RFC_TEST_PINS_FREE)} {
  # scan_en is held in functional operation and changes only between test phases, on the tester's 40 ns cycle,
  # so its paths get the shift period (6 clk periods) with the hold check at the launch edge. The scan shift
  # bench (tests/scan) moves it and asserts that timing at each change.
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
} else {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Data transitions
# A sixth of the clk period at the slow corner, as at the top.
set_max_transition 1.0 [current_design]

# Neighbours' drivers and loads
# Timing views are written with RFC_NO_PORT_DRIVERS set, since a driver on clk would enter every arc.
if {![info exists ::env(RFC_NO_PORT_DRIVERS)] || !$::env(RFC_NO_PORT_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Inner edge, dispatch in, results out
set inner_inputs [get_ports {disp_valid disp_command disp_bank disp_slot[*] disp_mask[*] disp_data[*] res_credit fwd_res_credit}]
set inner_outputs [get_ports {res_valid res_data[*] res_done res_latency[*] fwd_res_valid fwd_res_data[*] fwd_res_done fwd_res_latency[*]}]
set_input_delay {*}$core -max 3.6 $inner_inputs
set_input_delay {*}$core -min 0.0 $inner_inputs
set_output_delay {*}$core -max 3.6 $inner_outputs
set_output_delay {*}$core -min 0.0 $inner_outputs

# Outer edge, dispatch forwarded, outer lane's results in
set outer_inputs [get_ports {outer_res_valid outer_res_data[*] outer_res_done outer_res_latency[*]}]
set outer_outputs [get_ports {outer_disp_valid outer_disp_command outer_disp_bank outer_disp_slot[*] outer_disp_mask[*] outer_disp_data[*] outer_res_credit}]
set_input_delay {*}$core -max 3.6 $outer_inputs
set_input_delay {*}$core -min 0.0 $outer_inputs
set_output_delay {*}$core -max 3.6 $outer_outputs
set_output_delay {*}$core -min 0.0 $outer_outputs

# North edge, scan
set_input_delay {*}$core -max 3.6 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is released by a top-level flop on clk and reaches the asynchronous clears here. It gets the share of the cycle that the input budget leaves.
set_max_delay 2.4 -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous and the top times the release against clk, so no hold check applies here.
set_false_path -hold -from [get_ports rst_n]
