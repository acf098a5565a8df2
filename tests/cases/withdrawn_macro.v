// Window bank still built on the withdrawn 256x256 shape

module withdrawn_bank (clk, ce, we, addr, wd, rd);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [255:0] wd;
  output [255:0] rd;
  wire ce_buffered;

  BUFx2_ASAP7_75t_L u_enable (
    .A(ce),
    .Y(ce_buffered)
  );

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(ce_buffered),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd),
    .rd_out(rd)
  );
endmodule
