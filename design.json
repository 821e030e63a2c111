{
  "top": "tie_top",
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
    "rtl/lane/tie_unit_multiples.sv",
    "rtl/top/tie_top_branch_enable.sv",
    "rtl/top/tie_top.sv",
    "rtl/top/tie_top_mark_merger.sv",
    "rtl/top/tie_top_mark_stream.sv",
    "rtl/top/tie_top_register_port.sv",
    "rtl/top/tie_top_reset_hold.sv",
    "rtl/top/tie_top_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "adc_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk4",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk5",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk6",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "adc_clk7",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mem_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tie_tb",
    "files": [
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
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "models/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "tie_lane",
      "rtl": "hardened block, simulated as its RTL"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tie_top/config.mk",
    "sdc": [
      "constraints/tie_top_func.sdc",
      "constraints/tie_top_shift.sdc"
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
