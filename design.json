{
  "top": "yreka_adf",
  "files": [
    "rtl/adf_pkg.sv",
    "rtl/adf_clock_gate.sv",
    "rtl/adf_sram.sv",
    "rtl/adf_bank_align.sv",
    "rtl/adf_bank_config.sv",
    "rtl/adf_bank_config_word.sv",
    "rtl/adf_bank_crossbar.sv",
    "rtl/adf_bank_memory.sv",
    "rtl/adf_bank_select.sv",
    "rtl/adf_bank.sv",
    "rtl/adf_address.sv",
    "rtl/adf_axi_slave.sv",
    "rtl/adf_cfg_bridge.sv",
    "rtl/adf_header_pipe.sv",
    "rtl/adf_lookup.sv",
    "rtl/adf_merge_column.sv",
    "rtl/adf_merge.sv",
    "rtl/adf_overhead.sv",
    "rtl/adf_status.sv",
    "rtl/yreka_adf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "yreka_adf_tb",
    "files": [
      "model/adf_model_pkg.sv",
      "tb/yreka_adf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=axi",
      "+test=errors,conflicts,last_bank",
      "+test=core_reset,core_reset_ready",
      "+test=cfg_reset",
      "+test=r1",
      "+test=r2,row_timeout",
      "+test=r3",
      "+test=r5",
      "+test=r7,format_swap",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/adf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "adf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yreka_adf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_sets_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
