{
  "top": "pilcomayo_tmu",
  "files": [
    "build/metal/rtl/tmu_access_cdc.v",
    "build/metal/rtl/tmu_ahb_slave.v",
    "build/metal/rtl/tmu_array.v",
    "build/metal/rtl/tmu_array_adder.v",
    "build/metal/rtl/tmu_array_control.v",
    "build/metal/rtl/tmu_array_energy_final.v",
    "build/metal/rtl/tmu_back.v",
    "build/metal/rtl/tmu_binning.v",
    "build/metal/rtl/tmu_clock_gate.v",
    "build/metal/rtl/tmu_control.v",
    "build/metal/rtl/tmu_energy_lane.v",
    "build/metal/rtl/tmu_energy_loader.v",
    "build/metal/rtl/tmu_front.v",
    "build/metal/rtl/tmu_front_full_target.v",
    "build/metal/rtl/tmu_front_row_queue.v",
    "build/metal/rtl/tmu_half_buffer.v",
    "build/metal/rtl/tmu_lane.v",
    "build/metal/rtl/tmu_lane_group.v",
    "build/metal/rtl/tmu_learn.v",
    "build/metal/rtl/tmu_line_buffer.v",
    "build/metal/rtl/tmu_normalizer.v",
    "build/metal/rtl/tmu_pixel_access.v",
    "build/metal/rtl/tmu_pixel_control.v",
    "build/metal/rtl/tmu_pixel_counters.v",
    "build/metal/rtl/tmu_pixel_input.v",
    "build/metal/rtl/tmu_registers.v",
    "build/metal/rtl/tmu_reporter.v",
    "build/metal/rtl/tmu_reset_sync.v",
    "build/metal/rtl/tmu_result_serializer.v",
    "build/metal/rtl/tmu_score.v",
    "build/metal/rtl/tmu_settings_cdc.v",
    "build/metal/rtl/tmu_sram.v",
    "build/metal/rtl/tmu_status_cdc.v",
    "build/metal/rtl/tmu_sync.v",
    "build/metal/rtl/tmu_template_bank.v",
    "build/metal/rtl/tmu_template_port.v",
    "build/metal/rtl/tmu_window_select.v",
    "build/metal/rtl/tmu_window_streams.v",
    "build/metal/rtl/pilcomayo_tmu.v"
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
      "tests/cases_metal"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=tests/cases_metal",
      "+case=learn_save_restore +cases=tests/cases_metal",
      "+case=backpressure +cases=tests/cases_metal",
      "+case=edges +cases=tests/cases_metal",
      "+case=learn_rearm_post +cases=tests/cases_metal",
      "+case=settings +cases=tests/cases_metal",
      "+case=flat +cases=tests/cases_metal",
      "+case=ahb +cases=tests/cases_metal",
      "+case=gaps +cases=tests/cases_metal",
      "+case=resets +test=pix_reset +cases=tests/cases_metal",
      "+case=resets +test=fab_reset +cases=tests/cases_metal",
      "+case=resets +test=min_resets +seed=1 +cases=tests/cases_metal"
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