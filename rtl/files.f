rtl/asana_book_pkg.sv
rtl/clock_gate.sv
rtl/tie_cell.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/sram_64x256.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/record_fifo.sv
rtl/reg_port.sv
rtl/reg_core.sv
rtl/level_rank.sv
rtl/ingress_control.sv
rtl/series_state.sv
rtl/bank_slice.sv
rtl/pool.sv
rtl/modify_stage.sv
rtl/recenter_sequencer.sv
rtl/publisher.sv
rtl/asana_book.sv
