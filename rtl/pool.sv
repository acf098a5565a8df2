// Overflow pool
//
// Each series and side has four pool slots, one per 256x64 macro, and the map
// of used slots is kept in flops, so a macro is read only for a used slot. The
// row of the update in S2 is taken from the macros or kept from the held
// entries like the series state, and its price is compared with every entry.
// The held entries carry a pairwise nearness matrix, from which the rank of
// each used entry counted from the window follows without a sort.

module pool
  import asana_book_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        region_enable,
  input  logic                        read_enable,
  input  logic [7:0]                  read_row,
  input  logic                        load_enable,
  input  logic                        forward,
  input  logic                        side,
  input  logic [23:0]                 price,
  output entry_t [POOL_SLOTS-1:0]     entry,
  output logic [POOL_SLOTS-1:0]       used,
  output logic [POOL_SLOTS-1:0][1:0]  rank,
  output logic [POOL_SLOTS-1:0]       best,
  output logic [POOL_SLOTS-1:0]       farthest,
  output logic [POOL_SLOTS-1:0]       first_free,
  output logic [POOL_SLOTS-1:0]       match,
  output logic [POOL_SLOTS-1:0]       price_nearer,
  output level_t                      match_level,
  input  logic                        update_enable,
  input  logic [POOL_SLOTS-1:0]       update_slot,
  input  logic                        update_new,
  input  logic                        update_remove,
  input  level_t                      update_level,
  input  logic [23:0]                 update_price,
  input  logic                        evict_load,
  input  entry_t [POOL_SLOTS-1:0]     evict_entry,
  input  logic [POOL_SLOTS-1:0]       evict_used,
  input  logic                        recall_clear,
  input  logic [POOL_SLOTS-1:0]       recall,
  input  logic                        write_enable,
  input  logic [7:0]                  write_row
);

  localparam int MAP_GROUPS = 32;
  localparam int GROUP_ROWS = 256 / MAP_GROUPS;

  logic                              region_clk;
  logic                              used_clk;
  logic                              compare_clk;
  logic                              row_load;
  logic                              map_write;
  logic                              used_dirty;
  logic [7:0]                        address;
  logic [POOL_SLOTS-1:0]             dirty;
  logic [POOL_SLOTS-1:0]             used_view;
  logic [POOL_SLOTS-1:0]             forward_used;
  logic [POOL_SLOTS-1:0]             next_match;
  logic [POOL_SLOTS-1:0]             next_nearer;
  logic [POOL_SLOTS-1:0]             update_used;
  logic [POOL_SLOTS-1:0][63:0]       read_data;
  entry_t [POOL_SLOTS-1:0]           forward_entry;
  logic [GROUP_ROWS-1:0][POOL_SLOTS-1:0] used_map [MAP_GROUPS];

  // closer[j][k] is set when used entry k lies nearer to the window than entry j
  logic [POOL_SLOTS-1:0][POOL_SLOTS-1:0] closer;

  // Region gate
  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // Used-slot map
  assign used_view = used_map[read_row[7:3]][read_row[2:0]];
  assign map_write = write_enable & used_dirty;

  for (genvar g = 0; g < MAP_GROUPS; g++) begin : map
    logic                                   group_clk;
    logic                                   group_write;
    logic [GROUP_ROWS-1:0][POOL_SLOTS-1:0]  rows;

    assign group_write = map_write & (write_row[7:3] == 5'(g));

    clock_gate u_gate (
      .clk       (region_clk),
      .enable    (group_write | rst),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int r = 0; r < GROUP_ROWS; r++) begin
        if (rst) begin
          rows[r] <= '0;
        end else if (write_row[2:0] == 3'(r)) begin
          rows[r] <= used;
        end
      end
    end

    assign used_map[g] = rows;
  end

  // Macros, one slot each
  assign address = write_enable ? write_row : read_row;
  assign row_load = load_enable & ~forward;

  for (genvar j = 0; j < POOL_SLOTS; j++) begin : slot
    logic entry_clk;
    logic entry_write;
    logic entry_update;
    logic changed;
    entry_t held;

    assign entry_write = write_enable & dirty[j];
    assign entry_update = update_enable & update_slot[j];

    sram_256x64 u_sram (
      .clk        (region_clk),
      .scan_en    (scan_en),
      .enable     ((read_enable & used_view[j]) | entry_write),
      .write      (entry_write),
      .address    (address),
      .write_data ({8'd0, entry[j]}),
      .read_data  (read_data[j])
    );

    assign forward_entry[j] = forward ? entry[j] : read_data[j][55:0];

    // Held entry
    clock_gate u_gate (
      .clk       (region_clk),
      .enable    (row_load | entry_update | evict_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (evict_load) begin
        held <= evict_entry[j];
      end else if (entry_update) begin
        held.count <= update_level.count;
        held.size <= update_level.size;
        if (update_new) begin
          held.price <= update_price;
        end
      end else begin
        held <= read_data[j][55:0];
      end
    end

    assign entry[j] = held;

    always_ff @(posedge region_clk) begin
      if (load_enable) begin
        changed <= 1'b0;
      end else if (entry_update | evict_load) begin
        changed <= 1'b1;
      end
    end

    assign dirty[j] = changed;

    // Update price against the entry
    assign next_match[j] = forward_used[j] & (forward_entry[j].price == price);
    assign next_nearer[j] = side ? (price < forward_entry[j].price) : (price > forward_entry[j].price);
  end

  assign forward_used = forward ? used : used_view;

  // Used mask and nearness matrix
  always_comb begin
    update_used = used;
    for (int j = 0; j < POOL_SLOTS; j++) begin
      if (update_slot[j]) begin
        update_used[j] = ~update_remove;
      end
    end
  end

  clock_gate u_used_gate (
    .clk       (region_clk),
    .enable    (row_load | update_enable | evict_load | recall_clear),
    .scan_en   (scan_en),
    .gated_clk (used_clk)
  );

  always_ff @(posedge used_clk) begin
    if (evict_load) begin
      used <= evict_used;
    end else if (recall_clear) begin
      used <= used & ~recall;
    end else if (update_enable) begin
      used <= update_used;
    end else begin
      used <= used_view;
    end
  end

  // Nearness matrix, one flop per pair
  for (genvar a = 0; a < POOL_SLOTS; a++) begin : pair_row
    for (genvar b = 0; b < POOL_SLOTS; b++) begin : pair
      if (a < b) begin : ordered
        logic held;
        logic read_order;

        assign read_order = side ? (read_data[a][23:0] < read_data[b][23:0]) : (read_data[a][23:0] > read_data[b][23:0]);

        always_ff @(posedge used_clk) begin
          if (evict_load) begin
            held <= 1'b1;
          end else if (recall_clear) begin
            held <= held;
          end else if (update_enable) begin
            // A new entry is ordered by the update price
            if (update_new & update_slot[a]) begin
              held <= price_nearer[b];
            end else if (update_new & update_slot[b]) begin
              held <= ~price_nearer[a];
            end
          end else begin
            held <= read_order;
          end
        end

        assign closer[b][a] = used[a] & held;
        assign closer[a][b] = used[b] & ~held;
      end else if (a == b) begin : self
        assign closer[a][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge region_clk) begin
    if (load_enable) begin
      used_dirty <= 1'b0;
    end else if (update_enable | evict_load | recall_clear) begin
      used_dirty <= 1'b1;
    end
  end

  // Compare results for S3
  clock_gate u_compare_gate (
    .clk       (region_clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    match <= next_match;
    price_nearer <= next_nearer;
  end

  // Rank of each entry, counted from the window
  for (genvar j = 0; j < POOL_SLOTS; j++) begin : order
    assign rank[j] = 2'(closer[j][0]) + 2'(closer[j][1]) + 2'(closer[j][2]) + 2'(closer[j][3]);
    assign best[j] = used[j] & (closer[j] == '0);
    assign farthest[j] = used[j] & (rank[j] == 2'd3);
  end

  // Lowest free slot
  always_comb begin
    first_free = '0;
    for (int j = POOL_SLOTS - 1; j >= 0; j--) begin
      if (~used[j]) begin
        first_free = '0;
        first_free[j] = 1'b1;
      end
    end
  end

  // Level of the matching entry
  always_comb begin
    match_level = '0;
    for (int j = 0; j < POOL_SLOTS; j++) begin
      if (match[j]) begin
        match_level = match_level | {entry[j].count, entry[j].size};
      end
    end
  end

endmodule
