{
  "top": "asana_book",
  "files": [
    "build/eco/source/rtl/asana_book_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/tie_cell.sv",
    "build/eco/source/rtl/bit_sync.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/sram_64x256.sv",
    "build/eco/source/rtl/sram_256x64.sv",
    "build/eco/source/rtl/sram_128x64.sv",
    "build/eco/source/rtl/record_fifo.sv",
    "build/eco/source/rtl/reg_port.sv",
    "build/eco/source/rtl/reg_core.sv",
    "build/eco/source/rtl/level_rank.sv",
    "build/eco/source/rtl/ingress_control.sv",
    "build/eco/source/rtl/series_state.sv",
    "build/eco/source/rtl/bank_slice.sv",
    "build/eco/source/rtl/pool.sv",
    "build/eco/source/rtl/modify_stage.sv",
    "build/eco/source/rtl/recenter_sequencer.sv",
    "build/eco/source/rtl/publisher.sv",
    "build/eco/source/rtl/asana_book.sv"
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
      "build/eco/source/tb/book_model.sv",
      "build/eco/source/tb/asana_book_tb.sv"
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
  "model": "build/eco/source/tb/book_model.sv",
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
