{
  "top": "dfe_top",
  "files": [
    "build/revision_b/rtl/common/dfe_clock_gate.sv",
    "build/revision_b/rtl/common/dfe_sram_512x32.sv",
    "build/revision_b/rtl/common/dfe_sram_512x64.sv",
    "build/revision_b/rtl/common/dfe_sync.sv",
    "build/revision_b/rtl/partition/bicubic_interpolator.sv",
    "build/revision_b/rtl/partition/calibration_table.sv",
    "build/revision_b/rtl/partition/channel_table.sv",
    "build/revision_b/rtl/partition/crosstalk_filter.sv",
    "build/revision_b/rtl/partition/dfe_partition.sv",
    "build/revision_b/rtl/partition/gain_correction.sv",
    "build/revision_b/rtl/partition/grid_locator.sv",
    "build/revision_b/rtl/partition/leakage_correction.sv",
    "build/revision_b/rtl/partition/log_attenuation.sv",
    "build/revision_b/rtl/partition/partition_input.sv",
    "build/revision_b/rtl/partition/result_output.sv",
    "build/revision_b/rtl/partition/scatter_subtraction.sv",
    "build/revision_b/rtl/top/dfe_top.sv",
    "build/revision_b/rtl/top/east_merger.sv",
    "build/revision_b/rtl/top/link_fifo.sv",
    "build/revision_b/rtl/top/output_stage.sv",
    "build/revision_b/rtl/top/pair_dealer.sv",
    "build/revision_b/rtl/top/reset_control.sv",
    "build/revision_b/rtl/top/scatter_estimator.sv",
    "build/revision_b/rtl/top/stream_decoder.sv",
    "build/revision_b/rtl/top/west_collector.sv"
  ],
  "inc": [],
  "defines": [
    "DFE_MULTIPLIERS=8"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_link",
      "period_ns": 10.416,
      "target_ns": 10.416
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_top_m8_tb",
    "files": [
      "tb/dfe_top_tb.sv",
      "tb/grade/dfe_top_m8_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revision"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/revision",
      "+test=latency +cases=tests/cases/revision",
      "+test=config +cases=tests/cases/revision",
      "+test=resets +cases=tests/cases/revision",
      "+test=resets +seed=2 +cases=tests/cases/revision",
      "+test=backpressure +cases=tests/cases/revision",
      "+test=backpressure +seed=2 +cases=tests/cases/revision",
      "+test=edges +cases=tests/cases/revision",
      "+test=limits +cases=tests/cases/revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frontend.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dfe_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top_m8/config.mk",
    "sdc": [
      "constraints/dfe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpairs_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
