diff --git a/rtl/bxa_slot_bank.sv b/rtl/bxa_slot_bank.sv
index 5f8ec8f..d0e2bb6 100644
--- a/rtl/bxa_slot_bank.sv
+++ b/rtl/bxa_slot_bank.sv
@@ -83,15 +83,18 @@ module bxa_slot_bank (
   // Stop a read-out whose slot reopens now, so new hits are never read as old ones
   assign abort = strobe && engine_valid && engine_issued != engine_total && engine_slot == open_slot;
 
-  // Grant the SRAM from registered queue and engine state
+  // Grant the SRAM from registered queue and engine state. A read-out goes ahead of the
+  // queue until three hits wait, so that a run of writes cannot hold a record past its window.
+  localparam logic [2:0] WRITE_FIRST = 3'd3;
+
   logic grant_write;
   logic grant_read;
   logic write_accept;
   logic refuse_window;
   logic refuse_full;
 
-  assign grant_write   = !hold && (queue_count >= 3'd2 || (queue_count == 3'd1 && !read_pending));
-  assign grant_read    = !hold && read_pending && queue_count < 3'd2 && !abort;
+  assign grant_write   = !hold && (queue_count >= WRITE_FIRST || (queue_count != 3'd0 && !read_pending));
+  assign grant_read    = !hold && read_pending && queue_count < WRITE_FIRST && !abort;
   assign refuse_window = grant_write && !head_open;
   assign refuse_full   = grant_write && head_open && head_count == SLOT_HITS;
   assign write_accept  = grant_write && head_open && head_count != SLOT_HITS;
diff --git a/rtl/bxa_write_queue.sv b/rtl/bxa_write_queue.sv
index 3a5b9bb..69e1f5a 100644
--- a/rtl/bxa_write_queue.sv
+++ b/rtl/bxa_write_queue.sv
@@ -12,7 +12,7 @@ module bxa_write_queue (
   output logic [1:0]         dropped
 );
 
-  localparam int DEPTH = 4;
+  localparam int DEPTH = 6;
 
   bxa_pkg::lane_hit_t entries [DEPTH];
 
