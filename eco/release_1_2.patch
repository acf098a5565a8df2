Release 1.2: CONTROL bit 2 LOST_MASK and INFO REVISION 0x12 (product requirement for release 1.2:
a trigger block that predates release 1.1 reads record bits 15:11 as reserved).
Applied by make on top of release 1.1 to a copy in build/eco12/source.

diff -ruN a/rtl/asana_book.sv b/rtl/asana_book.sv
--- a/rtl/asana_book.sv
+++ b/rtl/asana_book.sv
@@ -155,6 +155,7 @@
   logic [31:0] core_rdata;
   logic [63:0] config_data;
   logic        hold;
+  logic        lost_mask;
 
   // Reset synchronizers
   reset_sync u_core_reset (
@@ -423,6 +424,7 @@
     .result          (result),
     .drop_displaced  (count_drop_displaced),
     .drop_evicted    (count_drop_evicted != '0),
+    .lost_mask       (lost_mask),
     .candidate_index (candidate_index),
     .bank_candidate  (bank_candidate),
     .pool_entry      (pool_entry),
@@ -501,6 +503,7 @@
     .config_row           (update.series),
     .config_data          (config_data),
     .hold                 (hold),
+    .lost_mask            (lost_mask),
     .count_accepted       (update_taken),
     .count_record         (record_taken),
     .count_recenter       (count_recenter),
diff -ruN a/rtl/publisher.sv b/rtl/publisher.sv
--- a/rtl/publisher.sv
+++ b/rtl/publisher.sv
@@ -34,6 +34,7 @@
   input  logic [1:0]                            result,
   input  logic                                  drop_displaced,
   input  logic                                  drop_evicted,
+  input  logic                                  lost_mask,
   output logic [CANDIDATES-1:0][2:0]            candidate_index,
   input  level_t [BANKS-1:0][CANDIDATES-1:0]    bank_candidate,
   input  entry_t [POOL_SLOTS-1:0]               pool_entry,
@@ -218,9 +219,11 @@
   );
 
   // The displaced count comes out of the modify stage a cycle after P3,
-  // so it joins the evicted flag here.
+  // so it joins the evicted flag here. LOST_MASK clears the flag as the
+  // record is formed, so that a record already in the record FIFO keeps
+  // the flag that it was formed with.
   always_ff @(posedge gather_clk) begin
-    p5_lost <= p4_lost | drop_displaced;
+    p5_lost <= (p4_lost | drop_displaced) & ~lost_mask;
   end
 
   for (genvar q = 0; q < RECORD_LEVELS; q++) begin : fill
diff -ruN a/rtl/reg_core.sv b/rtl/reg_core.sv
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -30,6 +30,7 @@
   input  logic [6:0]  config_row,
   output logic [63:0] config_data,
   output logic        hold,
+  output logic        lost_mask,
   input  logic        count_accepted,
   input  logic        count_record,
   input  logic        count_recenter,
@@ -44,7 +45,7 @@
 );
 
   localparam int COUNTERS = 11;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h12;
   localparam logic [63:0] CONFIG_RESET_ROW = 64'd8;
 
   typedef enum logic [1:0] {
@@ -130,11 +131,13 @@
       state    <= IDLE;
       core_ack <= 1'b0;
       clear    <= 1'b0;
-      hold     <= 1'b0;
+      hold      <= 1'b0;
+      lost_mask <= 1'b0;
     end else begin
       clear <= control_write & held_wdata[1];
       if (control_write) begin
-        hold <= held_wdata[0];
+        hold      <= held_wdata[0];
+        lost_mask <= held_wdata[2];
       end
       case (state)
         IDLE: begin
@@ -188,7 +191,7 @@
       register_value = {8'd0, revision, 8'd127, 8'(WINDOW_LEVELS)};
     end
     if (is_control) begin
-      register_value = {31'd0, hold};
+      register_value = {29'd0, lost_mask, 1'b0, hold};
     end
     if (is_counter) begin
       register_value = counter_value[counter_index];
diff -ruN a/tb/asana_book_tb.sv b/tb/asana_book_tb.sv
--- a/tb/asana_book_tb.sv
+++ b/tb/asana_book_tb.sv
@@ -154,7 +154,7 @@
   int pending_word = 0;
   logic [31:0] pending_value = '0;
 
-  bit hold_value = 1'b0;
+  control_register control = new();
   bit hold_on = 1'b0;
   bit hold_possible = 1'b0;
 
@@ -200,11 +200,13 @@
     longint hold_last;
     longint show_edge;
     longint ready_low_at_show;
+    longint issue_edge;
     int row;
     int kind;
     bit seen;
     bit recentered;
     bit lost;
+    bit masked;
   } accepted_t;
 
   accepted_t accepted[$];
@@ -234,6 +236,38 @@
   int recentered_whole = 0;
   int info_reads = 0;
 
+  // LOST_MASK around CONTROL writes
+  // A write changes the mask at one clk edge after its request and before its
+  // acknowledge, both kept here as core edge numbers. A record formed at or
+  // before the request edge has the value from before the write, one formed
+  // after the acknowledge edge the new one, and one in between either. Values
+  // are kept as sets, bit v for LOST_MASK = v.
+  localparam longint OPEN_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  typedef struct {
+    longint request_edge;
+    longint acknowledge_edge;
+    bit [1:0] values_before;
+    bit [1:0] values_after;
+    bit releases;
+    bit shown_new;
+  } control_write_t;
+
+  control_write_t control_writes[$];
+  bit [1:0] mask_settled = 2'b01;
+  bit control_unsure = 1'b0;
+  logic [31:0] control_written = '0;
+  bit directed_mask = 1'b0;
+
+  // Lossy records and the LOST_MASK values they were allowed
+  int lossy_single = 0;
+  int lossy_double = 0;
+  int lossy_double_old = 0;
+  int lossy_double_new = 0;
+  int latency_masked = 0;
+  int stall_masked = 0;
+  int interval_masked = 0;
+
   // Steady phase of the workload
   bit steady = 1'b0;
   longint steady_first = 0;
@@ -436,9 +470,11 @@
     entry.show_edge = -1;
     entry.ready_low_at_show = 0;
     entry.row = row;
+    entry.issue_edge = edge_count;
     entry.seen = 1'b0;
     entry.recentered = 1'b0;
     entry.lost = 1'b0;
+    entry.masked = 1'b0;
     accepted.push_back(entry);
 
     if (steady) begin
@@ -453,21 +489,138 @@
     end
   endfunction
 
+  // CONTROL writes as LOST_MASK sees them
+  function automatic void control_request(logic [31:0] wdata);
+    control_write_t entry;
+    entry.request_edge = edge_count;
+    entry.acknowledge_edge = OPEN_EDGE;
+    entry.values_before = mask_settled;
+    entry.values_after = wdata[2] ? 2'b10 : 2'b01;
+    entry.releases = control.hold && !control_unsure && !wdata[0];
+    entry.shown_new = 1'b0;
+    control_writes.push_back(entry);
+  endfunction
+
+  function automatic void control_acknowledge();
+    if (control_writes.size() == 0) return;
+    control_writes[control_writes.size() - 1].acknowledge_edge = edge_count;
+    mask_settled = control_writes[control_writes.size() - 1].values_after;
+  endfunction
+
+  // A write that lost its acknowledge to a register port reset may land, so
+  // both values stay possible until the next write
+  function automatic void control_abandon();
+    int last;
+    if (control_writes.size() == 0) return;
+    last = control_writes.size() - 1;
+    control_writes[last].acknowledge_edge = edge_count;
+    control_writes[last].values_after |= control_writes[last].values_before;
+    mask_settled = control_writes[last].values_after;
+  endfunction
+
+  // Cycles from the accept to the edge that forms the record. A replayed
+  // update enters the pipeline again 6 cycles after its accept, the difference
+  // between cycles 15 and 9 of a re-centering update, and an update accepted 2
+  // cycles after a re-centering one enters is replayed.
+  localparam int REISSUE_CYCLES = 6;
+
+  function automatic int formation_cycles(bit recentered, bit replayed);
+    if (replayed) return recentered ? 15 : 10;
+    return recentered ? 9 : 4;
+  endfunction
+
+  // LOST_MASK values for a record formed at edge formed, and the write whose
+  // window holds it (-1 for none)
+  function automatic bit [1:0] mask_choices(longint formed, longint accept_edge, output int index);
+    control_write_t entry;
+    index = -1;
+    for (int i = control_writes.size() - 1; i >= 0 && index < 0; i--)
+      if (control_writes[i].request_edge < formed) index = i;
+    if (index < 0) return control_writes.size() != 0 ? control_writes[0].values_before : mask_settled;
+    entry = control_writes[index];
+    if (formed > entry.acknowledge_edge) begin
+      index = -1;
+      return entry.values_after;
+    end
+
+    // Updates that a HOLD release lets in see the new value
+    if (entry.releases && accept_edge > entry.request_edge) return entry.values_after;
+    return entry.values_before | entry.values_after;
+  endfunction
+
   function automatic void on_record(logic [255:0] data);
     book_model kept[$];
     logic [255:0] want;
+    logic [255:0] candidate;
     longint waited;
+    longint formed;
+    longint first_formed;
+    bit [1:0] choices;
+    bit [1:0] first_choices;
+    bit replayed;
+    bit matched;
+    bit new_value;
+    int index;
+    int first_index;
+    int k;
+
+    // Replay and formation edge
+    k = record_head;
+    replayed = k > 0 && accepted[k - 1].seen && accepted[k - 1].recentered &&
+               accepted[k].accept_edge - accepted[k - 1].issue_edge == 2;
+    accepted[k].issue_edge = accepted[k].accept_edge + (replayed ? REISSUE_CYCLES : 0);
+
     want = hypothesis[0].expected[0];
+    first_formed = accepted[k].accept_edge + formation_cycles(want[10], replayed);
+    first_choices = mask_choices(first_formed, accepted[k].accept_edge, first_index);
     foreach (hypothesis[i]) begin
-      if (hypothesis[i].expected[0] == data) kept.push_back(hypothesis[i]);
+      candidate = hypothesis[i].expected[0];
+      formed = accepted[k].accept_edge + formation_cycles(candidate[10], replayed);
+      choices = mask_choices(formed, accepted[k].accept_edge, index);
+      matched = (choices[0] && data == candidate) || (choices[1] && data == mask_lost(candidate, 1'b1));
+      if (matched) begin
+        if (kept.size() == 0) begin
+          want = candidate;
+          first_formed = formed;
+          first_choices = choices;
+          first_index = index;
+        end
+        kept.push_back(hypothesis[i]);
+      end
       void'(hypothesis[i].expected.pop_front());
     end
     if (data[15:12] != 4'd0) fail($sformatf("reserved record bits 15:12 are %h", data[15:12]));
     if (kept.size() == 0) begin
+      if (!first_choices[0]) want = mask_lost(want, 1'b1);
       fail($sformatf("record mismatch%s\n  got  %s\n  want %s", data[11] != want[11] ? " in lost" : "",
                      record_text(data), record_text(want)));
       while (hypothesis.size() > 1) void'(hypothesis.pop_back());
     end else hypothesis = kept;
+    accepted[k].masked = first_choices == 2'b10;
+
+    // LOST_MASK of a record that lost a level
+    if (kept.size() != 0 && want[11]) begin
+      if (first_choices != 2'b11) lossy_single++;
+      else begin
+        lossy_double++;
+        new_value = control_writes[first_index].values_after[1];
+        if (control_writes[first_index].values_before != 2'b11 && control_writes[first_index].values_after != 2'b11) begin
+          if (!data[11] == new_value) begin
+            lossy_double_new++;
+            control_writes[first_index].shown_new = 1'b1;
+          end else begin
+            lossy_double_old++;
+            if (control_writes[first_index].shown_new)
+              fail($sformatf("record %0d has the old LOST_MASK after an earlier record had the new one", data[31:16]));
+          end
+        end
+        $display("NOTE lost open: sequence %0d formed at accept + %0d, CONTROL request + %0d, %s, took the %s value (LOST_MASK %0d)",
+                 data[31:16], first_formed - accepted[k].accept_edge, first_formed - control_writes[first_index].request_edge,
+                 control_writes[first_index].acknowledge_edge == OPEN_EDGE ? "acknowledge still to come" :
+                 $sformatf("acknowledge - %0d", control_writes[first_index].acknowledge_edge - first_formed),
+                 !data[11] == new_value ? "new" : "old", !data[11]);
+      end
+    end
     showing = 1'b0;
     records_total++;
     waited = edge_count - accepted[record_head].accept_edge;
@@ -517,7 +670,7 @@
         txn_pre_other = config_open[txn_addr - 16'h1000] ? config_other[txn_addr - 16'h1000] :
                         config_value[txn_addr - 16'h1000];
       end
-      if (txn_addr == 16'h0001) txn_pre_value = {31'd0, hold_value};
+      if (txn_addr == 16'h0001) txn_pre_value = control.read();
     end
     accepted.delete();
     record_head = 0;
@@ -537,7 +690,11 @@
       config_open[txn_addr - 16'h1000] = 1'b1;
     end
     pending_write = 1'b0;
-    hold_value = 1'b0;
+    control.core_reset();
+    control_unsure = 1'b0;
+    control_writes.delete();
+    mask_settled = 2'b01;
+    if (txn_active && !txn_acked && txn_we && txn_addr == 16'h0001) control_request(txn_wdata);
     hold_on = 1'b0;
     hold_possible = 1'b0;
     core_resets++;
@@ -559,6 +716,7 @@
           accepted[k].hold_last < accepted[k - 1].accept_edge - 4) begin
         gap = accepted[k].accept_edge - accepted[k - 1].accept_edge;
         interval_checks++;
+        if (accepted[k].masked && accepted[k - 1].masked) interval_masked++;
         if (gap != 2)
           fail($sformatf("accept interval %0d cycles with upd_valid held and no re-center (update %0d)", gap, k));
       end
@@ -571,6 +729,7 @@
           accepted[k + 2].hold_last < accepted[k].accept_edge - 4) begin
         stall = accepted[k + 2].accept_edge - accepted[k].accept_edge - 4;
         stall_samples++;
+        if (accepted[k].masked) stall_masked++;
         if (stall > worst_stall) worst_stall = int'(stall);
         if (stall > STALL_LIMIT) fail($sformatf("re-center stall of %0d cycles", stall));
       end
@@ -579,6 +738,7 @@
           accepted[k].show_edge >= 0 && accepted[k].ready_low_at_show < accepted[k].accept_edge - QUIET_EDGES) begin
         latency = accepted[k].show_edge - accepted[k].accept_edge;
         latency_samples++;
+        if (accepted[k].masked) latency_masked++;
         if (latency > worst_latency) worst_latency = int'(latency);
         if (latency > LATENCY_LIMIT) fail($sformatf("record latency of %0d cycles", latency));
       end
@@ -997,9 +1157,14 @@
       if (value != info_word())
         fail($sformatf("INFO read %08h (REVISION %02h), expected %08h", value, value[23:16], info_word()));
     end else if (addr == 16'h0001) begin
-      ok = value == {31'd0, hold_value};
+      ok = value == control.read();
+      if (!ok && control_unsure && value == {29'd0, control_written[2], 1'b0, control_written[0]}) begin
+        control.write(control_written);
+        ok = 1'b1;
+      end
       if (txn_core_reset && value == txn_pre_value) ok = 1'b1;
-      if (!ok) fail($sformatf("CONTROL read %08h, expected %08h", value, {31'd0, hold_value}));
+      if (!ok) fail($sformatf("CONTROL read %08h, expected %08h", value, control.read()));
+      else if (!txn_core_reset) control_unsure = 1'b0;
     end else if (addr >= 16'h0010 && addr <= 16'h001A) begin
       c = int'(addr) - 16'h0010;
       ok = 1'b0;
@@ -1038,7 +1203,9 @@
     int w;
     now = $realtime;
     if (txn_addr == 16'h0001) begin
-      hold_value = txn_wdata[0];
+      control.write(txn_wdata);
+      control_unsure = 1'b0;
+      control_acknowledge();
       if (txn_wdata[0]) hold_on = 1'b1;
       else begin
         hold_possible = 1'b0;
@@ -1073,6 +1240,11 @@
       config_other[w] = txn_wdata;
       config_open[w] = 1'b1;
     end
+    if (txn_we && txn_addr == 16'h0001) begin
+      control_abandon();
+      control_unsure = 1'b1;
+      control_written = txn_wdata;
+    end
     pending_write = 1'b0;
     txn_active = 1'b0;
   endfunction
@@ -1113,6 +1285,7 @@
     txn_acked = 1'b0;
     txn_core_reset = 1'b0;
     txn_t_req = $realtime;
+    if (we && addr == 16'h0001) control_request(wdata);
     if (we && addr == 16'h0001 && !wdata[0]) hold_on = 1'b0;
 
     forever begin
@@ -1186,6 +1359,10 @@
     return 16'h1000 + 16'(2 * series + word);
   endfunction
 
+  task automatic write_control(bit hold, bit lost_mask);
+    reg_write(16'h0001, {29'd0, lost_mask, 1'b0, hold});
+  endtask
+
   // Sequencing helpers
 
   task automatic cycles(int count);
@@ -1314,7 +1491,7 @@
   function automatic void expect_record(string name, int index, logic [127:0] word, bit recentered, int levels[$],
                                         bit lost = 1'b0);
     logic [255:0] want;
-    want = spec_record(word, RESULT_APPLIED, recentered, lost, levels);
+    want = spec_record(word, RESULT_APPLIED, recentered, lost && !directed_mask, levels);
     if (index >= outcomes.size()) fail($sformatf("%s: no record %0d", name, index));
     else if (outcomes[index].data != want)
       fail($sformatf("%s: record %0d\n  got  %s\n  want %s", name, index, record_text(outcomes[index].data),
@@ -1325,7 +1502,7 @@
   function automatic void expect_flags(string name, int index, int result, bit recentered, bit lost);
     logic [7:0] want;
     logic [7:0] got;
-    want = {4'd0, lost, recentered, result[1:0]};
+    want = {4'd0, lost && !directed_mask, recentered, result[1:0]};
     if (index >= outcomes.size()) begin
       fail($sformatf("%s: no record %0d", name, index));
       return;
@@ -1333,7 +1510,7 @@
     got = outcomes[index].data[15:8];
     if (got != want)
       fail($sformatf("%s: record %0d has result %0d recentered %0d lost %0d rsv %h, expected %0d %0d %0d 0", name,
-                     index, got[1:0], got[2], got[3], got[7:4], result, recentered, lost));
+                     index, got[1:0], got[2], got[3], got[7:4], result, recentered, want[3]));
   endfunction
 
   // Tests
@@ -1625,6 +1802,25 @@
       clear_row(98);
       clear_row(99);
     end
+
+    // Losses with LOST_MASK set, then a storm that clears it halfway
+    write_control(1'b0, 1'b1);
+    directed_mask = 1'b1;
+    recenter_loss_cases();
+    directed_mask = 1'b0;
+    use_series(0, 15);
+    set_weights(15, 10, 20, 10, 3, 3, 35, 2, 2);
+    base_low = 200;
+    base_high = 400000;
+    generate_left = 400;
+    cycles(700);
+    write_control(1'b0, 1'b0);
+    wait_sent();
+
+    // LOST_MASK writes around a lossy re-center and its replayed update
+    quiesce();
+    lost_write_sweep(1'b1, 1'b0, 28, 2);
+    lost_write_sweep(1'b1, 1'b1, 28, 2);
   endtask
 
   // Lost levels
@@ -2008,6 +2204,19 @@
     base_high = 24'hF0_4000;
     generate_left = 600;
     wait_sent();
+
+    // Displacements and pool traffic with LOST_MASK set, cleared halfway
+    write_control(1'b0, 1'b1);
+    directed_mask = 1'b1;
+    displacement_cases();
+    directed_mask = 1'b0;
+    use_series(10, 13);
+    base_low = 1000;
+    base_high = 3000;
+    generate_left = 400;
+    cycles(500);
+    write_control(1'b0, 1'b0);
+    wait_sent();
   endtask
 
   // Unmatched updates, underflow, saturation, malformed updates
@@ -2178,6 +2387,91 @@
     clear_row(10);
   endtask
 
+  // A record that lost a level waits in the FIFO while a write changes
+  // LOST_MASK, and leaves with the value it was formed with
+  task automatic waiting_lost_case(bit first_mask);
+    logic [127:0] word;
+    longint written;
+    string name;
+    name = $sformatf("lost record waiting through a LOST_MASK write from %0d", first_mask);
+    write_control(1'b0, first_mask);
+    build_side(5, 0, '{}, '{30, 40, 50, 60});
+    word = update(5, 0, OP_ADD, away(0, base_price(0), 35), 2, 1);
+    case_begin();
+    ready_mode = 2;
+    update_queue.push_back(word);
+    cycles(40);
+    write_control(1'b0, !first_mask);
+    written = edge_count;
+    cycles(20);
+    ready_mode = 0;
+    case_end();
+    if (outcomes.size() != 1) fail($sformatf("%s: %0d records for 1 update", name, outcomes.size()));
+    else if (outcomes[0].take_edge <= written) fail($sformatf("%s: record taken before the write ended", name));
+    expect_record(name, 0, word, 1'b0, '{base_price(0), 10, 1, away(0, base_price(0), 30), 6, 1,
+                                          away(0, base_price(0), 35), 2, 1, away(0, base_price(0), 40), 5, 1},
+                  !first_mask);
+    clear_row(10);
+  endtask
+
+  // A LOST_MASK write meets the formation of a record that loses a level. The
+  // first update is offered so that its record forms from 8 cycles before to
+  // 8 + step * trials cycles after the request edge, which puts it before the
+  // request, between request and acknowledge (about 40 cycles), and after the
+  // acknowledge. It is a displacing add, or an add that re-centers and loses
+  // three levels with a displacing add replayed behind it.
+  localparam int SWEEP_LEAD = 34;
+
+  task automatic lost_write_sweep(bit recentering, bit ready_low, int trials, int step);
+    logic [127:0] words[$];
+    longint start;
+    longint taken;
+    int base;
+    int formed;
+    bit next_mask;
+    base = base_price(0);
+    formed = formation_cycles(recentering, 1'b0);
+    if (!recentering) build_side(5, 0, '{}, '{30, 40, 50, 60});
+    for (int trial = 0; trial < trials; trial++) begin
+      words.delete();
+      if (recentering) begin
+        build_side(5, 0, '{5, 10, 15, 20}, '{30, 40});
+        words.push_back(update(5, 0, OP_ADD, away(0, base, -40), 20, 2));
+        words.push_back(update(5, 0, OP_ADD, away(0, base, -1), 3, 1));
+      end else begin
+        words.push_back(update(5, 0, OP_ADD, away(0, base, 35), 2, 1));
+      end
+      wait_drained();
+      next_mask = !control.lost_mask;
+      @(reg_sampled);
+      start = edge_count;
+      if (ready_low) ready_mode = 2;
+
+      // The write's request rises 4 reg_clk cycles and REG_DRIVE_NS after start
+      fork
+        begin
+          repeat (3) @(reg_sampled);
+          write_control(1'b0, next_mask);
+        end
+        begin
+          offer_at(words[0], start + SWEEP_LEAD - 8 - formed + step * trial, taken);
+          if (recentering) update_queue.push_back(words[1]);
+        end
+      join
+      cycles(20);
+      ready_mode = 0;
+      wait_drained();
+
+      // Pool back to four levels
+      if (!recentering) begin
+        send(5, 0, OP_DELETE, away(0, base, 35), 0, 0);
+        send(5, 0, OP_ADD, away(0, base, 60), 3, 1);
+        wait_sent();
+      end
+    end
+    clear_row(10);
+  endtask
+
   // Record backpressure: FIFO full, ingress stops, idle, drain
   task automatic test_backpressure();
     int quiet;
@@ -2234,6 +2528,48 @@
     wait_sent();
     gap_high = 0;
     ready_mode = 0;
+
+    // LOST_MASK writes around lossy records
+    quiesce();
+    for (int first_mask = 0; first_mask < 2; first_mask++) waiting_lost_case(first_mask);
+    lost_write_sweep(1'b0, 1'b0, 56, 1);
+    lost_write_sweep(1'b0, 1'b1, 56, 1);
+
+    // Traffic with LOST_MASK set
+    write_control(1'b0, 1'b1);
+    use_series(30, 37);
+    generate_left = 150;
+    wait_sent();
+    write_control(1'b0, 1'b0);
+  endtask
+
+  // Four displacing adds wait behind HOLD. One write clears HOLD and changes
+  // LOST_MASK at the same edge, so every released record has the new value.
+  task automatic release_case(bit lost_mask);
+    logic [127:0] words[$];
+    int base;
+    int earlier;
+    string name;
+    name = $sformatf("release into LOST_MASK %0d", lost_mask);
+    base = base_price(0);
+    build_side(5, 0, '{}, '{30, 40, 50, 60});
+    case_begin();
+    write_control(1'b1, !lost_mask);
+    words.push_back(update(5, 0, OP_ADD, away(0, base, 35), 2, 1));
+    words.push_back(update(5, 0, OP_ADD, away(0, base, 36), 2, 1));
+    words.push_back(update(5, 0, OP_ADD, away(0, base, 37), 2, 1));
+    words.push_back(update(5, 0, OP_ADD, away(0, base, 33), 2, 1));
+    foreach (words[i]) update_queue.push_back(words[i]);
+    earlier = accepted.size();
+    cycles(60);
+    if (accepted.size() != earlier) fail($sformatf("%s: an update was taken while HOLD was set", name));
+    write_control(1'b0, lost_mask);
+    case_end();
+    if (outcomes.size() != 4) fail($sformatf("%s: %0d records for 4 updates", name, outcomes.size()));
+    directed_mask = lost_mask;
+    foreach (words[i]) expect_flags(name, i, RESULT_APPLIED, 1'b0, 1'b1);
+    directed_mask = 1'b0;
+    clear_row(10);
   endtask
 
   // Register map, HOLD, CLEAR, counters and configuration words
@@ -2244,6 +2580,7 @@
                               16'h4000, 16'h4001, 16'h4010, 16'h5000, 16'h5001, 16'h8000, 16'h8001, 16'h8010,
                               16'h9000, 16'h9001, 16'hC000, 16'hF000, 16'hFFFF, 16'h0401, 16'h0411, 16'h1180};
     int series_list[8] = '{0, 1, 2, 3, 63, 64, 126, 127};
+    bit [1:0] control_walk[13] = '{0, 1, 0, 2, 0, 3, 1, 2, 1, 3, 2, 3, 0};
     int earlier;
     ready_mode = 0;
 
@@ -2377,6 +2714,24 @@
       clear_row(19);
     end
     $display("NOTE %0d headroom hypotheses open at the end", hypothesis.size());
+
+    // CONTROL read back after each of the twelve changes among the four
+    // values of HOLD (bit 0 here) and LOST_MASK (bit 1), with updates offered
+    use_series(0, 7);
+    set_weights(20, 15, 10, 10, 5, 5, 15, 10, 10);
+    generate_left = 100000;
+    foreach (control_walk[i]) begin
+      write_control(control_walk[i][0], control_walk[i][1]);
+      cycles(pick(0, 60));
+      reg_peek(16'h0001);
+    end
+    generate_left = 0;
+    quiesce();
+
+    // HOLD and LOST_MASK changed by one write while updates wait
+    release_case(1'b1);
+    release_case(1'b0);
+    reg_peek(16'h0001);
   endtask
 
   // Core reset alone
@@ -2460,8 +2815,8 @@
     generate_left = 200;
     wait_sent();
 
-    // HOLD goes with a core reset
-    reg_write(16'h0001, 32'h0000_0001);
+    // HOLD and LOST_MASK go with a core reset, and a displacement then sets lost
+    write_control(1'b1, 1'b1);
     generate_left = 100000;
     cycles(100);
     generate_left = 0;
@@ -2469,6 +2824,7 @@
     core_reset_pulse(RESET_NS);
     wait_open();
     reg_peek(16'h0001);
+    displacement_case(5, 0);
     generate_left = 100;
     wait_sent();
     slow_host_resets();
@@ -2592,16 +2948,21 @@
     end
     for (int s = 60; s < 72; s++) reg_peek(config_address(s, 0));
 
-    // HOLD stays through a register port reset
-    reg_write(16'h0001, 32'h0000_0001);
+    // HOLD and LOST_MASK stay through a register port reset
+    write_control(1'b1, 1'b1);
     cycles(50);
     align_reg(4.1);
     reg_reset_pulse(RESET_NS);
     cycles(150);
     reg_peek(16'h0001);
-    reg_write(16'h0001, 32'h0000_0000);
+    write_control(1'b0, 1'b1);
     cycles(100);
     generate_left = 0;
+    quiesce();
+    directed_mask = 1'b1;
+    displacement_case(5, 0);
+    directed_mask = 1'b0;
+    write_control(1'b0, 1'b0);
     word_write_resets();
     held_request_resets();
   endtask
@@ -2744,7 +3105,7 @@
 
   task automatic random_registers();
     while (registers_running && errors == 0) begin
-      case (pick(0, 9))
+      case (pick(0, 10))
         0, 1: reg_peek(16'h0010 + 16'(pick(0, COUNTERS - 1)));
         2: reg_peek(config_address(current_series, pick(0, 1)));
         3: reg_write(config_address(current_series, 1), random32());
@@ -2757,6 +3118,7 @@
         6: reg_peek(config_address(pick(0, 127), pick(0, 1)));
         7: reg_peek(pick(0, 1) == 0 ? 16'h0000 : 16'h0001);
         8: reg_peek(16'(pick(0, 65535)) | 16'h2000);
+        9: write_control(1'b0, chance(50));
         default: begin
           ready_percent = pick(40, 100);
           cycles(pick(10, 200));
@@ -2837,6 +3199,15 @@
     registers_running = 1'b0;
     wait_sent();
     while (host_busy) @(reg_sampled);
+
+    // Closing stretch with LOST_MASK set and rec_ready high
+    write_control(1'b0, 1'b1);
+    ready_mode = 0;
+    gap_high = 0;
+    burst_length = 0;
+    generate_left = 150;
+    wait_sent();
+    write_control(1'b0, 1'b0);
     full_range = 1'b0;
   endtask
 
@@ -2861,6 +3232,10 @@
              lost_records, lost_displaced, lost_recentered, lost_waited, FIFO_WAIT);
     $display("NOTE %0d re-centers lost nothing, %0d back-to-back pairs led by a displacement", recentered_whole,
              displaced_pairs);
+    $display("NOTE LOST_MASK: %0d records that lost a level had one value allowed, %0d had both (%0d took the old value, %0d the new)",
+             lossy_single, lossy_double, lossy_double_old, lossy_double_new);
+    $display("NOTE LOST_MASK set for %0d of %0d latency samples, %0d of %0d intervals, %0d of %0d re-center stalls",
+             latency_masked, latency_samples, interval_masked, interval_checks, stall_masked, stall_samples);
 
     // Each directed run must have made its own case
     case (test_name)
@@ -2871,6 +3246,11 @@
       "random": if (lost_displaced == 0 || lost_recentered == 0) fail("lost was never set by both causes");
       default: ;
     endcase
+    if (test_name inside {"recenter", "pool", "backpressure", "random"} &&
+        (latency_masked == 0 || interval_masked == 0 || stall_masked == 0))
+      fail("a latency, interval or stall figure was never sampled with LOST_MASK set");
+    if (test_name == "backpressure" && (lossy_double_old == 0 || lossy_double_new == 0))
+      fail("no record that lost a level took each value of LOST_MASK at a write");
     $display("NOTE %0d updates, %0d records, %0d core resets, %0d headroom branches, %0d register reads",
              accepted_total, records_total, core_resets - 1, branches, reads_checked);
     $display("NOTE %0d updates judged for latency, %0d re-center stalls, %0d intervals, end at %0.0f ns",
diff -ruN a/tb/book_model.sv b/tb/book_model.sv
--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -12,7 +12,7 @@
   localparam int COUNT_MAX = 255;
   localparam int ANCHOR_MAX = (1 << 24) - WINDOW;
   localparam int SERIES = 128;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h12;
 
   // Counter numbers follow the register map from 0x0010
   localparam int CNT_ACCEPTED = 0;
@@ -73,6 +73,40 @@
     return {8'd0, REVISION, 8'(SERIES - 1), 8'(WINDOW)};
   endfunction
 
+  // Record as it leaves the block when LOST_MASK was set at its formation
+  function automatic logic [255:0] mask_lost(logic [255:0] word, bit lost_mask);
+    logic [255:0] out;
+    out = word;
+    if (lost_mask) out[11] = 1'b0;
+    return out;
+  endfunction
+
+  // CONTROL register
+  // A core reset clears it and a register port reset leaves it alone. CLEAR
+  // acts at the write and reads 0.
+  class control_register;
+    bit hold;
+    bit lost_mask;
+
+    function new();
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      hold = 1'b0;
+      lost_mask = 1'b0;
+    endfunction
+
+    function void write(logic [31:0] value);
+      hold = value[0];
+      lost_mask = value[2];
+    endfunction
+
+    function logic [31:0] read();
+      return {29'd0, lost_mask, 1'b0, hold};
+    endfunction
+  endclass
+
   function automatic string record_text(logic [255:0] word);
     string text;
     text = $sformatf("series %0d side %0d result %0d recentered %0d lost %0d rsv %0h seq %0d |", word[6:0], word[7],
@@ -415,7 +449,8 @@
       return CLASS_POOL;
     endfunction
 
-    // One update; the record goes on the expected queue
+    // One update; the record goes on the expected queue with lost as formed
+    // while LOST_MASK is clear
     function logic [255:0] apply(logic [127:0] word, int headroom, realtime at);
       int row;
       int op;
