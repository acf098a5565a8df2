// Series-state store and sweep
//
// One 256x64 macro row per series and side holds the anchor tick, the ring
// head and the occupancy map by logical offset. The row of the update in S2 is
// taken from the macro, or kept in the held registers when the update two
// cycles ahead has the same series and side and has not yet written back. The
// modify stage and the re-center sequencer then change the held row in place,
// and S4 writes it back. After core reset a 256-cycle sweep clears every row.

module series_state #(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        region_enable,
  output logic        sweep_active,
  output logic [7:0]  sweep_index,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  input  logic        load_enable,
  input  logic        forward,
  output logic [23:0] forward_anchor,
  output logic [4:0]  forward_head,
  output logic [31:0] forward_occupancy,
  output logic [23:0] anchor,
  output logic [4:0]  head,
  output logic [31:0] occupancy,
  input  logic        occupancy_update,
  input  logic [31:0] occupancy_next,
  input  logic        recenter_load,
  input  logic [23:0] recenter_anchor,
  input  logic [4:0]  recenter_head,
  input  logic [31:0] recenter_occupancy,
  input  logic        write_enable,
  input  logic [7:0]  write_row
);

  localparam logic [31:0] LEVEL_MASK = 32'((64'd1 << WINDOW_LEVELS) - 64'd1);

  logic        region_clk;
  logic        place_clk;
  logic        occupancy_clk;
  logic        sweep_write;
  logic        row_write;
  logic        dirty;
  logic        place_enable;
  logic        occupancy_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  // Sweep counter
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hff) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_write = sweep_active & ~rst;

  // Region gate
  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_enable | sweep_write),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // Macro
  assign row_write = write_enable & dirty;

  always_comb begin
    address = read_row;
    if (sweep_write) begin
      address = sweep_index;
    end else if (write_enable) begin
      address = write_row;
    end
  end

  assign write_data = sweep_write ? 64'd0 : {3'd0, occupancy, head, anchor};

  sram_256x64 u_sram (
    .clk        (region_clk),
    .scan_en    (scan_en),
    .enable     (sweep_write | read_enable | row_write),
    .write      (sweep_write | row_write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Forwarding select
  assign forward_anchor = forward ? anchor : read_data[23:0];
  assign forward_head = forward ? head : read_data[28:24];
  assign forward_occupancy = (forward ? occupancy : read_data[60:29]) & LEVEL_MASK;

  // Held row
  assign place_enable = (load_enable & ~forward) | recenter_load;
  assign occupancy_enable = (load_enable & ~forward) | occupancy_update | recenter_load;

  clock_gate u_place_gate (
    .clk       (region_clk),
    .enable    (place_enable),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  clock_gate u_occupancy_gate (
    .clk       (region_clk),
    .enable    (occupancy_enable),
    .scan_en   (scan_en),
    .gated_clk (occupancy_clk)
  );

  always_ff @(posedge place_clk) begin
    if (recenter_load) begin
      anchor <= recenter_anchor;
      head <= recenter_head;
    end else begin
      anchor <= forward_anchor;
      head <= forward_head;
    end
  end

  always_ff @(posedge occupancy_clk) begin
    if (recenter_load) begin
      occupancy <= recenter_occupancy;
    end else if (occupancy_update) begin
      occupancy <= occupancy_next;
    end else begin
      occupancy <= forward_occupancy;
    end
  end

  // Write-back flag
  always_ff @(posedge region_clk) begin
    if (load_enable) begin
      dirty <= 1'b0;
    end else if (occupancy_update | recenter_load) begin
      dirty <= 1'b1;
    end
  end

endmodule
