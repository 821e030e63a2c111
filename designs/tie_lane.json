{
  "top": "tie_lane",
  "files": [
    "rtl/common/tie_pkg.sv",
    "rtl/common/tie_clock_gate.sv",
    "rtl/common/tie_clock_mux.sv",
    "rtl/common/tie_reset_sync.sv",
    "rtl/common/tie_sram_128x64.sv",
    "rtl/common/tie_sram_64x64.sv",
    "rtl/common/tie_sync2.sv",
    "rtl/lane/tie_capture.sv",
    "rtl/lane/tie_capture_control.sv",
    "rtl/lane/tie_crossing_detect.sv",
    "rtl/lane/tie_crossing_select.sv",
    "rtl/lane/tie_divider.sv",
    "rtl/lane/tie_edge_queue.sv",
    "rtl/lane/tie_edge_ring.sv",
    "rtl/lane/tie_error_scale.sv",
    "rtl/lane/tie_history.sv",
    "rtl/lane/tie_input_fifo.sv",
    "rtl/lane/tie_interp.sv",
    "rtl/lane/tie_lane.sv",
    "rtl/lane/tie_lane_control.sv",
    "rtl/lane/tie_lane_front.sv",
    "rtl/lane/tie_lane_regs.sv",
    "rtl/lane/tie_loop.sv",
    "rtl/lane/tie_mark_queue.sv",
    "rtl/lane/tie_pattern_stats.sv",
    "rtl/lane/tie_reset_hold.sv",
    "rtl/lane/tie_sat_counter.sv",
    "rtl/lane/tie_timebase.sv",
    "rtl/lane/tie_timestamp.sv",
    "rtl/lane/tie_timestamp_word.sv",
    "rtl/lane/tie_unit_multiples.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "adc_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tie_tb",
    "files": [
      "rtl/top/tie_top.sv",
      "rtl/top/tie_top_mark_merger.sv",
      "rtl/top/tie_top_mark_stream.sv",
      "rtl/top/tie_top_register_port.sv",
      "rtl/top/tie_top_reset_hold.sv",
      "rtl/top/tie_top_timebase.sv",
      "models/fakeregfile_128x64.sv",
      "models/fakeregfile_64x64.sv",
      "tb/tie_tb_model_pkg.sv",
      "tb/tie_tb_adc.sv",
      "tb/tie_tb_reg_port.sv",
      "tb/tie_tb_stream_sink.sv",
      "tb/tie_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=limits_marks",
      "+test=crossings_runs",
      "+test=saturation",
      "+test=table_read",
      "+test=arm_disarm",
      "+test=overload",
      "+test=reset_adc",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tie_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tie_lane/config.mk",
    "sdc": [
      "constraints/tie_lane_func.sdc",
      "constraints/tie_lane_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edge_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
