{
  "top": "pilcomayo_tmu",
  "files": [
    "rtl/tmu_access_cdc.v",
    "rtl/tmu_ahb_slave.v",
    "rtl/tmu_array.v",
    "rtl/tmu_array_adder.v",
    "rtl/tmu_array_control.v",
    "rtl/tmu_array_energy_final.v",
    "rtl/tmu_back.v",
    "rtl/tmu_binning.v",
    "rtl/tmu_clock_gate.v",
    "rtl/tmu_control.v",
    "rtl/tmu_energy_lane.v",
    "rtl/tmu_energy_loader.v",
    "rtl/tmu_front.v",
    "rtl/tmu_front_full_target.v",
    "rtl/tmu_front_row_queue.v",
    "rtl/tmu_half_buffer.v",
    "rtl/tmu_lane.v",
    "rtl/tmu_lane_group.v",
    "rtl/tmu_learn.v",
    "rtl/tmu_line_buffer.v",
    "rtl/tmu_normalizer.v",
    "rtl/tmu_pixel_access.v",
    "rtl/tmu_pixel_control.v",
    "rtl/tmu_pixel_counters.v",
    "rtl/tmu_pixel_input.v",
    "rtl/tmu_registers.v",
    "rtl/tmu_reporter.v",
    "rtl/tmu_reset_sync.v",
    "rtl/tmu_result_serializer.v",
    "rtl/tmu_score.v",
    "rtl/tmu_settings_cdc.v",
    "rtl/tmu_sram.v",
    "rtl/tmu_status_cdc.v",
    "rtl/tmu_sync.v",
    "rtl/tmu_template_bank.v",
    "rtl/tmu_template_port.v",
    "rtl/tmu_window_select.v",
    "rtl/tmu_window_streams.v",
    "rtl/pilcomayo_tmu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=learn_save_restore",
      "+case=backpressure",
      "+case=edges",
      "+case=settings",
      "+case=flat",
      "+case=ahb",
      "+case=gaps",
      "+case=template_access",
      "+case=resets +test=pix_reset",
      "+case=resets +test=fab_reset",
      "+case=resets +test=min_resets +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_64_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}