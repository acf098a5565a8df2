// Ingress register, accept slots and pipeline valid bits
//
// Updates are taken only on even cycles of a free-running slot counter, so
// every macro is read on odd edges and written back on even edges. The ready
// flop is set one cycle ahead, when the record FIFO can hold the records of
// every update in flight and one more and nothing else holds ingress. The
// ingress register keeps an update through S1 and S2, and through a re-center
// when that update has to be replayed.

module ingress_control
  import asana_book_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         upd_valid,
  input  logic [127:0] upd_data,
  output logic         upd_ready,
  input  logic         hold,
  input  logic         sweep_active,
  input  logic [2:0]   fifo_occupancy,
  input  logic         record_push,
  input  logic         recenter_block,
  input  logic         replay,
  input  logic         kill,
  output logic         accept,
  output logic         access_slot,
  output update_t      update,
  output logic         s1_valid,
  output logic         s2_valid,
  output logic         s3_valid,
  output logic         s4_valid
);

  logic       odd_cycle;
  logic       ready;
  logic [2:0] in_flight;
  logic [3:0] committed;
  logic       room;

  // Slot counter
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  assign access_slot = ~odd_cycle;

  // Ready for the next even cycle
  assign committed = {1'b0, fifo_occupancy} + {1'b0, in_flight};
  assign room = committed <= 4'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= odd_cycle & room & ~sweep_active & ~hold & ~recenter_block;
    end
  end

  assign upd_ready = ready & ~port_block;
  assign accept = upd_valid & upd_ready;

  // Updates in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(accept) - 3'(record_push);
    end
  end

  // FIFO reservation check
  always @(posedge clk) begin
    if (!rst) begin
      assert (committed <= 4'd4);
    end
  end

  // Ingress register
  always_ff @(posedge clk) begin
    if (accept) begin
      update.series <= upd_data[6:0];
      update.side <= upd_data[7];
      update.op <= upd_data[9:8];
      update.price <= upd_data[39:16];
      update.size_delta <= upd_data[63:40];
      update.count_delta <= upd_data[71:64];
      update.sequence_number <= upd_data[87:72];
    end
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= accept | replay;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid & ~kill;
      s4_valid <= s3_valid;
    end
  end

endmodule
