{
  "top": "scrx",
  "files": [
    "build/eco1/src/rtl/common/scrx_clock_gate.v",
    "build/eco1/src/rtl/common/scrx_clock_mux.v",
    "build/eco1/src/rtl/common/scrx_delay_buffer.v",
    "build/eco1/src/rtl/common/scrx_pilot_ram.v",
    "build/eco1/src/rtl/common/scrx_sync2.v",
    "build/eco1/src/rtl/lane/scrx_lane.v",
    "build/eco1/src/rtl/lane/scrx_lane_acquisition.v",
    "build/eco1/src/rtl/lane/scrx_lane_block_estimator.v",
    "build/eco1/src/rtl/lane/scrx_lane_config.v",
    "build/eco1/src/rtl/lane/scrx_lane_cordic.v",
    "build/eco1/src/rtl/lane/scrx_lane_derotator.v",
    "build/eco1/src/rtl/lane/scrx_lane_equalizer.v",
    "build/eco1/src/rtl/lane/scrx_lane_input_gearbox.v",
    "build/eco1/src/rtl/lane/scrx_lane_lms_capture.v",
    "build/eco1/src/rtl/lane/scrx_lane_lms_update.v",
    "build/eco1/src/rtl/lane/scrx_lane_loop_filter.v",
    "build/eco1/src/rtl/lane/scrx_lane_nco.v",
    "build/eco1/src/rtl/lane/scrx_lane_output_gearbox.v",
    "build/eco1/src/rtl/lane/scrx_lane_phase_detector.v",
    "build/eco1/src/rtl/lane/scrx_lane_pilot_fetch.v",
    "build/eco1/src/rtl/lane/scrx_lane_sine_table.v",
    "build/eco1/src/rtl/lane/scrx_lane_slicer.v",
    "build/eco1/src/rtl/lane/scrx_lane_status.v",
    "build/eco1/src/rtl/top/scrx.v",
    "build/eco1/src/rtl/top/scrx_clock_cell.v",
    "build/eco1/src/rtl/top/scrx_clock_generator.v",
    "build/eco1/src/rtl/top/scrx_divider.v",
    "build/eco1/src/rtl/top/scrx_event_counter.v",
    "build/eco1/src/rtl/top/scrx_lane_buffer.v",
    "build/eco1/src/rtl/top/scrx_offset_combiner.v",
    "build/eco1/src/rtl/top/scrx_output_alignment.v",
    "build/eco1/src/rtl/top/scrx_pilot_memory.v",
    "build/eco1/src/rtl/top/scrx_register_file.v",
    "build/eco1/src/rtl/top/scrx_register_port.v",
    "build/eco1/src/rtl/top/scrx_reset_sequencer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scrx_tb",
    "files": [
      "build/eco1/src/model/scrx_arith_pkg.sv",
      "build/eco1/src/model/scrx_lane_model_pkg.sv",
      "build/eco1/src/model/scrx_top_model_pkg.sv",
      "build/eco1/src/tb/scrx_channel_pkg.sv",
      "build/eco1/src/tb/scrx_output_checker_pkg.sv",
      "build/eco1/src/tb/scrx_combiner_checker_pkg.sv",
      "build/eco1/src/tb/scrx_reg_master.sv",
      "build/eco1/src/tb/scrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=pilot_collision",
      "+test=slips",
      "+test=skew_lock",
      "+test=coarse_offset",
      "+test=register_map",
      "+test=sequence_search",
      "+test=pilot_rewrite",
      "+test=read_clear",
      "+test=reset_read"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scrx_lane_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "scrx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/scrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
