{
  "top": "mcv",
  "files": [
    "rtl/mcv_pkg.sv",
    "rtl/mcv.sv",
    "rtl/mcv_bist.sv",
    "rtl/mcv_classifier.sv",
    "rtl/mcv_clock_gate.sv",
    "rtl/mcv_counters.sv",
    "rtl/mcv_credit.sv",
    "rtl/mcv_enum_check.sv",
    "rtl/mcv_presence.sv",
    "rtl/mcv_regfile_128x64.sv",
    "rtl/mcv_regs.sv",
    "rtl/mcv_sram_256x128.sv",
    "rtl/mcv_sram_256x64.sv",
    "rtl/mcv_stream_pipe.sv",
    "rtl/mcv_table_seq.sv",
    "rtl/mcv_utf8_check.sv",
    "rtl/mcv_utf8_compose.sv",
    "rtl/mcv_utf8_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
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
    "top": "mcv_tb",
    "files": [
      "tb/mcv_fault_pkg.sv",
      "tb/mcv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=errors",
      "+test=table_live",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=memory_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcv_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
