# rfc_top, scan shift

# Clocks
# The tester drives both clocks at 25 MHz. No chain mixes them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Sign-off counts the lanes' abstract views as typical-only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
set_timing_derate -late 1.10 -cell_delay [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]

# Test pins
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The reset synchronisers are bypassed, so rst_n and cfg_rst_n reach the registers directly
set_case_analysis 1 [get_ports test_mode]

# Lane feedthrough
# An inner lane forwards the dispatch mask shifted down, so bit 1 of its outer_disp_mask is always 0 and its timing view has no arc there.
set_case_analysis 0 [get_pins {u_lane1/outer_disp_mask[1] u_lane2/outer_disp_mask[1]}]

# Data transitions, as in functional mode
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
set register_port [at_mean_arrival cfg_clk]

# Scan chains
# Chain 3 holds the register port's cfg_clk flops, the others clk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register_port -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$register_port -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[3]}]

# North edge, requests, predicted rows and test pins
set north_inputs [get_ports {mc_valid mc_data[*] pred_ready scan_en test_mode}]
set north_outputs [get_ports {mc_ready pred_valid pred_data[*]}]
set_input_delay {*}$core -max 3.0 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 3.0 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# South edge, AXI4 read
set south_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set south_outputs [get_ports {axi_araddr[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 3.6 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 3.6 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# West edge, register port on cfg_clk
set west_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set west_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_port -max 8.0 $west_inputs
set_input_delay {*}$register_port -min 0.0 $west_inputs
set_output_delay {*}$register_port -max 8.0 $west_outputs
set_output_delay {*}$register_port -min 0.0 $west_outputs

# Asynchronous resets
# The tester holds both resets high while shifting, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# Register port crossings, cfg_clk to clk
# The request level enters the request synchroniser. One shift period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins -hierarchical *first_stage*/D]
# Metastability is resolved by the second stage, so a hold check at the first stage means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins -hierarchical *first_stage*/D]
# The holding registers are read only after the synchronised request. One shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells -hierarchical {*hold_write* *hold_addr* *hold_wdata*}] -to [get_clocks clk]
# The holding registers do not change while the request is high, so no hold check applies.
set_false_path -hold -from [get_cells -hierarchical {*hold_write* *hold_addr* *hold_wdata*}] -to [get_clocks clk]

# Register port crossings, clk to cfg_clk
# The acknowledge and core_ready levels enter their synchronisers in cfg_clk. One shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins -hierarchical *first_stage*/D]
# Metastability is resolved by the second stage, so a hold check at the first stage means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical *first_stage*/D]
# cfg_rdata takes the read data only after the synchronised acknowledge. One shift period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins -hierarchical *cfg_rdata*/D]
# The read data does not change while the acknowledge is high, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical *cfg_rdata*/D]
