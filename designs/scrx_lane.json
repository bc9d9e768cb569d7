{
  "top": "scrx_lane",
  "files": [
    "rtl/common/scrx_clock_gate.v",
    "rtl/common/scrx_clock_mux.v",
    "rtl/common/scrx_delay_buffer.v",
    "rtl/common/scrx_pilot_ram.v",
    "rtl/common/scrx_sync2.v",
    "rtl/lane/scrx_lane.v",
    "rtl/lane/scrx_lane_acquisition.v",
    "rtl/lane/scrx_lane_block_estimator.v",
    "rtl/lane/scrx_lane_config.v",
    "rtl/lane/scrx_lane_cordic.v",
    "rtl/lane/scrx_lane_derotator.v",
    "rtl/lane/scrx_lane_equalizer.v",
    "rtl/lane/scrx_lane_input_gearbox.v",
    "rtl/lane/scrx_lane_lms_capture.v",
    "rtl/lane/scrx_lane_lms_update.v",
    "rtl/lane/scrx_lane_loop_filter.v",
    "rtl/lane/scrx_lane_nco.v",
    "rtl/lane/scrx_lane_output_gearbox.v",
    "rtl/lane/scrx_lane_phase_detector.v",
    "rtl/lane/scrx_lane_pilot_fetch.v",
    "rtl/lane/scrx_lane_sine_table.v",
    "rtl/lane/scrx_lane_slicer.v",
    "rtl/lane/scrx_lane_status.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_h",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_q",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scrx_tb",
    "files": [
      "rtl/top/scrx.v",
      "rtl/top/scrx_clock_cell.v",
      "rtl/top/scrx_clock_generator.v",
      "rtl/top/scrx_divider.v",
      "rtl/top/scrx_event_counter.v",
      "rtl/top/scrx_lane_buffer.v",
      "rtl/top/scrx_offset_combiner.v",
      "rtl/top/scrx_output_alignment.v",
      "rtl/top/scrx_pilot_memory.v",
      "rtl/top/scrx_register_file.v",
      "rtl/top/scrx_register_port.v",
      "rtl/top/scrx_reset_sequencer.v",
      "model/scrx_arith_pkg.sv",
      "model/scrx_lane_model_pkg.sv",
      "model/scrx_top_model_pkg.sv",
      "tb/scrx_channel_pkg.sv",
      "tb/scrx_output_checker_pkg.sv",
      "tb/scrx_combiner_checker_pkg.sv",
      "tb/scrx_reg_master.sv",
      "tb/scrx_tb.sv"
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
      "+test=pilot_rewrite"
    ],
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/plan.rst",
  "model": "model/scrx_lane_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/scrx_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}