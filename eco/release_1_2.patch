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
