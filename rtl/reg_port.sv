// Register port, reg_clk side of the four-phase transfer
//
// A host request is copied into held registers and passed to the core as a
// level (request) that the core synchronizes. The core answers with its own
// acknowledge level, which we synchronize here, and on its rising edge we
// capture the read data and raise reg_ack. reg_ack stays high until the host
// lowers reg_req and the core has lowered its acknowledge, so every transfer
// runs the full handshake on both sides before the next one is taken.

module reg_port (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        port_block,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic core_ack_seen;
  logic acknowledge;
  logic take;
  logic answer;
  logic read_answer;
  logic held_clk;
  logic rdata_clk;

  // No reset here, so that after a reset of this port alone we still see an
  // acknowledge that the core holds for the withdrawn request.
  bit_sync u_ack_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  // Handshake steps
  // The request is taken only once the core has dropped its acknowledge of
  // the previous one. After a reset of this port alone the core may still be
  // finishing an access, and the minimum reset length outlasts that access.
  assign take = reg_req & ~request & ~acknowledge & ~core_ack_seen & ~port_block;
  assign answer = request & core_ack_seen;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      request     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (answer) begin
        request <= 1'b0;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (~reg_req & ~core_ack_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign reg_ack = acknowledge & ~port_block;

  // Held request, no reset
  // These registers are read by the core in its own clock, so a reset here
  // must never change them while the core may still use them.
  clock_gate u_held_gate (
    .clk       (reg_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Read data, no reset
  // Only reads load it, so after a write the host still sees the last read.
  assign read_answer = answer & ~held_we;

  clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (read_answer),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
