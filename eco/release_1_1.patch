Release 1.1: record bit 11 lost and INFO REVISION 0x11 (product requirement for release 1.1).
Applied by make to a copy of rtl/ and tb/ in build/eco/source; release 1.0's sources stay as released.

diff -ruN a/rtl/asana_book.sv b/rtl/asana_book.sv
--- a/rtl/asana_book.sv
+++ b/rtl/asana_book.sv
@@ -421,6 +421,8 @@
     .series          (s3_update.series),
     .sequence_number (s3_update.sequence_number),
     .result          (result),
+    .drop_displaced  (count_drop_displaced),
+    .drop_evicted    (count_drop_evicted != '0),
     .candidate_index (candidate_index),
     .bank_candidate  (bank_candidate),
     .pool_entry      (pool_entry),
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,5 +1,6 @@
 rtl/asana_book_pkg.sv
 rtl/clock_gate.sv
+rtl/tie_cell.sv
 rtl/bit_sync.sv
 rtl/reset_sync.sv
 rtl/sram_64x256.sv
diff -ruN a/rtl/publisher.sv b/rtl/publisher.sv
--- a/rtl/publisher.sv
+++ b/rtl/publisher.sv
@@ -32,6 +32,8 @@
   input  logic [6:0]                            series,
   input  logic [15:0]                           sequence_number,
   input  logic [1:0]                            result,
+  input  logic                                  drop_displaced,
+  input  logic                                  drop_evicted,
   output logic [CANDIDATES-1:0][2:0]            candidate_index,
   input  level_t [BANKS-1:0][CANDIDATES-1:0]    bank_candidate,
   input  entry_t [POOL_SLOTS-1:0]               pool_entry,
@@ -85,6 +87,7 @@
   logic [15:0]                        p4_sequence;
   logic [1:0]                         p4_result;
   logic                               p4_recentered;
+  logic                               p4_lost;
 
   // P4
   logic [CANDIDATES-1:0][1:0]         candidate_bank;
@@ -97,6 +100,7 @@
   // P4 to P5
   logic                               p5_valid;
   logic                               p5_evict;
+  logic                               p5_lost;
 
   // P5
   entry_t [RECORD_LEVELS-1:0]         level_out;
@@ -170,6 +174,8 @@
     p4_sequence <= sequence_number;
     p4_result <= launch_record ? RESULT_APPLIED : result;
     p4_recentered <= launch_record;
+    // The evicted count is non-zero only in the cycle of launch_record.
+    p4_lost <= drop_evicted;
   end
 
   always_ff @(posedge clk) begin
@@ -211,6 +217,12 @@
     .gated_clk (gather_clk)
   );
 
+  // The displaced count comes out of the modify stage a cycle after P3,
+  // so it joins the evicted flag here.
+  always_ff @(posedge gather_clk) begin
+    p5_lost <= p4_lost | drop_displaced;
+  end
+
   for (genvar q = 0; q < RECORD_LEVELS; q++) begin : fill
     logic                    shift;
     logic [POOL_SLOTS-1:0]   pool_pick;
@@ -255,7 +267,7 @@
 
   // Record
   assign record_push = p5_valid & ~p5_evict;
-  assign record_data = {level_out, p4_sequence, 5'd0, p4_recentered, p4_result, p4_side, p4_series};
+  assign record_data = {level_out, p4_sequence, 4'd0, p5_lost, p4_recentered, p4_result, p4_side, p4_series};
 
   assign evict_load = p5_valid & p5_evict;
   assign evict_entry = level_out;
diff -ruN a/rtl/reg_core.sv b/rtl/reg_core.sv
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -44,7 +44,7 @@
 );
 
   localparam int COUNTERS = 11;
-  localparam logic [31:0] INFO_VALUE = {16'd0, 8'd127, 8'(WINDOW_LEVELS)};
+  localparam logic [7:0] REVISION = 8'h11;
   localparam logic [63:0] CONFIG_RESET_ROW = 64'd8;
 
   typedef enum logic [1:0] {
@@ -77,6 +77,7 @@
   logic read_done;
   logic keep_load;
 
+  logic [7:0]  revision;
   logic [3:0]  counter_index;
   logic [6:0]  access_row;
   logic [6:0]  sweep_row;
@@ -168,13 +169,23 @@
     end
   end
 
+  // Each revision bit has its own tie cell, so that a metal-only change can
+  // set any bit. A constant here would be folded into the read-data logic.
+  for (genvar b = 0; b < 8; b++) begin : revision_bit
+    tie_cell #(
+      .VALUE (REVISION[b])
+    ) u_tie (
+      .out (revision[b])
+    );
+  end
+
   // Register read data
   assign counter_index = held_addr[3:0];
 
   always_comb begin
     register_value = 32'd0;
     if (is_info) begin
-      register_value = INFO_VALUE;
+      register_value = {8'd0, revision, 8'd127, 8'(WINDOW_LEVELS)};
     end
     if (is_control) begin
       register_value = {31'd0, hold};
diff -ruN a/rtl/tie_cell.sv b/rtl/tie_cell.sv
--- a/rtl/tie_cell.sv
+++ b/rtl/tie_cell.sv
@@ -0,0 +1,19 @@
+// Kit tie cell of either value
+
+module tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic out
+);
+
+  if (VALUE) begin : high
+    TIEHIx1_ASAP7_75t_L u_cell (
+      .H (out)
+    );
+  end else begin : low
+    TIELOx1_ASAP7_75t_L u_cell (
+      .L (out)
+    );
+  end
+
+endmodule
diff -ruN a/tb/asana_book_tb.sv b/tb/asana_book_tb.sv
--- a/tb/asana_book_tb.sv
+++ b/tb/asana_book_tb.sv
@@ -24,7 +24,7 @@
   localparam real RESET_NS = 80.0;
   localparam real REG_PERIOD_NS = 10.0;
   localparam real REG_DRIVE_NS = 2.0;
-  localparam logic [31:0] INFO_VALUE = 32'h0000_7F20;
+  localparam int FIFO_WAIT = 32;
   localparam logic [31:0] CONFIG0_RESET = 32'd8;
 
   // Ports
@@ -204,6 +204,7 @@
     int kind;
     bit seen;
     bit recentered;
+    bit lost;
   } accepted_t;
 
   accepted_t accepted[$];
@@ -214,6 +215,7 @@
     logic [255:0] data;
     longint accept_edge;
     longint show_edge;
+    longint take_edge;
   } outcome_t;
 
   bit collecting = 1'b0;
@@ -222,6 +224,15 @@
   // Back-to-back pairs on one row
   int pair_seen[3][3];
   int accepts_after_recenter = 0;
+  int displaced_pairs = 0;
+
+  // Records with lost set
+  int lost_records = 0;
+  int lost_displaced = 0;
+  int lost_recentered = 0;
+  int lost_waited = 0;
+  int recentered_whole = 0;
+  int info_reads = 0;
 
   // Steady phase of the workload
   bit steady = 1'b0;
@@ -427,6 +438,7 @@
     entry.row = row;
     entry.seen = 1'b0;
     entry.recentered = 1'b0;
+    entry.lost = 1'b0;
     accepted.push_back(entry);
 
     if (steady) begin
@@ -444,20 +456,35 @@
   function automatic void on_record(logic [255:0] data);
     book_model kept[$];
     logic [255:0] want;
+    longint waited;
     want = hypothesis[0].expected[0];
     foreach (hypothesis[i]) begin
       if (hypothesis[i].expected[0] == data) kept.push_back(hypothesis[i]);
       void'(hypothesis[i].expected.pop_front());
     end
+    if (data[15:12] != 4'd0) fail($sformatf("reserved record bits 15:12 are %h", data[15:12]));
     if (kept.size() == 0) begin
-      fail($sformatf("record mismatch\n  got  %s\n  want %s", record_text(data), record_text(want)));
+      fail($sformatf("record mismatch%s\n  got  %s\n  want %s", data[11] != want[11] ? " in lost" : "",
+                     record_text(data), record_text(want)));
       while (hypothesis.size() > 1) void'(hypothesis.pop_back());
     end else hypothesis = kept;
     showing = 1'b0;
     records_total++;
-    if (collecting) outcomes.push_back('{data, accepted[record_head].accept_edge, accepted[record_head].show_edge});
+    waited = edge_count - accepted[record_head].accept_edge;
+
+    // Lost tally
+    if (data[11]) begin
+      lost_records++;
+      if (data[10]) lost_recentered++;
+      else lost_displaced++;
+      if (waited >= FIFO_WAIT) lost_waited++;
+    end else if (data[10]) recentered_whole++;
+
+    if (collecting)
+      outcomes.push_back('{data, accepted[record_head].accept_edge, accepted[record_head].show_edge, edge_count});
     accepted[record_head].seen = 1'b1;
     accepted[record_head].recentered = data[10];
+    accepted[record_head].lost = data[11];
     record_head++;
   endfunction
 
@@ -574,6 +601,7 @@
       if (accepted[k].accept_edge - accepted[k - 1].accept_edge != 2) continue;
       if (accepted[k - 1].recentered) accepts_after_recenter++;
       if (accepted[k].row != accepted[k - 1].row) continue;
+      if (accepted[k - 1].lost && !accepted[k - 1].recentered) displaced_pairs++;
       first = pair_class(accepted[k - 1].kind, accepted[k - 1].recentered);
       second = pair_class(accepted[k].kind, accepted[k].recentered);
       if (first >= 0 && second >= 0) pair_seen[first][second]++;
@@ -965,7 +993,9 @@
     now = $realtime;
     reads_checked++;
     if (addr == 16'h0000) begin
-      if (value != INFO_VALUE) fail($sformatf("INFO read %08h, expected %08h", value, INFO_VALUE));
+      info_reads++;
+      if (value != info_word())
+        fail($sformatf("INFO read %08h (REVISION %02h), expected %08h", value, value[23:16], info_word()));
     end else if (addr == 16'h0001) begin
       ok = value == {31'd0, hold_value};
       if (txn_core_reset && value == txn_pre_value) ok = 1'b1;
@@ -1264,12 +1294,14 @@
   endtask
 
   // Record as the interface gives it, levels listed as price, size, count
-  function automatic logic [255:0] spec_record(logic [127:0] word, int result, bit recentered, int levels[$]);
+  function automatic logic [255:0] spec_record(logic [127:0] word, int result, bit recentered, bit lost,
+                                               int levels[$]);
     logic [255:0] out;
     out = '0;
     out[7:0] = word[7:0];
     out[9:8] = result[1:0];
     out[10] = recentered;
+    out[11] = lost;
     out[31:16] = word[87:72];
     for (int i = 0; i < levels.size() / 3; i++) begin
       out[32 + 56 * i +: 24] = levels[3 * i][23:0];
@@ -1279,15 +1311,31 @@
     return out;
   endfunction
 
-  function automatic void expect_record(string name, int index, logic [127:0] word, bit recentered, int levels[$]);
+  function automatic void expect_record(string name, int index, logic [127:0] word, bit recentered, int levels[$],
+                                        bit lost = 1'b0);
     logic [255:0] want;
-    want = spec_record(word, RESULT_APPLIED, recentered, levels);
+    want = spec_record(word, RESULT_APPLIED, recentered, lost, levels);
     if (index >= outcomes.size()) fail($sformatf("%s: no record %0d", name, index));
     else if (outcomes[index].data != want)
       fail($sformatf("%s: record %0d\n  got  %s\n  want %s", name, index, record_text(outcomes[index].data),
                      record_text(want)));
   endfunction
 
+  // Result, recentered, lost and the reserved bits of one record
+  function automatic void expect_flags(string name, int index, int result, bit recentered, bit lost);
+    logic [7:0] want;
+    logic [7:0] got;
+    want = {4'd0, lost, recentered, result[1:0]};
+    if (index >= outcomes.size()) begin
+      fail($sformatf("%s: no record %0d", name, index));
+      return;
+    end
+    got = outcomes[index].data[15:8];
+    if (got != want)
+      fail($sformatf("%s: record %0d has result %0d recentered %0d lost %0d rsv %h, expected %0d %0d %0d 0", name,
+                     index, got[1:0], got[2], got[3], got[7:4], result, recentered, lost));
+  endfunction
+
   // Tests
 
   function automatic realtime test_budget(string name);
@@ -1442,6 +1490,7 @@
     int top;
     ready_mode = 0;
     replay_cases();
+    recenter_loss_cases();
 
     // Headroom through the register port
     for (int s = 0; s < 16; s++) reg_write(config_address(s, 0), {random32()} & 32'hFFFF_FFE0 | headroom_list[s]);
@@ -1578,6 +1627,267 @@
     end
   endtask
 
+  // Lost levels
+  // Cases run on series 5 (bid) and 6 (ask) with headroom 8 around a base
+  // price. The window after the first add holds the base and 23 ticks beyond it
+  // on the far side, so offsets of 24 and more from the base go to the pool, and
+  // 40 ticks on the best side make an add re-center.
+
+  function automatic int away(int side, int base, int ticks);
+    return side == 0 ? base - ticks : base + ticks;
+  endfunction
+
+  function automatic int base_price(int side);
+    return side == 0 ? 1000 : 2000;
+  endfunction
+
+  // One window level at the base and pool levels at the given offsets
+  task automatic build_side(int series, int side, int window[$], int pool[$]);
+    int base;
+    base = base_price(side);
+    clear_row(2 * series + side);
+    send(series, side, OP_ADD, base, 10, 1);
+    foreach (window[i]) send(series, side, OP_ADD, away(side, base, window[i]), 9 - i, 1);
+    foreach (pool[i]) send(series, side, OP_ADD, away(side, base, pool[i]), 6 - i, 1);
+    wait_sent();
+  endtask
+
+  // Pool full at 30, 40, 50 and 60 ticks, then adds, drops and removals in
+  // the pool, back to back
+  task automatic displacement_case(int series, int side);
+    logic [127:0] words[$];
+    int base;
+    string name;
+    name = $sformatf("displacement on side %0d", side);
+    base = base_price(side);
+    build_side(series, side, '{}, '{30, 40, 50, 60});
+    words.push_back(update(series, side, OP_ADD, away(side, base, 35), 2, 1));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 70), 2, 1));
+    words.push_back(update(series, side, OP_MODIFY, away(side, base, 60), 1, 0));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 25), 7, 1));
+    words.push_back(update(series, side, OP_DELETE, away(side, base, 40), 0, 0));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 60), 3, 1));
+    words.push_back(update(series, side, OP_MODIFY, away(side, base, 35), -2, 0));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 61), 1, 1));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 59), 1, 1));
+    words.push_back(update(series, side, OP_MODIFY, away(side, base, 59), -5, 0));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 24), 1, 1));
+    words.push_back(update(series, side, OP_ADD, away(side, base, 3), 1, 1));
+    play(name, words, '{0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1});
+    expect_record(name, 0, words[0], 1'b0, '{base, 10, 1, away(side, base, 30), 6, 1, away(side, base, 35), 2, 1,
+                                             away(side, base, 40), 5, 1}, 1'b1);
+    expect_flags(name, 1, RESULT_FAR, 1'b0, 1'b0);
+    expect_flags(name, 2, RESULT_UNMATCHED, 1'b0, 1'b0);
+    expect_record(name, 3, words[3], 1'b0, '{base, 10, 1, away(side, base, 25), 7, 1, away(side, base, 30), 6, 1,
+                                             away(side, base, 35), 2, 1}, 1'b1);
+    for (int i = 4; i < 8; i++) expect_flags(name, i, RESULT_APPLIED, 1'b0, 1'b0);
+    expect_flags(name, 8, RESULT_APPLIED, 1'b0, 1'b1);
+    for (int i = 9; i < 12; i++) expect_flags(name, i, RESULT_APPLIED, 1'b0, 1'b0);
+    expect_record(name, 11, words[11], 1'b0, '{base, 10, 1, away(side, base, 3), 1, 1, away(side, base, 24), 1, 1,
+                                               away(side, base, 25), 7, 1});
+    clear_row(2 * series + side);
+  endtask
+
+  // The first update of a pair, two cycles before the second, replaces the
+  // farthest pool level. Each second update gives a different record if it
+  // sees the pool from before the first.
+  task automatic displaced_pair(int series, int side, int kind);
+    logic [127:0] words[$];
+    int base;
+    int first;
+    string name;
+    name = $sformatf("displacing pair %0d on side %0d", kind, side);
+    base = base_price(side);
+    first = kind == 3 ? 45 : 35;
+    build_side(series, side, '{}, '{30, 40, 50, 60});
+    words.push_back(update(series, side, OP_ADD, away(side, base, first), 2, 1));
+    case (kind)
+      0: words.push_back(update(series, side, OP_ADD, away(side, base, 36), 3, 1));
+      1: words.push_back(update(series, side, OP_MODIFY, away(side, base, 35), 3, 1));
+      2: words.push_back(update(series, side, OP_MODIFY, away(side, base, 60), 1, 0));
+      3: words.push_back(update(series, side, OP_ADD, away(side, base, 55), 3, 1));
+      4: words.push_back(update(series, side, OP_DELETE, away(side, base, 30), 0, 0));
+      5: words.push_back(update(series, side, OP_ADD, away(side, base, 3), 3, 1));
+      default: words.push_back(update(series, side, OP_ADD, away(side, base, -40), 3, 1));
+    endcase
+    play(name, words, '{0, 2});
+    expect_flags(name, 0, RESULT_APPLIED, 1'b0, 1'b1);
+    case (kind)
+      0: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 30), 6, 1, away(side, base, 35), 2, 1,
+                                                   away(side, base, 36), 3, 1}, 1'b1);
+      1: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 30), 6, 1, away(side, base, 35), 5, 2,
+                                                   away(side, base, 40), 5, 1});
+      2: expect_flags(name, 1, RESULT_UNMATCHED, 1'b0, 1'b0);
+      3: expect_flags(name, 1, RESULT_FAR, 1'b0, 1'b0);
+      4: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 35), 2, 1, away(side, base, 40), 5, 1,
+                                                   away(side, base, 50), 4, 1});
+      5: expect_record(name, 1, words[1], 1'b0, '{base, 10, 1, away(side, base, 3), 3, 1, away(side, base, 30), 6, 1,
+                                                   away(side, base, 35), 2, 1});
+      default: expect_record(name, 1, words[1], 1'b1, '{away(side, base, -40), 3, 1, base, 10, 1, away(side, base, 30),
+                                                          6, 1, away(side, base, 35), 2, 1}, 1'b1);
+    endcase
+    clear_row(2 * series + side);
+  endtask
+
+  task automatic displacement_cases();
+    for (int side = 0; side < 2; side++) displacement_case(5 + side, side);
+    for (int kind = 0; kind < 7; kind++) displaced_pair(5, 0, kind);
+    for (int kind = 0; kind < 7; kind += 3) displaced_pair(6, 1, kind);
+  endtask
+
+  // Re-centers that lose levels, lose none, and fall back onto the pool
+  task automatic recenter_loss_case(int series, int side, int kind);
+    logic [127:0] words[$];
+    int base;
+    int best;
+    string name;
+    name = $sformatf("re-center %0d on side %0d", kind, side);
+    base = base_price(side);
+    best = away(side, base, -40);
+    case (kind)
+      // Seven levels spill and three are lost, then the replayed update and a
+      // displacement into the pool left by the re-center
+      0: begin
+        build_side(series, side, '{5, 10, 15, 20}, '{30, 40});
+        words.push_back(update(series, side, OP_ADD, best, 20, 2));
+        words.push_back(update(series, side, OP_MODIFY, best, 1, 0));
+        words.push_back(update(series, side, OP_ADD, away(side, base, -10), 3, 1));
+        play(name, words, '{0, 2, -1});
+        expect_record(name, 0, words[0], 1'b1, '{best, 20, 2, base, 10, 1, away(side, base, 5), 9, 1,
+                                                 away(side, base, 10), 8, 1}, 1'b1);
+        expect_record(name, 1, words[1], 1'b0, '{best, 21, 2, base, 10, 1, away(side, base, 5), 9, 1,
+                                                 away(side, base, 10), 8, 1});
+        expect_record(name, 2, words[2], 1'b0, '{best, 21, 2, away(side, base, -10), 3, 1, base, 10, 1,
+                                                 away(side, base, 5), 9, 1}, 1'b1);
+      end
+
+      // Exactly four spill and all stay
+      1: begin
+        build_side(series, side, '{5, 10}, '{30});
+        words.push_back(update(series, side, OP_ADD, best, 20, 2));
+        play(name, words, '{0});
+        expect_record(name, 0, words[0], 1'b1, '{best, 20, 2, base, 10, 1, away(side, base, 5), 9, 1,
+                                                 away(side, base, 10), 8, 1});
+      end
+
+      // Five spill and the farthest is lost
+      2: begin
+        build_side(series, side, '{5, 10}, '{30, 40});
+        words.push_back(update(series, side, OP_ADD, best, 20, 2));
+        play(name, words, '{0});
+        expect_record(name, 0, words[0], 1'b1, '{best, 20, 2, base, 10, 1, away(side, base, 5), 9, 1,
+                                                 away(side, base, 10), 8, 1}, 1'b1);
+      end
+
+      // The replayed update re-centers again and loses the farthest of the pool
+      3: begin
+        build_side(series, side, '{5, 10, 15, 20}, '{30, 40});
+        words.push_back(update(series, side, OP_ADD, best, 20, 2));
+        words.push_back(update(series, side, OP_ADD, away(side, base, -80), 5, 1));
+        play(name, words, '{0, 2});
+        expect_flags(name, 0, RESULT_APPLIED, 1'b1, 1'b1);
+        expect_record(name, 1, words[1], 1'b1, '{away(side, base, -80), 5, 1, best, 20, 2, base, 10, 1,
+                                                 away(side, base, 5), 9, 1}, 1'b1);
+      end
+
+      // A delete empties the window and the side falls back onto a full pool,
+      // then an add two cycles later takes the free slot
+      4: begin
+        build_side(series, side, '{}, '{30, 40, 50, 60});
+        words.push_back(update(series, side, OP_DELETE, base, 0, 0));
+        words.push_back(update(series, side, OP_ADD, away(side, base, 65), 2, 1));
+        play(name, words, '{0, 2});
+        expect_record(name, 0, words[0], 1'b1, '{away(side, base, 30), 6, 1, away(side, base, 40), 5, 1,
+                                                 away(side, base, 50), 4, 1, away(side, base, 60), 3, 1});
+        expect_flags(name, 1, RESULT_APPLIED, 1'b0, 1'b0);
+      end
+
+      // A modify below zero empties the window and the side falls back
+      default: begin
+        build_side(series, side, '{}, '{30, 40});
+        words.push_back(update(series, side, OP_MODIFY, base, -11, 0));
+        play(name, words, '{0});
+        expect_record(name, 0, words[0], 1'b1, '{away(side, base, 30), 6, 1, away(side, base, 40), 5, 1});
+      end
+    endcase
+    clear_row(2 * series + side);
+  endtask
+
+  task automatic recenter_loss_cases();
+    for (int side = 0; side < 2; side++)
+      for (int kind = 0; kind < 6; kind++) recenter_loss_case(5 + side, side, kind);
+  endtask
+
+  // Re-centers that lose levels with rec_ready low. Four updates fill the
+  // record FIFO and wait there well past the latency bound.
+  task automatic held_loss_case(int series, int side);
+    logic [127:0] words[$];
+    int base;
+    int best;
+    int taken;
+    int first;
+    bit flags[4][2];
+    string name;
+    name = $sformatf("losses behind rec_ready low on side %0d", side);
+    base = base_price(side);
+    best = away(side, base, -40);
+    build_side(series, side, '{5, 10, 15, 20}, '{30, 40});
+    if (side == 0) begin
+      words.push_back(update(series, side, OP_MODIFY, away(side, base, 5), 1, 0));
+      words.push_back(update(series, side, OP_ADD, best, 20, 2));
+      words.push_back(update(series, side, OP_ADD, away(side, base, -80), 5, 1));
+      words.push_back(update(series, side, OP_MODIFY, away(side, base, -80), 1, 0));
+      flags = '{'{0, 0}, '{1, 1}, '{1, 1}, '{0, 0}};
+    end else begin
+      words.push_back(update(series, side, OP_ADD, best, 20, 2));
+      words.push_back(update(series, side, OP_MODIFY, away(side, base, 5), 1, 0));
+      words.push_back(update(series, side, OP_ADD, away(side, base, -10), 3, 1));
+      words.push_back(update(series, side, OP_DELETE, best, 0, 0));
+      flags = '{'{1, 1}, '{0, 0}, '{0, 1}, '{1, 0}};
+    end
+    case_begin();
+    ready_mode = 2;
+    cycles(2);
+    foreach (words[i]) update_queue.push_back(words[i]);
+    taken = 0;
+    repeat (150) begin
+      @(core_sampled);
+      if (accept_fired) taken++;
+    end
+    if (taken != 4) fail($sformatf("%s: %0d updates taken with rec_ready low, expected 4", name, taken));
+    ready_mode = 0;
+    case_end();
+    if (outcomes.size() != 4) fail($sformatf("%s: %0d records for 4 updates", name, outcomes.size()));
+    first = side == 0 ? 1 : 0;
+    if (outcomes.size() == 4 && outcomes[first + 1].accept_edge - outcomes[first].accept_edge != 2)
+      fail($sformatf("%s: update %0d taken %0d cycles after the re-center, so it was not replayed", name, first + 1,
+                     outcomes[first + 1].accept_edge - outcomes[first].accept_edge));
+    foreach (flags[i]) begin
+      expect_flags(name, i, RESULT_APPLIED, flags[i][0], flags[i][1]);
+      if (i < outcomes.size() && outcomes[i].take_edge - outcomes[i].accept_edge < 100)
+        fail($sformatf("%s: record %0d taken %0d cycles after its accept, before rec_ready rose", name, i,
+                       outcomes[i].take_edge - outcomes[i].accept_edge));
+    end
+    if (side == 0)
+      expect_record(name, 2, words[2], 1'b1, '{away(side, base, -80), 5, 1, best, 20, 2, base, 10, 1,
+                                               away(side, base, 5), 10, 1}, 1'b1);
+    else
+      expect_record(name, 3, words[3], 1'b1, '{away(side, base, -10), 3, 1, base, 10, 1, away(side, base, 5), 10, 1,
+                                               away(side, base, 10), 8, 1});
+    clear_row(2 * series + side);
+  endtask
+
+  // INFO with every bit, before and after a write to it
+  task automatic info_case();
+    logic [31:0] seen;
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_access(1'b0, 16'h0000, '0, seen);
+      if (seen[23:16] != REVISION) fail($sformatf("INFO REVISION %02h, expected %02h", seen[23:16], REVISION));
+      if (seen != info_word()) fail($sformatf("INFO %08h, expected %08h", seen, info_word()));
+      reg_write(16'h0000, ~info_word());
+    end
+  endtask
+
   // Pool on every row. Row r holds one window level and r mod 5 pool levels, so
   // neighbouring rows of a used-map group always differ, and prices, sizes and
   // counts cover their full range. Each later pass visits the rows in another
@@ -1630,6 +1940,7 @@
   // Pool full, displacement, drops, recall, pool modify and delete
   task automatic test_pool();
     ready_mode = 0;
+    displacement_cases();
     reg_write(config_address(11, 0), 32'd31);
 
     // Bid side
@@ -1873,6 +2184,7 @@
     int waited;
     int earlier;
     fifo_case();
+    for (int side = 0; side < 2; side++) held_loss_case(5 + side, side);
     use_series(30, 37);
     set_weights(25, 20, 10, 10, 5, 5, 10, 5, 3);
     ready_mode = 0;
@@ -1936,7 +2248,7 @@
     ready_mode = 0;
 
     // Identity and reset values
-    reg_peek(16'h0000);
+    info_case();
     reg_peek(16'h0001);
     read_counters();
     reg_peek(config_address(0, 0));
@@ -2540,10 +2852,25 @@
     wait_sent();
     quiesce();
     read_counters();
+    reg_peek(16'h0000);
     reg_peek(16'h0001);
     evaluate_timing();
     $display("FIGURE latency_cycles %0d", worst_latency);
     $display("FIGURE recenter_stall_cycles %0d", worst_stall);
+    $display("NOTE %0d records with lost set: %0d at a displacement, %0d at a re-center, %0d taken %0d cycles or more after the accept",
+             lost_records, lost_displaced, lost_recentered, lost_waited, FIFO_WAIT);
+    $display("NOTE %0d re-centers lost nothing, %0d back-to-back pairs led by a displacement", recentered_whole,
+             displaced_pairs);
+
+    // Each directed run must have made its own case
+    case (test_name)
+      "pool": if (lost_displaced == 0 || displaced_pairs == 0) fail("no displacement, or no pair led by one");
+      "recenter": if (lost_recentered == 0 || recentered_whole == 0) fail("no re-center with and without a loss");
+      "backpressure": if (lost_waited == 0) fail("no record with lost set waited in the FIFO");
+      "registers": if (info_reads == 0) fail("INFO was never read");
+      "random": if (lost_displaced == 0 || lost_recentered == 0) fail("lost was never set by both causes");
+      default: ;
+    endcase
     $display("NOTE %0d updates, %0d records, %0d core resets, %0d headroom branches, %0d register reads",
              accepted_total, records_total, core_resets - 1, branches, reads_checked);
     $display("NOTE %0d updates judged for latency, %0d re-center stalls, %0d intervals, end at %0.0f ns",
diff -ruN a/tb/book_model.sv b/tb/book_model.sv
--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -11,6 +11,8 @@
   localparam int SIZE_MAX = (1 << 24) - 1;
   localparam int COUNT_MAX = 255;
   localparam int ANCHOR_MAX = (1 << 24) - WINDOW;
+  localparam int SERIES = 128;
+  localparam logic [7:0] REVISION = 8'h11;
 
   // Counter numbers follow the register map from 0x0010
   localparam int CNT_ACCEPTED = 0;
@@ -66,10 +68,15 @@
     return word;
   endfunction
 
+  // INFO register
+  function automatic logic [31:0] info_word();
+    return {8'd0, REVISION, 8'(SERIES - 1), 8'(WINDOW)};
+  endfunction
+
   function automatic string record_text(logic [255:0] word);
     string text;
-    text = $sformatf("series %0d side %0d result %0d recentered %0d rsv %0h seq %0d |", word[6:0], word[7],
-                     word[9:8], word[10], word[15:11], word[31:16]);
+    text = $sformatf("series %0d side %0d result %0d recentered %0d lost %0d rsv %0h seq %0d |", word[6:0], word[7],
+                     word[9:8], word[10], word[11], word[15:12], word[31:16]);
     for (int i = 0; i < 4; i++) begin
       text = {text, $sformatf(" %0d:%0d:%0d", word[32 + 56 * i +: 24], word[56 + 56 * i +: 24],
                               word[80 + 56 * i +: 8])};
@@ -173,6 +180,7 @@
 
     // Outcome of the last update
     bit last_recentered;
+    bit last_lost;
     int delta[COUNTERS];
 
     function new(realtime at = 0.0);
@@ -340,7 +348,7 @@
       return level;
     endfunction
 
-    function logic [255:0] record(logic [127:0] word, int result, bit recentered);
+    function logic [255:0] record(logic [127:0] word, int result, bit recentered, bit lost);
       logic [255:0] out;
       level_queue_t levels;
       level_queue_t spare;
@@ -351,6 +359,7 @@
       out[7] = word[7];
       out[9:8] = result[1:0];
       out[10] = recentered;
+      out[11] = lost;
       out[31:16] = word[87:72];
       levels = best_first(row[0], window_of(row));
       spare = best_first(row[0], pool_of(row));
@@ -415,6 +424,7 @@
       int count_delta;
       int result;
       bit recentered;
+      bit lost;
       int index;
       level_t changed;
       level_queue_t window;
@@ -496,9 +506,13 @@
       endcase
 
       check_row(row);
+
+      // A displaced pool level or a level dropped at the re-center is lost
+      lost = delta[CNT_DISPLACED] != 0 || delta[CNT_EVICTED] != 0;
       last_recentered = recentered;
+      last_lost = lost;
       for (int c = CNT_RECENTERS; c < COUNTERS; c++) counts.add(c, at, delta[c]);
-      out = record(word, result, recentered);
+      out = record(word, result, recentered, lost);
       expected.push_back(out);
       return out;
     endfunction
