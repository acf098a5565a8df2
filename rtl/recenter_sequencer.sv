// Re-center sequencer
//
// We take over at S3 of an update that adds beyond the best end or to an empty
// window (advance), or that leaves the window empty while the pool holds a
// level (fall back), and run a fixed five-cycle program on the held row. Only
// the ring head moves, so an advance sends the evicted levels through the
// publisher to rebuild the pool and merges the new level, while a fall back
// merges the recalled pool levels one a cycle. The held row is then written
// back and published, and the update discarded behind the trigger is replayed
// from the ingress register on the same even slot.

module recenter_sequencer
  import asana_book_pkg::*;
#(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          s2_valid,
  input  logic                          s3_valid,
  input  logic                          s3_side,
  input  logic [23:0]                   s3_price,
  input  logic [23:0]                   s3_size_delta,
  input  logic [7:0]                    s3_count_delta,
  input  logic                          s3_recenter,
  input  logic [4:0]                    s3_headroom,
  input  logic [24:0]                   s3_difference,
  input  logic                          fall_back,
  input  logic                          fall_back_possible,
  input  logic [23:0]                   anchor,
  input  logic [4:0]                    head,
  input  logic [31:0]                   occupancy,
  input  entry_t [POOL_SLOTS-1:0]       pool_entry,
  input  logic [POOL_SLOTS-1:0]         pool_used,
  input  logic [POOL_SLOTS-1:0]         pool_best,
  input  logic [POOL_SLOTS-1:0]         kept_used,
  output logic                          active,
  output logic                          recenter_block,
  output logic                          replay,
  output logic                          merge_valid,
  output logic [1:0]                    merge_bank,
  output logic [2:0]                    merge_index,
  output level_t                        merge_level,
  output logic                          series_load,
  output logic [23:0]                   new_anchor,
  output logic [4:0]                    new_head,
  output logic [31:0]                   new_occupancy,
  output logic                          launch_evict,
  output logic [31:0]                   evict_vector,
  output logic                          launch_record,
  output logic                          recall_clear,
  output logic [POOL_SLOTS-1:0]         recall,
  output logic                          write_back,
  output logic                          count_recenter,
  output logic [5:0]                    count_evictions,
  output logic [2:0]                    count_recalls,
  output logic [5:0]                    count_drop_evicted
);

  localparam int W = WINDOW_LEVELS;
  localparam logic [31:0] LEVEL_MASK = 32'((64'd1 << W) - 64'd1);
  localparam logic [25:0] ANCHOR_TOP = 26'(PRICE_TOP - W);

  logic        region_clk;
  logic        start_clk;
  logic        plan_clk;
  logic        pending_clk;
  logic        start;
  logic        fall;
  logic [2:0]  step;
  logic        replay_pending;
  logic        step_plan;
  logic        step_merge;

  // Start: new anchor and shift
  logic [23:0]           best_price;
  logic [23:0]           target;
  logic                  bid;
  logic [25:0]           adjust;
  logic [25:0]           raw;
  logic                  clamp_low;
  logic                  clamp_high;
  logic [23:0]           anchor_next;
  logic [4:0]            target_next;
  logic [25:0]           delta_raw;
  logic [25:0]           delta_low;
  logic [25:0]           delta_high;
  logic [25:0]           delta;
  logic [25:0]           delta_span;
  logic                  in_range_next;

  logic [23:0]           plan_anchor;
  logic [4:0]            plan_target;
  logic [5:0]            plan_delta;
  logic                  plan_in_range;
  logic [POOL_SLOTS-1:0] plan_best;

  // Step 1: masks, head and recalls
  logic [31:0]                 keep;
  logic [31:0]                 kept;
  logic [31:0]                 shifted;
  logic [5:0]                  shift_down;
  logic [5:0]                  shift_up;
  logic [6:0]                  head_sum;
  logic [4:0]                  head_next;
  logic [4:0]                  add_slot;
  logic [POOL_SLOTS-1:0]       recall_next;
  logic [POOL_SLOTS-1:0][4:0]  recall_offset_next;
  logic [31:0]                 recall_occupancy;
  logic [POOL_SLOTS-1:0][31:0] recall_bit;

  logic [31:0]                 held_evict;
  logic [31:0]                 held_occupancy;
  logic [4:0]                  held_head;
  logic [4:0]                  add_slot_held;
  logic [POOL_SLOTS-1:0]       held_recall;
  logic [POOL_SLOTS-1:0][4:0]  recall_offset;
  logic [POOL_SLOTS-1:0]       pending;
  logic [POOL_SLOTS-1:0]       pending_pick;

  // Merge
  logic [4:0]  merge_slot;
  entry_t      merge_entry;

  // Counts
  logic [5:0]  evicted;
  logic [2:0]  pool_before;
  logic [2:0]  pool_after;

  // Program state
  assign start = s3_valid & (s3_recenter | fall_back);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fall <= 1'b0;
      step <= 3'd0;
      replay_pending <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        fall <= ~s3_recenter;
        step <= 3'd1;
      end else if (active) begin
        step <= step + 3'd1;
        if (step == 3'd5) begin
          active <= 1'b0;
        end
      end
      if (active & (step == 3'd1)) begin
        replay_pending <= s2_valid;
      end else if (active & (step == 3'd5)) begin
        replay_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (~(start & active));
    end
  end

  // The next even slot belongs to the re-center, or to the replay
  assign recenter_block = start | (active & ((step < 3'd4) | ((step == 3'd4) & replay_pending)));
  assign replay = active & (step == 3'd5) & replay_pending;

  // Region gate
  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (s3_valid | active),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // New anchor, clamped to 0 .. 2**24 - W
  always_comb begin
    best_price = '0;
    for (int j = 0; j < POOL_SLOTS; j++) begin
      if (pool_best[j]) begin
        best_price = best_price | pool_entry[j].price;
      end
    end
  end

  assign target = s3_recenter ? s3_price : best_price;
  assign bid = ~s3_side;
  assign adjust = bid ? (26'(s3_headroom) - 26'(W - 1)) : -26'(s3_headroom);
  assign raw = {2'b00, target} + adjust;
  assign clamp_low = raw[25];
  assign clamp_high = ~raw[25] & (raw > ANCHOR_TOP);

  always_comb begin
    anchor_next = raw[23:0];
    target_next = bid ? 5'(W - 1) - s3_headroom : s3_headroom;
    if (clamp_low) begin
      anchor_next = '0;
      target_next = target[4:0];
    end else if (clamp_high) begin
      anchor_next = ANCHOR_TOP[23:0];
      target_next = target[4:0] + 5'(W);
    end
  end

  // Anchor move of an advance
  assign delta_raw = {s3_difference[24], s3_difference} + adjust;
  assign delta_low = -{2'b00, anchor};
  assign delta_high = ANCHOR_TOP - {2'b00, anchor};

  always_comb begin
    delta = delta_raw;
    if (clamp_low) begin
      delta = delta_low;
    end else if (clamp_high) begin
      delta = delta_high;
    end
  end

  // Only a move of less than W keeps any level.
  assign delta_span = delta + 26'(W);
  assign in_range_next = (delta_span != '0) & (delta_span < 26'(2 * W));

  clock_gate u_start_gate (
    .clk       (region_clk),
    .enable    (s3_valid & (s3_recenter | fall_back_possible)),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    plan_anchor <= anchor_next;
    plan_target <= target_next;
    plan_delta <= delta[5:0];
    plan_in_range <= in_range_next;
    plan_best <= pool_best;
  end

  // Step 1 of an advance, kept levels shifted by the anchor move
  assign shift_down = plan_delta;
  assign shift_up = -plan_delta;

  always_comb begin
    keep = '0;
    shifted = '0;
    if (plan_in_range) begin
      if (plan_delta[5]) begin
        keep = LEVEL_MASK >> shift_up;
      end else begin
        keep = (LEVEL_MASK << shift_down) & LEVEL_MASK;
      end
    end
    kept = occupancy & keep;
    if (plan_delta[5]) begin
      shifted = (kept << shift_up) & LEVEL_MASK;
    end else begin
      shifted = kept >> shift_down;
    end
  end

  assign head_sum = {2'b00, head} + {plan_delta[5], plan_delta};

  always_comb begin
    head_next = head_sum[4:0];
    if (head_sum[6]) begin
      head_next = 5'(head_sum + 7'(W));
    end else if (head_sum >= 7'(W)) begin
      head_next = 5'(head_sum - 7'(W));
    end
    if (~plan_in_range) begin
      head_next = '0;
    end
  end

  assign add_slot = ring_slot(head_next, plan_target, W);

  // Step 1 of a fall back, pool levels inside the new window
  for (genvar j = 0; j < POOL_SLOTS; j++) begin : distance_check
    logic [24:0] distance;

    assign distance = {1'b0, pool_entry[j].price} - {1'b0, plan_anchor};
    assign recall_next[j] = pool_used[j] & ~distance[24] & (distance[23:0] < 24'(W));
    assign recall_offset_next[j] = distance[4:0];
    assign recall_bit[j] = recall_next[j] ? (32'd1 << distance[4:0]) : 32'd0;
  end

  assign recall_occupancy = recall_bit[0] | recall_bit[1] | recall_bit[2] | recall_bit[3];

  assign step_plan = active & (step == 3'd1);

  clock_gate u_plan_gate (
    .clk       (region_clk),
    .enable    (step_plan),
    .scan_en   (scan_en),
    .gated_clk (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    held_evict <= occupancy & ~keep;
    held_recall <= recall_next;
    recall_offset <= recall_offset_next;
    if (fall) begin
      held_occupancy <= recall_occupancy & LEVEL_MASK;
      held_head <= '0;
    end else begin
      held_occupancy <= shifted | ((32'd1 << plan_target) & LEVEL_MASK);
      held_head <= head_next;
    end
    add_slot_held <= add_slot;
  end

  // Recalls still to merge after the best one
  assign step_merge = active & fall & (step >= 3'd2) & (step <= 3'd4);

  always_comb begin
    pending_pick = '0;
    for (int j = POOL_SLOTS - 1; j >= 0; j--) begin
      if (pending[j]) begin
        pending_pick = '0;
        pending_pick[j] = 1'b1;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk       (region_clk),
    .enable    (step_plan | step_merge),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (step_plan) begin
      pending <= recall_next & ~plan_best;
    end else begin
      pending <= pending & ~pending_pick;
    end
  end

  // Merge bus, one level a cycle
  always_comb begin
    merge_valid = 1'b0;
    merge_slot = add_slot_held;
    merge_entry = '0;
    if (active & fall & (step == 3'd1)) begin
      merge_valid = 1'b1;
      merge_slot = plan_target;
      for (int j = 0; j < POOL_SLOTS; j++) begin
        if (plan_best[j]) begin
          merge_entry = merge_entry | pool_entry[j];
        end
      end
    end else if (step_merge) begin
      merge_valid = pending != '0;
      merge_slot = '0;
      for (int j = 0; j < POOL_SLOTS; j++) begin
        if (pending_pick[j]) begin
          merge_slot = merge_slot | recall_offset[j];
          merge_entry = merge_entry | pool_entry[j];
        end
      end
    end else if (active & ~fall & (step == 3'd3)) begin
      merge_valid = 1'b1;
      merge_entry.size = s3_size_delta;
      merge_entry.count = s3_count_delta[7] ? 8'd0 : s3_count_delta;
    end
  end

  assign merge_bank = slot_bank(merge_slot, W);
  assign merge_index = slot_index(merge_slot, W);
  assign merge_level = {merge_entry.count, merge_entry.size};

  // Held row updates
  assign series_load = active & (step == 3'd2);
  assign new_anchor = plan_anchor;
  assign new_head = held_head;
  assign new_occupancy = held_occupancy;

  assign launch_evict = active & ~fall & (step == 3'd2);
  assign evict_vector = held_evict;

  assign recall_clear = active & fall & (step == 3'd4);
  assign recall = held_recall;

  assign write_back = active & (step == 3'd5);
  assign launch_record = active & (step == 3'd5);

  // Counters
  always_comb begin
    evicted = '0;
    for (int o = 0; o < 32; o++) begin
      evicted = evicted + 6'(held_evict[o]);
    end
  end

  assign pool_before = 3'(pool_used[0]) + 3'(pool_used[1]) + 3'(pool_used[2]) + 3'(pool_used[3]);
  assign pool_after = 3'(kept_used[0]) + 3'(kept_used[1]) + 3'(kept_used[2]) + 3'(kept_used[3]);

  // Counter events are registered to keep the sums off the counter carry chains.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_recenter <= 1'b0;
      count_evictions <= '0;
      count_drop_evicted <= '0;
      count_recalls <= '0;
    end else begin
      count_recenter <= active & (step == 3'd4);
      count_evictions <= (active & ~fall & (step == 3'd4)) ? evicted : 6'd0;
      count_drop_evicted <= (active & ~fall & (step == 3'd4)) ? (evicted + 6'(pool_before) - 6'(pool_after)) : 6'd0;
      count_recalls <= recall_clear ? (3'(held_recall[0]) + 3'(held_recall[1]) + 3'(held_recall[2]) + 3'(held_recall[3])) : 3'd0;
    end
  end

endmodule
