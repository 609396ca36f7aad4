{
  "top": "pilcomayo_tmu",
  "files": [
    "build/eco/rtl/tmu_access_cdc.v",
    "build/eco/rtl/tmu_ahb_slave.v",
    "build/eco/rtl/tmu_array.v",
    "build/eco/rtl/tmu_array_adder.v",
    "build/eco/rtl/tmu_array_control.v",
    "build/eco/rtl/tmu_array_energy_final.v",
    "build/eco/rtl/tmu_back.v",
    "build/eco/rtl/tmu_binning.v",
    "build/eco/rtl/tmu_clock_gate.v",
    "build/eco/rtl/tmu_control.v",
    "build/eco/rtl/tmu_energy_lane.v",
    "build/eco/rtl/tmu_energy_loader.v",
    "build/eco/rtl/tmu_front.v",
    "build/eco/rtl/tmu_front_full_target.v",
    "build/eco/rtl/tmu_front_row_queue.v",
    "build/eco/rtl/tmu_half_buffer.v",
    "build/eco/rtl/tmu_lane.v",
    "build/eco/rtl/tmu_lane_group.v",
    "build/eco/rtl/tmu_learn.v",
    "build/eco/rtl/tmu_line_buffer.v",
    "build/eco/rtl/tmu_normalizer.v",
    "build/eco/rtl/tmu_pixel_access.v",
    "build/eco/rtl/tmu_pixel_control.v",
    "build/eco/rtl/tmu_pixel_counters.v",
    "build/eco/rtl/tmu_pixel_input.v",
    "build/eco/rtl/tmu_registers.v",
    "build/eco/rtl/tmu_reporter.v",
    "build/eco/rtl/tmu_reset_sync.v",
    "build/eco/rtl/tmu_result_serializer.v",
    "build/eco/rtl/tmu_score.v",
    "build/eco/rtl/tmu_settings_cdc.v",
    "build/eco/rtl/tmu_sram.v",
    "build/eco/rtl/tmu_status_cdc.v",
    "build/eco/rtl/tmu_sync.v",
    "build/eco/rtl/tmu_template_bank.v",
    "build/eco/rtl/tmu_template_port.v",
    "build/eco/rtl/tmu_window_select.v",
    "build/eco/rtl/tmu_window_streams.v",
    "build/eco/rtl/pilcomayo_tmu.v"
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
      "tests/cases_eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=tests/cases_eco",
      "+case=learn_save_restore +cases=tests/cases_eco",
      "+case=backpressure +cases=tests/cases_eco",
      "+case=edges +cases=tests/cases_eco",
      "+case=edges_overlap0 +cases=tests/cases_eco",
      "+case=settings +cases=tests/cases_eco",
      "+case=flat +cases=tests/cases_eco",
      "+case=ahb +cases=tests/cases_eco",
      "+case=gaps +cases=tests/cases_eco",
      "+case=resets +test=pix_reset +cases=tests/cases_eco",
      "+case=resets +test=fab_reset +cases=tests/cases_eco",
      "+case=resets +test=min_resets +seed=1 +cases=tests/cases_eco"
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