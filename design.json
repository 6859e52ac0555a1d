{
  "top": "dataout_engine",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/ingress.sv",
    "rtl/staging.sv",
    "rtl/placement.sv",
    "rtl/task_setup.sv",
    "rtl/task_lookup.sv",
    "rtl/context_store.sv",
    "rtl/seq_check.sv",
    "rtl/r2t_scheduler.sv",
    "rtl/recovery.sv",
    "rtl/dataout_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dataout_engine_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/dataout_reference.sv",
      "tb/dataout_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=same_task",
      "+test=long_pdus",
      "+test=abort",
      "+test=unsolicited",
      "+test=bursts",
      "+test=entries_full",
      "+test=reset",
      "+test=recovery",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5
  },
  "spec": "doc/interface.rst",
  "model": "tb/dataout_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dataout_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
