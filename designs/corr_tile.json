{
  "top": "corr_tile",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/lib/corr_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "corr_top_tb",
    "files": [
      "rtl/lib/corr_sync.sv",
      "rtl/lib/corr_reset_sync.sv",
      "rtl/lib/corr_sram_64x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/top/*.sv",
      "model/corr_model_pkg.sv",
      "tb/corr_drive_if.sv",
      "tb/corr_sense_if.sv",
      "tb/corr_tb_pkg.sv",
      "tb/corr_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
      "+test=reset_sweep +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_tile/design.tcl",
    "sdc": [
      "constraints/corr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
