// Reset synchronizer with an early port block

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_block,
  output logic rst
);

  logic sync_first;
  logic sync_last;
  logic held;

  always_ff @(posedge clk) begin
    sync_first <= rst_n_in;
    sync_last  <= sync_first;
    held       <= sync_last;
  end

  // The port block rises one edge before the logic reset, so a port is shut
  // before the logic behind it clears. On release both fall at the same edge.
  assign port_block = ~sync_last | ~held;
  assign rst = ~held;

endmodule
