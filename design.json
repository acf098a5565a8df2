{
  "top": "asana_book",
  "files": [
    "rtl/asana_book_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/record_fifo.sv",
    "rtl/reg_port.sv",
    "rtl/reg_core.sv",
    "rtl/level_rank.sv",
    "rtl/ingress_control.sv",
    "rtl/series_state.sv",
    "rtl/bank_slice.sv",
    "rtl/pool.sv",
    "rtl/modify_stage.sv",
    "rtl/recenter_sequencer.sv",
    "rtl/publisher.sv",
    "rtl/asana_book.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asana_book_tb",
    "files": [
      "tb/book_model.sv",
      "tb/asana_book_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=recenter",
      "+test=pool",
      "+test=unmatched",
      "+test=forward",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/book_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/asana_book_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
