// Wrapper for one fakeram7_64x256 macro

module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Macro idle while scan shifts
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~scan_en;
  assign macro_write = write & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
