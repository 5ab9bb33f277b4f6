name,figure,value
lane,bench_cycles,2021
lane,bench_half_16x16_busiest_lane_blocks,30
lane,bench_half_16x16_request_cycles,120
lane,bench_half_8x16_busiest_lane_blocks,27
lane,bench_half_8x16_request_cycles,108
lane,bench_lane_block_cycles,4
lane,bench_lane_latency_cycles,7
lane,bench_power_end_ns,10256.5
lane,bench_power_start_ns,1645.3
lane,bench_request_cycles,44.4
lane,bench_scale1_16x16_busiest_lane_blocks,12
lane,bench_scale1_16x16_request_cycles,48
lane,bench_scale1_4x4_busiest_lane_blocks,4
lane,bench_scale1_4x4_request_cycles,16
lane,bench_scale1_row_cycles,1
lane,cell_area_um2,418404
lane,core_area_um2,1.02683e+06
lane,die_area_um2,1.04466e+06
lane,excepted_endpoints,1856
lane,exceptions,6
lane,hold_slack_ns,0.056046
lane,max_delays_ns,5.4
lane,period_ns,6.06
lane,power_mw,28.4852
lane,setup_slack_ns,0.157
lane,synth_cells,19295
lane,timed_endpoints,15354
lane,wire_length_um,1.32119e+06
rfc,aspect_ratio,5.29226
rfc,bench_cycles,2021
rfc,bench_half_16x16_busiest_lane_blocks,30
rfc,bench_half_16x16_request_cycles,120
rfc,bench_half_8x16_busiest_lane_blocks,27
rfc,bench_half_8x16_request_cycles,108
rfc,bench_lane_block_cycles,4
rfc,bench_lane_latency_cycles,7
rfc,bench_power_end_ns,10256.5
rfc,bench_power_start_ns,1645.3
rfc,bench_request_cycles,44.4
rfc,bench_scale1_16x16_busiest_lane_blocks,12
rfc,bench_scale1_16x16_request_cycles,48
rfc,bench_scale1_4x4_busiest_lane_blocks,4
rfc,bench_scale1_4x4_request_cycles,16
rfc,bench_scale1_row_cycles,1
rfc,cell_area_um2,1.15524e+06
rfc,core_area_um2,6.64529e+06
rfc,die_area_um2,6.94241e+06
rfc,excepted_endpoints,5720
rfc,exceptions,27
rfc,hold_slack_ns,0.090007
rfc,max_delays_ns,66.06
rfc,period_ns,6.06
rfc,power_mw,193.36
rfc,setup_slack_ns,0.057518
rfc,synth_cells,36057
rfc,timed_endpoints,53043
rfc,wire_length_um,3.90048e+06
rfc_eco,aspect_ratio,5.29226
rfc_eco,bench_cycles,1994
rfc_eco,bench_half_16x16_busiest_lane_blocks,30
rfc_eco,bench_half_16x16_request_cycles,120
rfc_eco,bench_half_8x16_busiest_lane_blocks,27
rfc_eco,bench_half_8x16_request_cycles,108
rfc_eco,bench_lane_block_cycles,4
rfc_eco,bench_lane_latency_cycles,7
rfc_eco,bench_power_end_ns,11302.2
rfc_eco,bench_power_start_ns,1829.8
rfc_eco,bench_request_cycles,44.4
rfc_eco,bench_scale1_16x16_busiest_lane_blocks,12
rfc_eco,bench_scale1_16x16_request_cycles,48
rfc_eco,bench_scale1_4x4_busiest_lane_blocks,4
rfc_eco,bench_scale1_4x4_request_cycles,16
rfc_eco,bench_scale1_row_cycles,1
rfc_eco,cell_area_um2,1.11045e+06
rfc_eco,core_area_um2,6.64529e+06
rfc_eco,die_area_um2,6.94241e+06
rfc_eco,excepted_endpoints,5668
rfc_eco,exceptions,27
rfc_eco,hold_slack_ns,0.056512
rfc_eco,max_delays_ns,46.666
rfc_eco,period_ns,6.666
rfc_eco,power_mw,173.156
rfc_eco,setup_slack_ns,0.142576
rfc_eco,synth_cells,36172
rfc_eco,timed_endpoints,53216
rfc_eco,wire_length_um,3.76487e+06
