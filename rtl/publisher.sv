// Publisher
//
// A pass ranks the first five occupied offsets of a side from its best end
// (P3), gathers their levels from the bank row registers and fills the
// positions after the last window level with pool entries in rank order (P4),
// and adds the anchor to give prices (P5). A normal pass ranks the old
// occupancy with the updated level forced in and drops that level in P4 if it
// ended empty. The same pass over the levels evicted by a re-center gives the
// four nearest of them and the old pool, which become the new pool.

module publisher
  import asana_book_pkg::*;
#(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  region_enable,
  input  logic                                  launch_normal,
  input  logic                                  launch_evict,
  input  logic                                  launch_record,
  input  logic                                  cancel,
  input  logic                                  side,
  input  logic [31:0]                           occupancy,
  input  logic [31:0]                           evict_vector,
  input  logic                                  force_target,
  input  logic [4:0]                            target_offset,
  input  logic                                  target_drop,
  input  logic [4:0]                            head,
  input  logic [23:0]                           anchor,
  input  logic [6:0]                            series,
  input  logic [15:0]                           sequence_number,
  input  logic [1:0]                            result,
  input  logic                                  drop_displaced,
  input  logic                                  drop_evicted,
  input  logic                                  lost_mask,
  output logic [CANDIDATES-1:0][2:0]            candidate_index,
  input  level_t [BANKS-1:0][CANDIDATES-1:0]    bank_candidate,
  input  entry_t [POOL_SLOTS-1:0]               pool_entry,
  input  logic [POOL_SLOTS-1:0]                 pool_used,
  input  logic [POOL_SLOTS-1:0][1:0]            pool_rank,
  output logic                                  record_push,
  output logic [255:0]                          record_data,
  output logic                                  evict_load,
  output entry_t [POOL_SLOTS-1:0]               evict_entry,
  output logic [POOL_SLOTS-1:0]                 evict_used
);

  localparam int W = WINDOW_LEVELS;
  localparam logic [31:0] LEVEL_MASK = 32'((64'd1 << W) - 64'd1);

  // Positions whose index has a given bit set, for the one-hot encoders
  function automatic logic [W-1:0] index_mask(input int index_bit);
    logic [W-1:0] mask;
    for (int i = 0; i < W; i++) begin
      mask[i] = ((i >> index_bit) & 1) == 1;
    end
    return mask;
  endfunction

  logic        region_clk;
  logic        rank_clk;
  logic        gather_clk;
  logic        launch;

  // P3
  logic [31:0]                        vector;
  logic [W-1:0]                       oriented;
  logic [4:0]                         target_position;
  logic [W-1:0]                       target_pick;
  logic [CANDIDATES-1:0][W-1:0]       pick;
  logic [CANDIDATES-1:0]              found;
  logic [CANDIDATES-1:0][4:0]         position;
  logic [CANDIDATES-1:0][4:0]         offset;
  logic [RECORD_LEVELS-1:0]           drop;

  // P3 to P4 registers
  logic                               p4_valid;
  logic                               p4_evict;
  logic [CANDIDATES-1:0][4:0]         p4_offset;
  logic [CANDIDATES-1:0]              p4_found;
  logic [RECORD_LEVELS-1:0]           p4_drop;
  logic [4:0]                         p4_head;
  logic [23:0]                        p4_anchor;
  logic [6:0]                         p4_series;
  logic                               p4_side;
  logic [15:0]                        p4_sequence;
  logic [1:0]                         p4_result;
  logic                               p4_recentered;
  logic                               p4_lost;

  // P4
  logic [CANDIDATES-1:0][1:0]         candidate_bank;
  level_t [CANDIDATES-1:0]            candidate_level;
  logic [RECORD_LEVELS-1:0]           window_valid;
  logic [RECORD_LEVELS-1:0][4:0]      window_offset;
  level_t [RECORD_LEVELS-1:0]         window_level;
  logic [2:0]                         window_count;

  // P4 to P5
  logic                               p5_valid;
  logic                               p5_evict;
  logic                               p5_lost;

  // P5
  entry_t [RECORD_LEVELS-1:0]         level_out;

  // Region gate
  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (region_enable | p4_valid),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // P3 ranking from the best end
  assign launch = launch_normal | launch_evict | launch_record;

  always_comb begin
    vector = occupancy;
    if (launch_evict) begin
      vector = evict_vector;
    end else if (launch_normal & force_target) begin
      vector = occupancy | (32'd1 << target_offset);
    end
    vector = vector & LEVEL_MASK;
  end

  // Bids count down from the top offset
  for (genvar i = 0; i < W; i++) begin : orient
    assign oriented[i] = side ? vector[i] : vector[W - 1 - i];
  end

  level_rank #(
    .WIDTH (W),
    .PICKS (CANDIDATES)
  ) u_rank (
    .vector (oriented),
    .pick   (pick),
    .found  (found)
  );

  assign target_position = side ? target_offset : 5'(W - 1) - target_offset;
  assign target_pick = W'(1) << target_position;

  for (genvar k = 0; k < CANDIDATES; k++) begin : encode
    for (genvar b = 0; b < 5; b++) begin : position_bit
      assign position[k][b] = (pick[k] & index_mask(b)) != '0;
    end

    assign offset[k] = side ? position[k] : 5'(W - 1) - position[k];
  end

  // Dropping the fifth candidate leaves the first four as they are
  for (genvar k = 0; k < RECORD_LEVELS; k++) begin : target
    assign drop[k] = launch_normal & force_target & target_drop & ((pick[k] & target_pick) != '0);
  end

  clock_gate u_rank_gate (
    .clk       (region_clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    p4_offset <= offset;
    p4_found <= found;
    p4_drop <= drop;
    p4_head <= head;
    p4_anchor <= anchor;
    p4_series <= series;
    p4_side <= side;
    p4_sequence <= sequence_number;
    p4_result <= launch_record ? RESULT_APPLIED : result;
    p4_recentered <= launch_record;
    // The evicted count is non-zero only in the cycle of launch_record.
    p4_lost <= drop_evicted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid <= 1'b0;
      p4_evict <= 1'b0;
      p5_valid <= 1'b0;
      p5_evict <= 1'b0;
    end else begin
      p4_valid <= launch & ~(launch_normal & cancel);
      p4_evict <= launch_evict;
      p5_valid <= p4_valid;
      p5_evict <= p4_evict;
    end
  end

  // P4 gather, each bank preselects and the core picks the bank
  for (genvar k = 0; k < CANDIDATES; k++) begin : gather
    logic [4:0]          slot;
    level_t [BANKS-1:0]  choice;

    assign slot = ring_slot(p4_head, p4_offset[k], W);
    assign candidate_bank[k] = slot_bank(slot, W);
    assign candidate_index[k] = slot_index(slot, W);
    for (genvar b = 0; b < BANKS; b++) begin : bank
      assign choice[b] = bank_candidate[b][k];
    end

    assign candidate_level[k] = choice[candidate_bank[k]];
  end

  // Dropped target and pool fill
  assign window_count = 3'(window_valid[0]) + 3'(window_valid[1]) + 3'(window_valid[2]) + 3'(window_valid[3]);

  clock_gate u_gather_gate (
    .clk       (region_clk),
    .enable    (p4_valid),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  // The displaced count comes out of the modify stage a cycle after P3,
  // so it joins the evicted flag here. LOST_MASK clears the flag as the
  // record is formed, so that a record already in the record FIFO keeps
  // the flag that it was formed with.
  always_ff @(posedge gather_clk) begin
    p5_lost <= (p4_lost | drop_displaced) & ~lost_mask;
  end

  for (genvar q = 0; q < RECORD_LEVELS; q++) begin : fill
    logic                    shift;
    logic [POOL_SLOTS-1:0]   pool_pick;
    entry_t [POOL_SLOTS-1:0] pool_masked;
    entry_t                  pool_level;
    logic                    held_window;
    logic                    held_pool;
    logic [23:0]             held_value;
    level_t                  held_level;
    logic [23:0]             window_price;

    assign shift = p4_drop[q:0] != '0;
    assign window_valid[q] = shift ? p4_found[q + 1] : p4_found[q];
    assign window_offset[q] = shift ? p4_offset[q + 1] : p4_offset[q];
    assign window_level[q] = shift ? candidate_level[q + 1] : candidate_level[q];

    for (genvar j = 0; j < POOL_SLOTS; j++) begin : entry
      assign pool_pick[j] = pool_used[j] & ({1'b0, pool_rank[j]} + window_count == 3'(q));
      assign pool_masked[j] = pool_pick[j] ? pool_entry[j] : '0;
    end

    assign pool_level = pool_masked[0] | pool_masked[1] | pool_masked[2] | pool_masked[3];

    always_ff @(posedge gather_clk) begin
      held_window <= window_valid[q];
      held_pool <= ~window_valid[q] & (pool_pick != '0);
      if (window_valid[q]) begin
        held_value <= {19'd0, window_offset[q]};
        held_level <= window_level[q];
      end else begin
        held_value <= pool_level.price;
        held_level <= {pool_level.count, pool_level.size};
      end
    end

    // P5: prices
    assign window_price = p4_anchor + held_value;
    assign level_out[q] = (held_window | held_pool) ? {held_level.count, held_level.size, held_window ? window_price : held_value} : '0;

    assign evict_used[q] = held_window | held_pool;
  end

  // Record
  assign record_push = p5_valid & ~p5_evict;
  assign record_data = {level_out, p4_sequence, 4'd0, p5_lost, p4_recentered, p4_result, p4_side, p4_series};

  assign evict_load = p5_valid & p5_evict;
  assign evict_entry = level_out;

endmodule
