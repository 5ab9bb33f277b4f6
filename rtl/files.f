rtl/common/rfc_pkg.sv
rtl/common/rfc_clock_gate.sv
rtl/common/rfc_reset_pipeline.sv
rtl/common/rfc_reset_sync.sv
rtl/common/rfc_sram_1p_256x32.sv
rtl/common/rfc_sram_1p_256x48.sv
rtl/common/rfc_sram_2p_256x32.sv
rtl/common/rfc_sync.sv
rtl/lane/rfc_coefficient_row.sv
rtl/lane/rfc_column_filter.sv
rtl/lane/rfc_command_queue.sv
rtl/lane/rfc_lane_edge.sv
rtl/lane/rfc_latency_monitor.sv
rtl/lane/rfc_line_buffer.sv
rtl/lane/rfc_resample_setup.sv
rtl/lane/rfc_resample_walker.sv
rtl/lane/rfc_resample_window.sv
rtl/lane/rfc_result_output.sv
rtl/lane/rfc_resampler.sv
rtl/lane/rfc_row_reconstruct.sv
rtl/lane/rfc_unpacker.sv
rtl/lane/rfc_lane.sv
rtl/top/rfc_axi_read_master.sv
rtl/top/rfc_tag_pipeline.sv
rtl/top/rfc_block_cache.sv
rtl/top/rfc_block_sequencer.sv
rtl/top/rfc_footprint_mapper.sv
rtl/top/rfc_lane_dispatcher.sv
rtl/top/rfc_output_assembler.sv
rtl/top/rfc_register_file.sv
rtl/top/rfc_register_port.sv
rtl/top/rfc_request_queue.sv
rtl/top/rfc_request_side.sv
rtl/top/rfc_top.sv
