{
  "top": "pelmo_mmp",
  "files": [
    "rtl/pelmo_pkg.sv",
    "rtl/bank_crossbar.sv",
    "rtl/book_egress.sv",
    "rtl/clock_gate.sv",
    "rtl/commit_scheduler.sv",
    "rtl/exec_pipeline.sv",
    "rtl/message_stage.sv",
    "rtl/pelmo_mmp.sv",
    "rtl/protection.sv",
    "rtl/quote_ingress.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_bank.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/trip_sequencer.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pelmo_mmp_tb",
    "files": [
      "tb/pelmo_model.sv",
      "tb/pelmo_mmp_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering +cycles=150000",
      "+test=validation",
      "+test=sweep +cycles=100000",
      "+test=window +cycles=1400000",
      "+test=reset",
      "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mix +seed=1 +cycles=100000",
      "+test=mix +seed=2 +cycles=100000",
      "+test=slots +cycles=120000",
      "+test=hot_bank"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pelmo_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
