# rfc_top, functional mode

# Clocks
create_clock -name clk -period 6.060 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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
# The flow sets RFC_TEST_PINS_FREE so that it also repairs the shift paths.
if {[info exists ::env(RFC_TEST_PINS_FREE)] && $::env(RFC_TEST_PINS_FREE)} {
  # Both pins are held in functional operation and change only between test phases, on the tester's 40 ns cycle,
  # so their paths get the shift period (6 clk periods) with the hold check at the launch edge. The scan shift
  # bench (tests/scan) moves both and asserts that timing at each change.
  set_multicycle_path -setup 6 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  set_multicycle_path -hold 5 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  # cfg_clk's edges do not line up with clk's, so paths into it get the same 40 ns as a bound.
  set_max_delay 39.996 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks cfg_clk]
  set_min_delay 0.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks cfg_clk]
} else {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronisers are in use, not bypassed
  set_case_analysis 0 [get_ports test_mode]
}

# Lane feedthrough
# An inner lane forwards the dispatch mask shifted down, so bit 1 of its outer_disp_mask is always 0 and its timing view has no arc there.
set_case_analysis 0 [get_pins {u_lane1/outer_disp_mask[1] u_lane2/outer_disp_mask[1]}]

# Data transitions
# A sixth of the clk period at the slow corner, so that no weak driver on a long net spends a
# large share of a cycle in one edge.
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

# North edge, requests and predicted rows
set north_inputs [get_ports {mc_valid mc_data[*] pred_ready}]
set north_outputs [get_ports {mc_ready pred_valid pred_data[*]}]
set_input_delay {*}$core -max 3.0 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 3.0 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# North edge, scan and test
# Chain 3 holds the register port's cfg_clk flops, the others clk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max 3.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register_port -max 3.0 [get_ports {scan_in[3]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$register_port -max 3.0 [get_ports {scan_out[3]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[3]}]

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
if {[info exists ::env(RFC_TEST_PINS_FREE)] && $::env(RFC_TEST_PINS_FREE)} {
  # With test_mode free, rst_n also reaches every reset pin through the synchronisers' bypass, which only test mode
  # uses, so the flow bounds all of rst_n by one clk period. The path to the core reset synchroniser is held within
  # 1 ns, which leaves the recovery check below to the clock's latency there.
  set_max_delay 6.060 -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay 1.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset_sync.stages*/RESET_B}]
  set_false_path -hold -from [get_ports rst_n]
} else {
  # A release of rst_n at least 1 ns before a clk edge must reach the core reset synchroniser's stages before that
  # edge, so that the core leaves reset at the fourth edge, counting that edge as the first. Like every port budget,
  # the input delay counts from the mean clock arrival at the registers: one period less 1 ns puts the release 1 ns
  # before the edge there, which gives a recovery check at each stage.
  set_input_delay {*}$core -max [expr {6.060 - 1.0}] [get_ports rst_n]
  set_input_delay {*}$core -min [expr {6.060 - 1.0}] [get_ports rst_n]
  # The core reset's synchroniser in cfg_clk takes rst_n with no relation to clk, so one cfg_clk period bounds it.
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks cfg_clk]
}
# cfg_rst_n only reaches reset synchronisers in cfg_clk, so one cfg_clk period bounds it.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Assertion is asynchronous and release passes two stages, so no hold check applies.
set_false_path -hold -from [get_ports cfg_rst_n]

# Register port crossings, cfg_clk to clk
# Each crossing is bounded by one period of the clock that captures it (doc/constraints.rst).
# The request level enters the request synchroniser. One clk period bounds it, so a new level is sampled within two cycles.
set_max_delay 6.060 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins -hierarchical *first_stage*/D]
# Metastability is resolved by the second stage, so a hold check at the first stage means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins -hierarchical *first_stage*/D]
# The holding registers are loaded together with the request and read only after the synchronised request, at least two clk cycles later. One clk period keeps them settled a cycle before that.
set_max_delay 6.060 -ignore_clock_latency -from [get_cells -hierarchical {*hold_write* *hold_addr* *hold_wdata*}] -to [get_clocks clk]
# The holding registers do not change while the request is high, so no hold check applies.
set_false_path -hold -from [get_cells -hierarchical {*hold_write* *hold_addr* *hold_wdata*}] -to [get_clocks clk]

# Register port crossings, clk to cfg_clk
# The acknowledge and core_ready levels enter their synchronisers in cfg_clk. One cfg_clk period bounds them, so a new level is sampled within two cfg_clk cycles.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins -hierarchical *first_stage*/D]
# Metastability is resolved by the second stage, so a hold check at the first stage means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical *first_stage*/D]
# The read data register is loaded together with the acknowledge and held while it is high. cfg_rdata takes it only after the synchronised acknowledge, at least two cfg_clk cycles later. One cfg_clk period keeps it settled a cycle before that.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins -hierarchical *cfg_rdata*/D]
# The read data does not change while the acknowledge is high, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical *cfg_rdata*/D]
