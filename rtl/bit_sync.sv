// Two-flop synchronizer for a single level signal

module bit_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_first <= 1'b0;
      sync_last  <= 1'b0;
    end else begin
      sync_first <= d;
      sync_last  <= sync_first;
    end
  end

  assign q = sync_last;

endmodule
