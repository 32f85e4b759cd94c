{
  "top": "pelmo_mmp",
  "files": [
    "build/eco2/src/rtl/pelmo_pkg.sv",
    "build/eco2/src/rtl/bank_crossbar.sv",
    "build/eco2/src/rtl/book_egress.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/commit_scheduler.sv",
    "build/eco2/src/rtl/exec_pipeline.sv",
    "build/eco2/src/rtl/message_stage.sv",
    "build/eco2/src/rtl/pelmo_mmp.sv",
    "build/eco2/src/rtl/protection.sv",
    "build/eco2/src/rtl/quote_ingress.sv",
    "build/eco2/src/rtl/reciprocal.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/slot_bank.sv",
    "build/eco2/src/rtl/sram_1r1w_64x64.sv",
    "build/eco2/src/rtl/sram_sp_256x128.sv",
    "build/eco2/src/rtl/sram_sp_256x64.sv",
    "build/eco2/src/rtl/trip_sequencer.sv",
    "build/eco2/src/rtl/macros/fakeram_256x128.sv",
    "build/eco2/src/rtl/macros/fakeram_256x64.sv",
    "build/eco2/src/rtl/macros/fakeregfile_64x64.sv"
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
      "build/eco2/src/tb/pelmo_model.sv",
      "build/eco2/src/tb/pelmo_mmp_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tests/cases"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering +cycles=1000000",
      "+test=validation",
      "+test=sweep +part=held +cycles=1300000",
      "+test=window +cycles=1600000",
      "+test=reset +cycles=200000",
      "+test=reset +cycles=200000 +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mix +seed=1 +cycles=100000",
      "+test=mix +seed=2 +cycles=100000",
      "+test=slots +cycles=120000",
      "+test=hot_bank"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/pelmo_model.sv",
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
