// Four-entry record FIFO
//
// The oldest record sits in a head register, so out_valid and out_data come
// straight from flops. Up to three younger records wait in a ring behind it.
// On a pop the head reloads from the ring, or from push_data when the ring is
// empty, so a record pushed into an empty FIFO is offered on the next cycle.

module record_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [2:0]   occupancy
);

  localparam int RING_ENTRIES = 3;

  logic                    region_clk;
  logic                    head_clk;
  logic                    region_enable;
  logic [RING_ENTRIES-1:0] entry_enable;

  logic [255:0] ring [RING_ENTRIES];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;

  logic ring_empty;
  logic ring_read;
  logic ring_write;
  logic head_load;

  // Region gate
  assign region_enable = push | out_valid | rst;

  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_enable),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // Moves this cycle
  assign ring_empty = ~occupancy[2] & ~occupancy[1];
  assign ring_read = pop & ~ring_empty;
  assign ring_write = push & out_valid & ~(pop & ring_empty);
  assign head_load = (push & ~out_valid) | ring_read | (pop & push);

  // Head register
  clock_gate u_head_gate (
    .clk       (region_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring_read) begin
      out_data <= ring[read_pointer];
    end else begin
      out_data <= push_data;
    end
  end

  // Ring entries
  for (genvar k = 0; k < RING_ENTRIES; k++) begin : entry
    logic entry_clk;

    assign entry_enable[k] = ring_write & (write_pointer == 2'(k));

    clock_gate u_gate (
      .clk       (region_clk),
      .enable    (entry_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign ring[k] = data;
  end

  // Pointers and occupancy
  always_ff @(posedge region_clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      occupancy     <= 3'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      occupancy <= occupancy + 3'(push) - 3'(pop);
      if (head_load) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
      if (ring_read) begin
        read_pointer <= (read_pointer == 2'(RING_ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (ring_write) begin
        write_pointer <= (write_pointer == 2'(RING_ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // Handshake rules of the producer and consumer
  always @(posedge clk) begin
    if (!rst) begin
      assert (~pop | out_valid);
      assert (~push | pop | (occupancy != 3'd4));
    end
  end

endmodule
