// Classification (S2) and modify (S3)
//
// In S2 the update is classified against the series state and pool as
// forwarded from the update two cycles ahead, and the addressed window level is
// taken from the row being loaded. In S3 that level or the matched pool entry
// gets its size and count updated with saturation, and the new level is merged
// back in place. An update that empties the window while the pool holds a
// level is flagged here for the re-center sequencer.

module modify_stage
  import asana_book_pkg::*;
#(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   s1_valid,
  input  logic                   s2_valid,
  input  logic                   s3_valid,
  input  logic                   kill,
  input  update_t                update,
  output logic                   forward,
  input  logic [23:0]            forward_anchor,
  input  logic [4:0]             forward_head,
  input  logic [31:0]            forward_occupancy,
  input  logic [4:0]             config_headroom,
  output update_t                s3_update,
  output logic                   s3_recenter,
  output logic                   s3_window,
  output logic [4:0]             s3_offset,
  output logic [4:0]             s3_headroom,
  output logic [24:0]            s3_difference,
  output logic [2:0]             select_index,
  input  level_t [BANKS-1:0]     bank_level,
  input  logic [31:0]            occupancy,
  input  logic [POOL_SLOTS-1:0]  pool_match,
  input  logic [POOL_SLOTS-1:0]  pool_price_nearer,
  input  logic [POOL_SLOTS-1:0]  pool_used,
  input  logic [POOL_SLOTS-1:0]  pool_first_free,
  input  logic [POOL_SLOTS-1:0]  pool_farthest,
  input  level_t                 pool_match_level,
  output logic                   merge_valid,
  output logic [1:0]             merge_bank,
  output logic [2:0]             merge_index,
  output level_t                 merge_level,
  output logic                   occupancy_update,
  output logic [31:0]            occupancy_next,
  output logic                   pool_update,
  output logic [POOL_SLOTS-1:0]  pool_slot,
  output logic                   pool_new,
  output logic                   pool_remove,
  output logic [1:0]             result,
  output logic                   fall_back,
  output logic                   fall_back_possible,
  output logic                   target_drop,
  output logic                   count_drop_unmatched,
  output logic                   count_drop_far,
  output logic                   count_drop_malformed,
  output logic                   count_drop_displaced,
  output logic                   count_underflow
);

  localparam int W = WINDOW_LEVELS;
  localparam logic [31:0] LEVEL_MASK = 32'((64'd1 << W) - 64'd1);

  logic        stage_clk;
  logic        load;

  // S2 classification
  logic [24:0] difference;
  logic        below;
  logic        above;
  logic        in_window;
  logic        empty;
  logic        beyond_best;
  logic        is_add;
  logic        malformed;
  logic [4:0]  offset;
  logic [4:0]  slot;
  logic [1:0]  bank;
  logic [2:0]  index;
  logic [4:0]  headroom;
  logic        merged_here;
  level_t      window_level;

  // S3 registers
  logic        s3_malformed;
  logic        s3_unmatched;
  logic        s3_pool;
  logic        s3_occupied;
  logic        s3_only;
  logic [1:0]  s3_bank;
  logic [2:0]  s3_index;
  level_t      s3_level;
  logic        merged;
  level_t      merged_level;
  logic        merge_clk;

  // S3 modify
  level_t      old_level;
  logic        hit;
  logic [23:0] base_size;
  logic [7:0]  base_count;
  logic [25:0] size_sum;
  logic [9:0]  count_sum;
  logic [23:0] size_next;
  logic [7:0]  count_next;
  logic        s3_add;
  logic        s3_modify;
  logic        s3_delete;
  logic        removed;
  logic        window_applied;
  logic        pool_full;
  logic        pool_nearer_far;
  logic        pool_take;
  logic        pool_applied;
  logic        unmatched;
  logic        far;
  logic [31:0] target_bit;

  // Forward when the updates in S1 and S3 share a row
  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= 1'b0;
    end else begin
      forward <= s1_valid & s3_valid & ({update.series, update.side} == {s3_update.series, s3_update.side});
    end
  end

  // Classify
  assign difference = {1'b0, update.price} - {1'b0, forward_anchor};
  assign below = difference[24];
  assign above = ~below & (difference[23:0] >= 24'(W));
  assign in_window = ~below & ~above;
  assign offset = difference[4:0];
  assign empty = forward_occupancy == '0;
  assign beyond_best = update.side ? below : above;
  assign is_add = update.op == OP_ADD;
  assign malformed = (update.op == 2'd3) | (is_add & (update.size_delta[23] | (update.size_delta == '0)));
  assign slot = ring_slot(forward_head, offset, W);
  assign bank = slot_bank(slot, W);
  assign index = slot_index(slot, W);
  assign select_index = index;

  // The macro row lacks only the level merged by the update ahead, when that one shares the row.
  assign merged_here = forward & merged & (bank == s3_bank) & (index == s3_index);
  assign window_level = merged_here ? merged_level : bank_level[bank];
  assign headroom = ({1'b0, config_headroom} > 6'(W - 1)) ? 5'(W - 1) : config_headroom;

  // S3 registers
  assign load = s2_valid & ~kill;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s3_update <= update;
    s3_malformed <= malformed;
    s3_recenter <= ~malformed & is_add & (empty | beyond_best);
    s3_unmatched <= ~malformed & ~is_add & (empty | beyond_best);
    s3_window <= ~malformed & ~empty & in_window;
    s3_pool <= ~malformed & ~empty & ~in_window & ~beyond_best;
    s3_offset <= offset;
    s3_occupied <= forward_occupancy[offset];
    s3_only <= (forward_occupancy & ~(32'd1 << offset)) == '0;
    s3_bank <= bank;
    s3_index <= index;
    s3_level <= window_level;
    s3_headroom <= headroom;
    s3_difference <= difference;
  end


  // Level merged by this update, for the one behind it
  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged <= merge_valid;
    merged_level <= merge_level;
  end

  // Old level
  assign old_level = s3_window ? s3_level : pool_match_level;
  assign hit = s3_window ? s3_occupied : (pool_match != '0);
  assign base_size = hit ? old_level.size : 24'd0;
  assign base_count = hit ? old_level.count : 8'd0;

  // Size and count with saturation
  assign size_sum = {2'b00, base_size} + {{2{s3_update.size_delta[23]}}, s3_update.size_delta};
  assign count_sum = {2'b00, base_count} + {{2{s3_update.count_delta[7]}}, s3_update.count_delta};

  assign size_next = size_sum[25] ? 24'd0 : (size_sum[24] ? 24'hffffff : size_sum[23:0]);
  assign count_next = count_sum[9] ? 8'd0 : (count_sum[8] ? 8'hff : count_sum[7:0]);

  assign s3_add = s3_update.op == OP_ADD;
  assign s3_modify = s3_update.op == OP_MODIFY;
  assign s3_delete = s3_update.op == OP_DELETE;
  assign removed = s3_delete | (s3_modify & (size_sum[25] | (size_sum == '0)));

  // Window level
  assign window_applied = s3_window & (hit | s3_add);
  assign target_bit = 32'd1 << s3_offset;

  assign merge_valid = s3_valid & window_applied;
  assign merge_bank = s3_bank;
  assign merge_index = s3_index;
  assign merge_level = {count_next, size_next};
  assign occupancy_update = merge_valid;
  assign occupancy_next = removed ? (occupancy & ~target_bit) : ((occupancy | target_bit) & LEVEL_MASK);

  // Pool entry
  assign pool_full = pool_used == '1;
  assign pool_nearer_far = (pool_price_nearer & pool_farthest) != '0;
  assign pool_take = s3_pool & ~hit & s3_add & (~pool_full | pool_nearer_far);
  assign pool_applied = s3_pool & (hit | pool_take);

  assign pool_update = s3_valid & pool_applied;
  assign pool_new = ~hit;
  assign pool_remove = removed;

  always_comb begin
    if (hit) begin
      pool_slot = pool_match;
    end else if (pool_full) begin
      pool_slot = pool_farthest;
    end else begin
      pool_slot = pool_first_free;
    end
  end

  // Result and events
  assign unmatched = s3_unmatched | ((s3_window | s3_pool) & ~hit & ~s3_add);
  assign far = s3_pool & ~hit & s3_add & ~pool_take;

  always_comb begin
    result = RESULT_APPLIED;
    if (s3_malformed) begin
      result = RESULT_MALFORMED;
    end else if (unmatched) begin
      result = RESULT_UNMATCHED;
    end else if (far) begin
      result = RESULT_FAR;
    end
  end

  // Counter events, registered after S3
  always_ff @(posedge clk) begin
    if (rst) begin
      count_drop_malformed <= 1'b0;
      count_drop_unmatched <= 1'b0;
      count_drop_far <= 1'b0;
      count_drop_displaced <= 1'b0;
      count_underflow <= 1'b0;
    end else begin
      count_drop_malformed <= s3_valid & s3_malformed;
      count_drop_unmatched <= s3_valid & unmatched;
      count_drop_far <= s3_valid & far;
      count_drop_displaced <= s3_valid & pool_take & pool_full;
      count_underflow <= s3_valid & (window_applied | pool_applied) & s3_modify & size_sum[25];
    end
  end

  // Window left empty while the pool holds levels
  // The early form opens the sequencer registers before the sum is known.
  assign fall_back_possible = s3_window & s3_only & (pool_used != '0);
  assign fall_back = s3_valid & window_applied & removed & fall_back_possible;

  // Forced target drops out unless it keeps a level
  assign target_drop = ~window_applied | removed;

endmodule
