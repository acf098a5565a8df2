{
  "top": "asana_book",
  "files": [
    "build/eco12/source/rtl/asana_book_pkg.sv",
    "build/eco12/source/rtl/clock_gate.sv",
    "build/eco12/source/rtl/tie_cell.sv",
    "build/eco12/source/rtl/bit_sync.sv",
    "build/eco12/source/rtl/reset_sync.sv",
    "build/eco12/source/rtl/sram_64x256.sv",
    "build/eco12/source/rtl/sram_256x64.sv",
    "build/eco12/source/rtl/sram_128x64.sv",
    "build/eco12/source/rtl/record_fifo.sv",
    "build/eco12/source/rtl/reg_port.sv",
    "build/eco12/source/rtl/reg_core.sv",
    "build/eco12/source/rtl/level_rank.sv",
    "build/eco12/source/rtl/ingress_control.sv",
    "build/eco12/source/rtl/series_state.sv",
    "build/eco12/source/rtl/bank_slice.sv",
    "build/eco12/source/rtl/pool.sv",
    "build/eco12/source/rtl/modify_stage.sv",
    "build/eco12/source/rtl/recenter_sequencer.sv",
    "build/eco12/source/rtl/publisher.sv",
    "build/eco12/source/rtl/asana_book.sv"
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
      "build/eco12/source/tb/book_model.sv",
      "build/eco12/source/tb/asana_book_tb.sv"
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
  "model": "build/eco12/source/tb/book_model.sv",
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
