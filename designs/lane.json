{
  "top": "rfc_lane",
  "files": [
    "rtl/common/rfc_pkg.sv",
    "rtl/common/rfc_clock_gate.sv",
    "rtl/common/rfc_sram_2p_256x32.sv",
    "rtl/lane/rfc_coefficient_row.sv",
    "rtl/lane/rfc_column_filter.sv",
    "rtl/lane/rfc_command_queue.sv",
    "rtl/lane/rfc_lane_edge.sv",
    "rtl/lane/rfc_latency_monitor.sv",
    "rtl/lane/rfc_line_buffer.sv",
    "rtl/lane/rfc_resample_setup.sv",
    "rtl/lane/rfc_resample_walker.sv",
    "rtl/lane/rfc_resample_window.sv",
    "rtl/lane/rfc_result_output.sv",
    "rtl/lane/rfc_resampler.sv",
    "rtl/lane/rfc_row_reconstruct.sv",
    "rtl/lane/rfc_unpacker.sv",
    "rtl/lane/rfc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.06,
      "target_ns": 6.06
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "rtl/common/rfc_reset_pipeline.sv",
      "rtl/common/rfc_reset_sync.sv",
      "rtl/common/rfc_sram_1p_256x32.sv",
      "rtl/common/rfc_sram_1p_256x48.sv",
      "rtl/common/rfc_sync.sv",
      "rtl/top/rfc_axi_read_master.sv",
      "rtl/top/rfc_tag_pipeline.sv",
      "rtl/top/rfc_block_cache.sv",
      "rtl/top/rfc_block_sequencer.sv",
      "rtl/top/rfc_footprint_mapper.sv",
      "rtl/top/rfc_lane_dispatcher.sv",
      "rtl/top/rfc_output_assembler.sv",
      "rtl/top/rfc_register_file.sv",
      "rtl/top/rfc_register_port.sv",
      "rtl/top/rfc_request_queue.sv",
      "rtl/top/rfc_request_side.sv",
      "rtl/top/rfc_top.sv",
      "tb/rfc_model_pkg.sv",
      "tb/rfc_bench_if.sv",
      "tb/rfc_bench_pkg.sv",
      "tb/rfc_tests_pkg.sv",
      "tb/rfc_axi_fabric.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "instance": "dut.u_lane1",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=stalls +seed=3",
      "+test=axi_errors +seed=4",
      "+test=invalid +seed=5",
      "+test=core_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=invalidate +seed=8",
      "+test=ordering +seed=9",
      "+test=slot_sharing +seed=10",
      "+test=backlog +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
