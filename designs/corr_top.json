{
  "top": "corr_top",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corr_top_tb",
    "files": [
      "model/corr_model_pkg.sv",
      "tb/corr_drive_if.sv",
      "tb/corr_sense_if.sv",
      "tb/corr_tb_pkg.sv",
      "tb/corr_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=offsets +seed=3",
      "+test=edges +seed=4",
      "+test=config +seed=5",
      "+test=timebase +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=release +seed=10",
      "+test=reset_access +seed=11 +limit_ns=400000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "corr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_top/design.tcl",
    "sdc": [
      "constraints/corr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
