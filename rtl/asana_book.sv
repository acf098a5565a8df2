// Asana-BOOK top, a sliding-window depth book for 128 option series
//
// The update pipeline, window store, pool, series state and publisher sit on
// the core clock, and the register port crosses in from reg_clk as held request
// data. An update taken on an even cycle reaches the record FIFO head six
// cycles later, unless a re-center holds ingress and replays the update behind
// it.

module asana_book
  import asana_book_pkg::*;
#(
  parameter int WINDOW_LEVELS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic core_port_block;
  logic core_rst;
  logic reg_port_block;
  logic reg_rst;

  // Pipeline control
  logic    accept;
  logic    access_slot;
  update_t update;
  logic    s1_valid;
  logic    s2_valid;
  logic    s3_valid;
  logic    s4_valid;
  logic    pipe_busy;
  logic    load;
  logic    forward;
  logic    write_back;
  logic [7:0] read_row;
  logic [7:0] write_row;

  // Series state
  logic        sweep_active;
  logic [7:0]  sweep_index;
  logic [23:0] forward_anchor;
  logic [4:0]  forward_head;
  logic [31:0] forward_occupancy;
  logic [23:0] anchor;
  logic [4:0]  head;
  logic [31:0] occupancy;

  // Modify stage
  update_t     s3_update;
  logic        s3_recenter;
  logic        s3_window;
  logic [4:0]  s3_offset;
  logic [4:0]  s3_headroom;
  logic [24:0] s3_difference;
  logic [2:0]  select_index;
  logic        modify_merge_valid;
  logic [1:0]  modify_merge_bank;
  logic [2:0]  modify_merge_index;
  level_t      modify_merge_level;
  logic        occupancy_update;
  logic [31:0] occupancy_next;
  logic        pool_update;
  logic [POOL_SLOTS-1:0] pool_slot;
  logic        pool_new;
  logic        pool_remove;
  logic [1:0]  result;
  logic        fall_back;
  logic        fall_back_possible;
  logic        target_drop;
  logic        count_drop_unmatched;
  logic        count_drop_far;
  logic        count_drop_malformed;
  logic        count_drop_displaced;
  logic        count_underflow;

  // Bank slices
  level_t [BANKS-1:0]                  bank_level;
  level_t [BANKS-1:0][CANDIDATES-1:0]  bank_candidate;
  logic [CANDIDATES-1:0][2:0]          candidate_index;
  logic                                merge_valid;
  logic [1:0]                          merge_bank;
  logic [2:0]                          merge_index;
  level_t                              merge_level;

  // Pool
  entry_t [POOL_SLOTS-1:0]       pool_entry;
  logic [POOL_SLOTS-1:0]         pool_used;
  logic [POOL_SLOTS-1:0][1:0]    pool_rank;
  logic [POOL_SLOTS-1:0]         pool_best;
  logic [POOL_SLOTS-1:0]         pool_farthest;
  logic [POOL_SLOTS-1:0]         pool_first_free;
  logic [POOL_SLOTS-1:0]         pool_match;
  logic [POOL_SLOTS-1:0]         pool_price_nearer;
  level_t                        pool_match_level;

  // Re-center sequencer
  logic        recenter_active;
  logic        recenter_block;
  logic        replay;
  logic        sequencer_merge_valid;
  logic [1:0]  sequencer_merge_bank;
  logic [2:0]  sequencer_merge_index;
  level_t      sequencer_merge_level;
  logic        series_load;
  logic [23:0] new_anchor;
  logic [4:0]  new_head;
  logic [31:0] new_occupancy;
  logic        launch_evict;
  logic [31:0] evict_vector;
  logic        launch_record;
  logic        recall_clear;
  logic [POOL_SLOTS-1:0] recall;
  logic        sequencer_write_back;
  logic        count_recenter;
  logic [5:0]  count_evictions;
  logic [2:0]  count_recalls;
  logic [5:0]  count_drop_evicted;

  // Publisher and record FIFO
  logic                    record_push;
  logic [255:0]            record_data;
  logic                    evict_load;
  entry_t [POOL_SLOTS-1:0] evict_entry;
  logic [POOL_SLOTS-1:0]   evict_used;
  logic                    fifo_out_valid;
  logic [2:0]              fifo_occupancy;
  logic                    record_pop;
  logic                    record_taken;
  logic                    update_taken;

  // Register port
  logic        request;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [63:0] config_data;
  logic        hold;
  logic        lost_mask;

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .port_block (core_port_block),
    .rst        (core_rst)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n_in   (reg_rst_n),
    .port_block (reg_port_block),
    .rst        (reg_rst)
  );

  // Ingress and slot control
  ingress_control u_ingress (
    .clk            (clk),
    .rst            (core_rst),
    .port_block     (core_port_block),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .hold           (hold),
    .sweep_active   (sweep_active),
    .fifo_occupancy (fifo_occupancy),
    .record_push    (record_push),
    .recenter_block (recenter_block),
    .replay         (replay),
    .kill           (recenter_active),
    .accept         (accept),
    .access_slot    (access_slot),
    .update         (update),
    .s1_valid       (s1_valid),
    .s2_valid       (s2_valid),
    .s3_valid       (s3_valid),
    .s4_valid       (s4_valid)
  );

  assign pipe_busy = s1_valid | s2_valid | s3_valid | s4_valid | recenter_active;
  assign load = s2_valid & ~recenter_active;
  assign write_back = s4_valid | sequencer_write_back;
  assign read_row = {update.series, update.side};
  assign write_row = {s3_update.series, s3_update.side};

  // Series state
  series_state #(
    .WINDOW_LEVELS (WINDOW_LEVELS)
  ) u_series_state (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .region_enable      (pipe_busy),
    .sweep_active       (sweep_active),
    .sweep_index        (sweep_index),
    .read_enable        (s1_valid),
    .read_row           (read_row),
    .load_enable        (load),
    .forward            (forward),
    .forward_anchor     (forward_anchor),
    .forward_head       (forward_head),
    .forward_occupancy  (forward_occupancy),
    .anchor             (anchor),
    .head               (head),
    .occupancy          (occupancy),
    .occupancy_update   (occupancy_update),
    .occupancy_next     (occupancy_next),
    .recenter_load      (series_load),
    .recenter_anchor    (new_anchor),
    .recenter_head      (new_head),
    .recenter_occupancy (new_occupancy),
    .write_enable       (write_back),
    .write_row          (write_row)
  );

  // Classification and modify
  modify_stage #(
    .WINDOW_LEVELS (WINDOW_LEVELS)
  ) u_modify (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .s1_valid             (s1_valid),
    .s2_valid             (s2_valid),
    .s3_valid             (s3_valid),
    .kill                 (recenter_active),
    .update               (update),
    .forward              (forward),
    .forward_anchor       (forward_anchor),
    .forward_head         (forward_head),
    .forward_occupancy    (forward_occupancy),
    .config_headroom      (config_data[4:0]),
    .s3_update            (s3_update),
    .s3_recenter          (s3_recenter),
    .s3_window            (s3_window),
    .s3_offset            (s3_offset),
    .s3_headroom          (s3_headroom),
    .s3_difference        (s3_difference),
    .select_index         (select_index),
    .bank_level           (bank_level),
    .occupancy            (occupancy),
    .pool_match           (pool_match),
    .pool_price_nearer    (pool_price_nearer),
    .pool_used            (pool_used),
    .pool_first_free      (pool_first_free),
    .pool_farthest        (pool_farthest),
    .pool_match_level     (pool_match_level),
    .merge_valid          (modify_merge_valid),
    .merge_bank           (modify_merge_bank),
    .merge_index          (modify_merge_index),
    .merge_level          (modify_merge_level),
    .occupancy_update     (occupancy_update),
    .occupancy_next       (occupancy_next),
    .pool_update          (pool_update),
    .pool_slot            (pool_slot),
    .pool_new             (pool_new),
    .pool_remove          (pool_remove),
    .result               (result),
    .fall_back            (fall_back),
    .fall_back_possible   (fall_back_possible),
    .target_drop          (target_drop),
    .count_drop_unmatched (count_drop_unmatched),
    .count_drop_far       (count_drop_far),
    .count_drop_malformed (count_drop_malformed),
    .count_drop_displaced (count_drop_displaced),
    .count_underflow      (count_underflow)
  );

  // Merge bus: the modify stage in S3, the sequencer during a re-center
  assign merge_valid = modify_merge_valid | sequencer_merge_valid;
  assign merge_bank = sequencer_merge_valid ? sequencer_merge_bank : modify_merge_bank;
  assign merge_index = sequencer_merge_valid ? sequencer_merge_index : modify_merge_index;
  assign merge_level = sequencer_merge_valid ? sequencer_merge_level : modify_merge_level;

  // Window store
  for (genvar k = 0; k < BANKS; k++) begin : bank
    bank_slice #(
      .WINDOW_LEVELS (WINDOW_LEVELS)
    ) u_slice (
      .clk             (clk),
      .scan_en         (scan_en),
      .region_enable   (pipe_busy),
      .read_enable     (s1_valid),
      .read_row        (read_row),
      .load_enable     (load),
      .forward         (forward),
      .merge_enable    (merge_valid & (merge_bank == 2'(k))),
      .merge_index     (merge_index),
      .merge_level     (merge_level),
      .write_enable    (write_back),
      .write_row       (write_row),
      .select_index    (select_index),
      .select_level    (bank_level[k]),
      .candidate_index (candidate_index),
      .candidate_level (bank_candidate[k])
    );
  end

  // Overflow pool
  pool u_pool (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .region_enable (pipe_busy),
    .read_enable   (s1_valid),
    .read_row      (read_row),
    .load_enable   (load),
    .forward       (forward),
    .side          (update.side),
    .price         (update.price),
    .entry         (pool_entry),
    .used          (pool_used),
    .rank          (pool_rank),
    .best          (pool_best),
    .farthest      (pool_farthest),
    .first_free    (pool_first_free),
    .match         (pool_match),
    .price_nearer  (pool_price_nearer),
    .match_level   (pool_match_level),
    .update_enable (pool_update),
    .update_slot   (pool_slot),
    .update_new    (pool_new),
    .update_remove (pool_remove),
    .update_level  (modify_merge_level),
    .update_price  (s3_update.price),
    .evict_load    (evict_load),
    .evict_entry   (evict_entry),
    .evict_used    (evict_used),
    .recall_clear  (recall_clear),
    .recall        (recall),
    .write_enable  (write_back),
    .write_row     (write_row)
  );

  // Re-center sequencer
  recenter_sequencer #(
    .WINDOW_LEVELS (WINDOW_LEVELS)
  ) u_sequencer (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .s2_valid           (s2_valid),
    .s3_valid           (s3_valid),
    .s3_side            (s3_update.side),
    .s3_price           (s3_update.price),
    .s3_size_delta      (s3_update.size_delta),
    .s3_count_delta     (s3_update.count_delta),
    .s3_recenter        (s3_recenter),
    .s3_headroom        (s3_headroom),
    .s3_difference      (s3_difference),
    .fall_back          (fall_back),
    .fall_back_possible (fall_back_possible),
    .anchor             (anchor),
    .head               (head),
    .occupancy          (occupancy),
    .pool_entry         (pool_entry),
    .pool_used          (pool_used),
    .pool_best          (pool_best),
    .kept_used          (evict_used),
    .active             (recenter_active),
    .recenter_block     (recenter_block),
    .replay             (replay),
    .merge_valid        (sequencer_merge_valid),
    .merge_bank         (sequencer_merge_bank),
    .merge_index        (sequencer_merge_index),
    .merge_level        (sequencer_merge_level),
    .series_load        (series_load),
    .new_anchor         (new_anchor),
    .new_head           (new_head),
    .new_occupancy      (new_occupancy),
    .launch_evict       (launch_evict),
    .evict_vector       (evict_vector),
    .launch_record      (launch_record),
    .recall_clear       (recall_clear),
    .recall             (recall),
    .write_back         (sequencer_write_back),
    .count_recenter     (count_recenter),
    .count_evictions    (count_evictions),
    .count_recalls      (count_recalls),
    .count_drop_evicted (count_drop_evicted)
  );

  // Publisher
  publisher #(
    .WINDOW_LEVELS (WINDOW_LEVELS)
  ) u_publisher (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .region_enable   (s3_valid | recenter_active),
    .launch_normal   (s3_valid & ~s3_recenter),
    .launch_evict    (launch_evict),
    .launch_record   (launch_record),
    .cancel          (fall_back),
    .side            (s3_update.side),
    .occupancy       (occupancy),
    .evict_vector    (evict_vector),
    .force_target    (s3_window),
    .target_offset   (s3_offset),
    .target_drop     (target_drop),
    .head            (head),
    .anchor          (anchor),
    .series          (s3_update.series),
    .sequence_number (s3_update.sequence_number),
    .result          (result),
    .drop_displaced  (count_drop_displaced),
    .drop_evicted    (count_drop_evicted != '0),
    .lost_mask       (lost_mask),
    .candidate_index (candidate_index),
    .bank_candidate  (bank_candidate),
    .pool_entry      (pool_entry),
    .pool_used       (pool_used),
    .pool_rank       (pool_rank),
    .record_push     (record_push),
    .record_data     (record_data),
    .evict_load      (evict_load),
    .evict_entry     (evict_entry),
    .evict_used      (evict_used)
  );

  // Record FIFO
  assign rec_valid = fifo_out_valid & ~core_port_block;
  assign record_pop = rec_valid & rec_ready;

  record_fifo u_record_fifo (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (record_data),
    .pop       (record_pop),
    .out_valid (fifo_out_valid),
    .out_data  (rec_data),
    .occupancy (fifo_occupancy)
  );

  // Port counters count one cycle late to keep the late port inputs off their carry chains.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      update_taken <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      update_taken <= accept;
      record_taken <= record_pop;
    end
  end

  // Register port
  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst        (reg_rst),
    .port_block (reg_port_block),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  reg_core #(
    .WINDOW_LEVELS (WINDOW_LEVELS)
  ) u_reg_core (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .request              (request),
    .held_we              (held_we),
    .held_addr            (held_addr),
    .held_wdata           (held_wdata),
    .core_ack             (core_ack),
    .core_rdata           (core_rdata),
    .access_slot          (access_slot),
    .sweep_active         (sweep_active),
    .sweep_index          (sweep_index),
    .config_read          (s1_valid),
    .config_row           (update.series),
    .config_data          (config_data),
    .hold                 (hold),
    .lost_mask            (lost_mask),
    .count_accepted       (update_taken),
    .count_record         (record_taken),
    .count_recenter       (count_recenter),
    .count_evictions      (count_evictions),
    .count_recalls        (count_recalls),
    .count_drop_unmatched (count_drop_unmatched),
    .count_drop_far       (count_drop_far),
    .count_drop_malformed (count_drop_malformed),
    .count_drop_displaced (count_drop_displaced),
    .count_drop_evicted   (count_drop_evicted),
    .count_underflow      (count_underflow)
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Pipeline rules
  always @(posedge clk) begin
    if (!core_rst) begin
      assert (~(s1_valid & write_back));
      assert (~(modify_merge_valid & sequencer_merge_valid));
    end
  end

endmodule
