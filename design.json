{
  "top": "saone_vpu",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_rf_sram.sv",
    "rtl/vpu_stage_sram.sv",
    "rtl/vpu_regfile.sv",
    "rtl/vpu_config.sv",
    "rtl/vpu_sequencer.sv",
    "rtl/vpu_adder.sv",
    "rtl/vpu_recip_seed.sv",
    "rtl/vpu_divider.sv",
    "rtl/vpu_multiplier.sv",
    "rtl/vpu_lsu.sv",
    "rtl/saone_vpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "saone_vpu_tb",
    "files": [
      "tb/l2_slice_model.sv",
      "tb/cfg_north_model.sv",
      "tb/saone_vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=divide",
      "+test=loadstore",
      "+test=ordering",
      "+test=config",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_read",
      "+test=random",
      "+test=halt",
      "+test=edge_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpu_model.c",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mul512_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Variable Precision Capabilities in RISC-V Processors, section II"
    ]
  }
}
