{
  "top": "dfe_partition",
  "files": [
    "rtl/common/dfe_clock_gate.sv",
    "rtl/common/dfe_sram_512x32.sv",
    "rtl/common/dfe_sram_512x64.sv",
    "rtl/common/dfe_sync.sv",
    "build/revision/rtl/partition/bicubic_interpolator.sv",
    "rtl/partition/calibration_table.sv",
    "rtl/partition/channel_table.sv",
    "rtl/partition/crosstalk_filter.sv",
    "rtl/partition/dfe_partition.sv",
    "rtl/partition/gain_correction.sv",
    "rtl/partition/grid_locator.sv",
    "rtl/partition/leakage_correction.sv",
    "rtl/partition/log_attenuation.sv",
    "rtl/partition/partition_input.sv",
    "rtl/partition/result_output.sv",
    "rtl/partition/scatter_subtraction.sv"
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "dfe_top_m8_tb",
    "files": [
      "rtl/top/dfe_top.sv",
      "rtl/top/east_merger.sv",
      "rtl/top/link_fifo.sv",
      "rtl/top/output_stage.sv",
      "rtl/top/pair_dealer.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/scatter_estimator.sv",
      "rtl/top/stream_decoder.sv",
      "rtl/top/west_collector.sv",
      "tb/dfe_top_tb.sv",
      "tb/grade/dfe_top_m8_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revision"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "bench.dut.u_partition0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition_m8/config.mk",
    "sdc": [
      "constraints/dfe_partition.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
