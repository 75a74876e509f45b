{
  "top": "r2c",
  "files": [
    "rtl/r2c_pkg.sv",
    "rtl/r2c_sram_256x128.sv",
    "rtl/r2c_sram_256x64.sv",
    "rtl/r2c_sram_256x32.sv",
    "rtl/r2c_clock_gate.sv",
    "rtl/r2c_sync.sv",
    "rtl/r2c_reset_sync.sv",
    "rtl/r2c_skid.sv",
    "rtl/r2c_ingress.sv",
    "rtl/r2c_page_store_bank.sv",
    "rtl/r2c_page_store.sv",
    "rtl/r2c_dispatch.sv",
    "rtl/r2c_lane_fetch.sv",
    "rtl/r2c_lane_row.sv",
    "rtl/r2c_lane_walk.sv",
    "rtl/r2c_lane_window.sv",
    "rtl/r2c_lane.sv",
    "rtl/r2c_xbar_arbiter.sv",
    "rtl/r2c_xbar_fifo.sv",
    "rtl/r2c_xbar_queue.sv",
    "rtl/r2c_xbar.sv",
    "rtl/r2c_column_store.sv",
    "rtl/r2c_drain_buffer.sv",
    "rtl/r2c_drain.sv",
    "rtl/r2c_regs_counter.sv",
    "rtl/r2c_regs.sv",
    "rtl/r2c_reg_port.sv",
    "rtl/r2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "r2c_tb",
    "files": [
      "tb/r2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats +seed=1",
      "+test=errors +seed=2",
      "+test=batches +seed=3",
      "+test=lanes +seed=4",
      "+test=stall +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=reset_length +seed=8",
      "+test=registers +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/r2c_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/r2c_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
