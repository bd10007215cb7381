{
  "top": "bhc",
  "files": [
    "build/eco/src/rtl/bhc_sync.sv",
    "build/eco/src/rtl/bhc_reset_sync.sv",
    "build/eco/src/rtl/bhc_clock_gate.sv",
    "build/eco/src/rtl/bhc_sram_2p_128x64.sv",
    "build/eco/src/rtl/bhc_sram_1p_256x128.sv",
    "build/eco/src/rtl/bhc_ingress.sv",
    "build/eco/src/rtl/bhc_stack.sv",
    "build/eco/src/rtl/bhc_dispatch.sv",
    "build/eco/src/rtl/bhc_merge.sv",
    "build/eco/src/rtl/bhc_classify.sv",
    "build/eco/src/rtl/bhc_output.sv",
    "build/eco/src/rtl/bhc_regs.sv",
    "build/eco/src/rtl/bhc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bhc_tb",
    "files": [
      "build/eco/src/tb/bhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=lists +seed=3",
      "+test=stack +seed=4",
      "+test=backpressure +seed=5",
      "+test=config +seed=6",
      "+test=errors +seed=7",
      "+test=reset_clk +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_reg +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_clk +seed=11 +verilator+rand+reset+1",
      "+test=stack +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/bhc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bhc_func.sdc"
    ]
  },
  "goal": {
    "figure": "insert_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
