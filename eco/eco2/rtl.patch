diff --git a/rtl/bxa_elastic_buffer.sv b/rtl/bxa_elastic_buffer.sv
index e8524bc..88ce375 100644
--- a/rtl/bxa_elastic_buffer.sv
+++ b/rtl/bxa_elastic_buffer.sv
@@ -8,8 +8,10 @@ module bxa_elastic_buffer (
   input  logic        bx_strobe,
   input  logic [63:0] write_data,
   input  logic        write_valid,
+  input  logic        write_lock,
   output logic [63:0] read_data,
   output logic        read_valid,
+  output logic        read_break,
   output logic        running,
   output logic [3:0]  depth,
   output logic        ev_move,
@@ -30,6 +32,7 @@ module bxa_elastic_buffer (
     .rst_n              (rx_rst_n),
     .word_data          (write_data),
     .word_valid         (write_valid),
+    .lane_lock          (write_lock),
     .write_pointer_gray (write_pointer_gray),
     .write_running      (write_running),
     .entry_data         (entry_data),
@@ -48,6 +51,7 @@ module bxa_elastic_buffer (
     .entry_valid        (entry_valid),
     .word_data          (read_data),
     .word_valid         (read_valid),
+    .word_break         (read_break),
     .running            (running),
     .depth              (depth),
     .ev_move            (ev_move),
diff --git a/rtl/bxa_elastic_read.sv b/rtl/bxa_elastic_read.sv
index 0892b7a..30f8bea 100644
--- a/rtl/bxa_elastic_read.sv
+++ b/rtl/bxa_elastic_read.sv
@@ -10,6 +10,7 @@ module bxa_elastic_read (
   input  logic [7:0]       entry_valid,
   output logic [63:0]      word_data,
   output logic             word_valid,
+  output logic             word_break,
   output logic             running,
   output logic [3:0]       depth,
   output logic             ev_move,
@@ -68,6 +69,10 @@ module bxa_elastic_read (
   logic       prime_done;
 
   logic       read_enable;
+  logic       skip;
+  logic       current_mark;
+  logic       following_mark;
+  logic       lock_mark;
   logic       move;
   logic       restart;
   logic       overflow;
@@ -137,6 +142,7 @@ module bxa_elastic_read (
     state_next  = state;
     step        = STEP_NONE;
     read_enable = 1'b0;
+    skip        = 1'b0;
     move        = 1'b0;
     restart     = 1'b0;
     overflow    = 1'b0;
@@ -171,6 +177,7 @@ module bxa_elastic_read (
           // Read this word and skip the idle word behind it
           move        = 1'b1;
           read_enable = 1'b1;
+          skip        = 1'b1;
           step        = STEP_TWO;
         end else begin
           read_enable = 1'b1;
@@ -213,6 +220,7 @@ module bxa_elastic_read (
       state_next  = READ_RESTART;
       step        = STEP_NONE;
       read_enable = 1'b0;
+      skip        = 1'b0;
       move        = 1'b0;
       restart     = 1'b0;
     end
@@ -236,6 +244,15 @@ module bxa_elastic_read (
     endcase
   end
 
+  // Pass on the lock marks of the idle words read or skipped
+  // Only entries inside the window are looked at, because entry data is not
+  // reset. A skipped word comes after the word read with it, so the break
+  // that it carries counts after that word. Every restart is flagged as a
+  // break as well, because the words left unread are lost.
+  assign current_mark   = !current_valid && entry_data[read_pointer[2:0]][0];
+  assign following_mark = skip && entry_data[following_index][0];
+  assign lock_mark      = read_enable && (current_mark || following_mark);
+
 `ifndef SYNTHESIS
   // Check only once reset has acted, because the state before it is arbitrary
   bit checks_armed = 1'b0;
@@ -267,6 +284,7 @@ module bxa_elastic_read (
       hold_seen            <= 1'b0;
       read_pointer         <= '0;
       word_valid           <= 1'b0;
+      word_break           <= 1'b0;
       write_running_before <= 1'b0;
       depth                <= '0;
       ev_move              <= 1'b0;
@@ -279,6 +297,7 @@ module bxa_elastic_read (
       hold_seen            <= hold;
       read_pointer         <= read_pointer_next;
       word_valid           <= read_enable && current_valid && !hold;
+      word_break           <= lock_mark || (state_next == READ_RESTART);
       write_running_before <= write_running_sync;
       depth                <= difference;
       ev_move              <= move;
diff --git a/rtl/bxa_elastic_write.sv b/rtl/bxa_elastic_write.sv
index 7971402..c8672fe 100644
--- a/rtl/bxa_elastic_write.sv
+++ b/rtl/bxa_elastic_write.sv
@@ -4,6 +4,7 @@ module bxa_elastic_write (
   input  logic            rst_n,
   input  logic [63:0]     word_data,
   input  logic            word_valid,
+  input  logic            lane_lock,
   output logic [3:0]      write_pointer_gray,
   output logic            write_running,
   output logic [7:0][63:0] entry_data,
@@ -12,6 +13,7 @@ module bxa_elastic_write (
 
   logic [3:0] write_pointer;
   logic [3:0] write_pointer_next;
+  logic       lock_lost;
 
   // Write every rx cycle
   // The read side detects an overflow from this side's pointer, which steps by
@@ -36,10 +38,24 @@ module bxa_elastic_write (
     end
   end
 
-  // Store the data of valid words only
+  // Sample the lock with the input register
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b1;
+    end else begin
+      lock_lost <= !lane_lock;
+    end
+  end
+
+  // Store the data of valid words and the lock of idle words
+  // Bit 0 of an idle entry is set for a word stored while rx_lock was low, a
+  // break that the aligner must see. It is written with every idle word, so no
+  // idle word keeps an older mark, and it crosses with the entry it is in.
   always_ff @(posedge clk) begin
     if (word_valid) begin
       entry_data[write_pointer[2:0]] <= word_data;
+    end else begin
+      entry_data[write_pointer[2:0]][0] <= lock_lost;
     end
   end
 
diff --git a/rtl/bxa_frame_aligner.sv b/rtl/bxa_frame_aligner.sv
index 72e4d21..b1a6d89 100644
--- a/rtl/bxa_frame_aligner.sv
+++ b/rtl/bxa_frame_aligner.sv
@@ -4,6 +4,7 @@ module bxa_frame_aligner (
   input  logic             rst_n,
   input  logic [63:0]      word_data,
   input  logic             word_valid,
+  input  logic             word_break,
   output logic [1:0]       hit_valid,
   output logic [1:0][31:0] hit_record,
   output logic [11:0]      crossing,
@@ -15,22 +16,28 @@ module bxa_frame_aligner (
   localparam logic [51:0] HeaderPattern = {1'b0, bxa_pkg::HEADER_MARKER, 36'd0};
 
   logic             header_seen;
+  logic             break_seen;
   logic [1:0]       present;
   logic [1:0][31:0] record;
 
   logic [11:0] last_crossing;
   logic        have_last;
+  logic        resume;
   logic [1:0]  run_length;
   logic [1:0]  run_length_next;
+  logic [1:0]  run_length_after;
   logic        in_sequence;
+  logic        locked_after;
 
   // Classify the word
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       header_seen <= 1'b0;
+      break_seen  <= 1'b0;
       present     <= '0;
     end else begin
       header_seen <= word_valid && (word_data[63:12] == HeaderPattern);
+      break_seen  <= word_break;
       present[0]  <= word_valid && (word_data[63:12] != HeaderPattern) && word_data[31];
       present[1]  <= word_valid && (word_data[63:12] != HeaderPattern) && word_data[63];
     end
@@ -41,23 +48,30 @@ module bxa_frame_aligner (
   end
 
   // Track consecutive crossing numbers
+  // After a break, a header that continues the last one before it locks at
+  // once if the aligner was locked at the break.
   assign in_sequence = have_last && (record[0][11:0] == last_crossing + 12'd1);
 
   always_comb begin
     if (!in_sequence) begin
       run_length_next = 2'd1;
-    end else if (run_length == 2'd3) begin
+    end else if (resume || run_length[1]) begin
       run_length_next = 2'd3;
     end else begin
       run_length_next = run_length + 2'd1;
     end
   end
 
-  // Lock on the third header in sequence
+  // Judge a break after the word that it arrives with
+  assign run_length_after = header_seen ? run_length_next : run_length;
+  assign locked_after     = (run_length_after == 2'd3);
+
+  // Lock on the third header in sequence and end the lock at a break
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_crossing    <= '0;
       have_last        <= 1'b0;
+      resume           <= 1'b0;
       run_length       <= '0;
       hit_valid        <= '0;
       ev_lock_loss     <= 1'b0;
@@ -66,10 +80,16 @@ module bxa_frame_aligner (
       if (header_seen) begin
         last_crossing <= record[0][11:0];
         have_last     <= 1'b1;
-        run_length    <= run_length_next;
+      end
+      if (break_seen) begin
+        run_length <= '0;
+        resume     <= locked_after || (resume && !header_seen);
+      end else if (header_seen) begin
+        run_length <= run_length_next;
+        resume     <= 1'b0;
       end
       hit_valid        <= present & {2{locked}};
-      ev_lock_loss     <= header_seen && locked && !in_sequence;
+      ev_lock_loss     <= (header_seen && locked && !locked_after) || (break_seen && locked_after);
       ev_unlocked_hits <= present & {2{!locked}};
     end
   end
diff --git a/rtl/bxa_lane_front.sv b/rtl/bxa_lane_front.sv
index 7c6ef43..f3d1a46 100644
--- a/rtl/bxa_lane_front.sv
+++ b/rtl/bxa_lane_front.sv
@@ -47,6 +47,7 @@ module bxa_lane_front (
   logic             input_valid;
   logic [63:0]      buffer_data;
   logic             buffer_valid;
+  logic             buffer_break;
 
   logic [1:0]       aligned_valid;
   logic [1:0][31:0] aligned_record;
@@ -102,8 +103,10 @@ module bxa_lane_front (
     .bx_strobe    (bx_strobe),
     .write_data   (input_data),
     .write_valid  (input_valid),
+    .write_lock   (rx_lock),
     .read_data    (buffer_data),
     .read_valid   (buffer_valid),
+    .read_break   (buffer_break),
     .running      (running),
     .depth        (depth),
     .ev_move      (ev_move),
@@ -119,6 +122,7 @@ module bxa_lane_front (
     .rst_n            (core_rst_n),
     .word_data        (buffer_data),
     .word_valid       (buffer_valid),
+    .word_break       (buffer_break),
     .hit_valid        (aligned_valid),
     .hit_record       (aligned_record),
     .crossing         (aligned_crossing),
diff --git a/rtl/bxa_event_builder.sv b/rtl/bxa_event_builder.sv
index c8a0e33..73c669b 100644
--- a/rtl/bxa_event_builder.sv
+++ b/rtl/bxa_event_builder.sv
@@ -8,14 +8,19 @@ module bxa_event_builder (
   input  logic [11:0] bx_number,
   input  logic [3:0]  lane_core_in_reset,
 
-  // Windows for judging offered records
-  output logic [7:0]  window_open,
-  output logic [11:0] window_crossing [8],
+  // Windows for judging offered records and matching the FIFO heads
+  output logic [15:0] window_open,
+  output logic [11:0] window_crossing [16],
+  output logic [15:0] window_write,
+  output logic [11:0] opening_crossing,
 
   // Lane record FIFOs
   input  logic        head_available [4],
   input  logic [63:0] head_data [4],
   input  logic        head_loading [4],
+  input  logic [15:0] head_match [4],
+  input  logic        head_has_hits [4],
+  input  logic        head_one_word [4],
   input  logic        offer_pending [4],
   input  logic [11:0] offer_crossing [4],
   output logic [3:0]  pop,
@@ -32,43 +37,50 @@ module bxa_event_builder (
 );
 
   // Window table, filled at each strobe and retired in order
-  logic [7:0]  entry_valid;
-  logic [7:0]  entry_building;
-  logic [7:0]  entry_done;
-  logic [2:0]  entry_age [8];
-  logic [3:0]  entry_reset_seen [8];
-  logic [7:0]  entry_ended;
-  logic [7:0]  entry_after_loss;
+  logic [15:0] entry_valid;
+  logic [15:0] entry_building;
+  logic [15:0] entry_done;
+  logic [3:0]  entry_age [16];
+  logic [3:0]  entry_reset_seen [16];
+  logic [15:0] entry_ended;
+  logic [15:0] entry_after_loss;
   logic [1:0]  loss_pending;
-  logic [2:0]  head_entry;
-  logic [2:0]  tail_entry;
-  logic [2:0]  start_entry;
+  logic [3:0]  head_entry;
+  logic [3:0]  tail_entry;
+  logic [3:0]  start_entry;
   logic        younger_engine;
 
-  logic [11:0] opening_crossing;
-  logic [7:0]  entry_open;
   logic        pending_found;
-  logic [7:0]  later_entries [2];
-  logic [7:0]  head_match [4];
+  logic [15:0] later_entries [2];
 
   // Engine signals
   logic        engine_start [2];
   logic        engine_busy [2];
   logic        engine_in_lanes [2];
   logic [1:0]  engine_lane [2];
-  logic [2:0]  engine_entry [2];
+  logic [3:0]  engine_entry [2];
   logic        engine_finish [2];
-  logic [2:0]  engine_finish_entry [2];
+  logic [3:0]  engine_finish_entry [2];
   logic        engine_pop [2];
   logic        engine_stale [2];
+  logic        engine_self_match [2];
   logic        engine_later_match [2];
   logic        engine_lane_free [2];
 
   // Open the window of the crossing that closed 16 crossings ago
   assign opening_crossing = bx_number - 12'd16;
 
-  for (genvar index = 0; index < 8; index++) begin : g_entry_state
-    assign entry_open[index] = entry_valid[index] && !entry_age[index][2];
+  // Keep each window open for eight strobes
+  for (genvar index = 0; index < 16; index++) begin : g_entry_state
+    assign window_open[index] = entry_valid[index] && !entry_age[index][3];
+  end
+
+  // Write the crossing of a new window at the tail
+  always_comb begin
+    window_write = '0;
+    if (bx_strobe && !entry_valid[tail_entry]) begin
+      window_write[tail_entry] = 1'b1;
+    end
   end
 
   // Update the table
@@ -81,25 +93,22 @@ module bxa_event_builder (
       tail_entry       <= '0;
       start_entry      <= '0;
       younger_engine   <= 1'b0;
-      window_open      <= '0;
       entry_ended      <= '0;
       entry_after_loss <= '0;
       loss_pending     <= '0;
-      for (int index = 0; index < 8; index++) begin
+      for (int index = 0; index < 16; index++) begin
         entry_age[index]        <= '0;
         entry_reset_seen[index] <= '0;
       end
     end else begin
-      window_open <= entry_open;
-
       // Tell the engines of an ended window one cycle late, because a record offered in
       // the last open cycle is judged and latched by its FIFO only then
-      entry_ended <= entry_valid & ~entry_open;
+      entry_ended <= entry_valid & ~window_open;
 
       // Age the windows and note lanes in core reset
-      for (int index = 0; index < 8; index++) begin
-        if (bx_strobe && entry_valid[index] && !entry_age[index][2]) begin
-          entry_age[index] <= entry_age[index] + 3'd1;
+      for (int index = 0; index < 16; index++) begin
+        if (bx_strobe && entry_valid[index] && !entry_age[index][3]) begin
+          entry_age[index] <= entry_age[index] + 4'd1;
         end
         if (entry_valid[index]) begin
           entry_reset_seen[index] <= entry_reset_seen[index] | lane_core_in_reset;
@@ -109,7 +118,7 @@ module bxa_event_builder (
       // Retire the oldest window once its event is written
       if (entry_valid[head_entry] && entry_done[head_entry]) begin
         entry_valid[head_entry] <= 1'b0;
-        head_entry              <= head_entry + 3'd1;
+        head_entry              <= head_entry + 4'd1;
       end
 
       // Open a window at each strobe
@@ -122,7 +131,7 @@ module bxa_event_builder (
         entry_reset_seen[tail_entry]      <= lane_core_in_reset;
         entry_after_loss[tail_entry]      <= loss_pending[opening_crossing[0]];
         loss_pending[opening_crossing[0]] <= 1'b0;
-        tail_entry                        <= tail_entry + 3'd1;
+        tail_entry                        <= tail_entry + 4'd1;
       end
 
       // Flag the next window of the lost window's queue, so that its overload bit
@@ -137,7 +146,7 @@ module bxa_event_builder (
       // Start the windows in the order they opened
       if (engine_start[0] || engine_start[1]) begin
         entry_building[start_entry] <= 1'b1;
-        start_entry                 <= start_entry + 3'd1;
+        start_entry                 <= start_entry + 4'd1;
         younger_engine              <= engine_start[1];
       end
 
@@ -150,8 +159,10 @@ module bxa_event_builder (
   end
 
   always_ff @(posedge clk) begin
-    if (bx_strobe && !entry_valid[tail_entry]) begin
-      window_crossing[tail_entry] <= opening_crossing;
+    for (int index = 0; index < 16; index++) begin
+      if (window_write[index]) begin
+        window_crossing[index] <= opening_crossing;
+      end
     end
   end
 
@@ -164,18 +175,13 @@ module bxa_event_builder (
   assign engine_start[0] = pending_found && !window_crossing[start_entry][0] && !engine_busy[0];
   assign engine_start[1] = pending_found && window_crossing[start_entry][0] && !engine_busy[1];
 
-  // Compare each lane's head record with every window
-  for (genvar lane = 0; lane < 4; lane++) begin : g_head_match
-    for (genvar index = 0; index < 8; index++) begin : g_entry
-      assign head_match[lane][index] = entry_valid[index] && (window_crossing[index] == head_data[lane][31:20]);
-    end
-  end
-
   // An engine works on a lane only after the engine of the older window has left it.
   // Windows after an engine's own are those not yet started, and the other engine's
-  // window if that engine started last.
+  // window if that engine started last. The engine's own window stays valid while the
+  // engine is active, so its bit of the head match needs no mask.
   always_comb begin
     for (int engine = 0; engine < 2; engine++) begin
+      engine_self_match[engine] = head_match[engine_lane[engine]][engine_entry[engine]];
       engine_lane_free[engine] = !(engine_in_lanes[1 - engine]
                                    && (younger_engine == 1'(engine))
                                    && (engine_lane[1 - engine] <= engine_lane[engine]));
@@ -183,7 +189,7 @@ module bxa_event_builder (
       if (engine_in_lanes[1 - engine] && (younger_engine == 1'(1 - engine))) begin
         later_entries[engine][engine_entry[1 - engine]] = 1'b1;
       end
-      engine_later_match[engine] = |(head_match[engine_lane[engine]] & later_entries[engine]);
+      engine_later_match[engine] = |(head_match[engine_lane[engine]] & entry_valid & later_entries[engine]);
     end
   end
 
@@ -198,11 +204,14 @@ module bxa_event_builder (
       .window_ended      (entry_ended[engine_entry[engine]]),
       .window_reset_seen (entry_reset_seen[engine_entry[engine]]),
       .window_after_loss (entry_after_loss[engine_entry[engine]]),
+      .self_match        (engine_self_match[engine]),
       .later_match       (engine_later_match[engine]),
       .lane_free         (engine_lane_free[engine]),
       .head_available    (head_available),
       .head_data         (head_data),
       .head_loading      (head_loading),
+      .head_has_hits     (head_has_hits),
+      .head_one_word     (head_one_word),
       .offer_pending     (offer_pending),
       .offer_crossing    (offer_crossing),
       .pop               (engine_pop[engine]),
@@ -222,6 +231,24 @@ module bxa_event_builder (
     );
   end
 
+`ifndef SYNTHESIS
+  // Check only once reset has acted, because the state before it is arbitrary
+  bit checks_armed = 1'b0;
+  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;
+
+  // Check each available head's match against the valid windows
+  always_comb begin
+    if (rst_n && checks_armed) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int index = 0; index < 16; index++) begin
+          assert (!head_available[lane] || !entry_valid[index]
+                  || (head_match[lane][index] == (window_crossing[index] == head_data[lane][31:20])));
+        end
+      end
+    end
+  end
+`endif
+
   // Route the pops and stale discards to the lanes
   always_comb begin
     pop           = '0;
diff --git a/rtl/bxa_record_fifo.sv b/rtl/bxa_record_fifo.sv
index 9bc9175..171e2c6 100644
--- a/rtl/bxa_record_fifo.sv
+++ b/rtl/bxa_record_fifo.sv
@@ -11,14 +11,19 @@ module bxa_record_fifo #(
   input  logic [63:0] slot_data,
   output logic        slot_ready,
 
-  // Windows that were open in the previous cycle
-  input  logic [7:0]  window_open,
-  input  logic [11:0] window_crossing [8],
+  // Windows open in this cycle, and the window written at this strobe
+  input  logic [15:0] window_open,
+  input  logic [11:0] window_crossing [16],
+  input  logic [15:0] window_write,
+  input  logic [11:0] opening_crossing,
 
   // Complete records for the event builder
   output logic        head_available,
   output logic [63:0] head_data,
   output logic        head_loading,
+  output logic [15:0] head_match,
+  output logic        head_has_hits,
+  output logic        head_one_word,
   input  logic        pop,
 
   // Record still arriving that was judged on time
@@ -47,20 +52,23 @@ module bxa_record_fifo #(
   // Storage
   logic [63:0]            storage [DEPTH];
   logic [INDEX_WIDTH-1:0] write_index;
-  logic [INDEX_WIDTH-1:0] read_index;
+  logic [DEPTH-1:0]       read_select;
   logic [INDEX_WIDTH-1:0] record_start;
   logic [COUNT_WIDTH-1:0] stored;
   logic [COUNT_WIDTH-1:0] visible;
   logic [COUNT_WIDTH-1:0] open_words;
   logic                   load_head;
+  logic [63:0]            storage_head;
 
   logic        word_taken;
   logic        first_word;
   logic [11:0] sample_crossing;
   logic [4:0]  record_words;
   logic        record_fits;
-  logic [7:0]  window_match;
-  logic        on_time_now;
+  logic [15:0] offer_match;
+  logic        sample_on_time;
+  logic        storage_opening;
+  logic        head_opening;
   logic        verdict;
   logic        push;
   logic        record_end;
@@ -83,21 +91,27 @@ module bxa_record_fifo #(
     sample_data <= slot_data;
   end
 
-  // Judge the first word against the windows of the cycle it was offered in
+  // Judge the first word against the windows of the cycle it was offered in. The compare
+  // is made on the link word and registered beside the sample, so that the verdict starts
+  // from a register. A window written at a strobe is not open in that cycle, so the
+  // crossing of every open window it used is still the same one cycle later.
+  for (genvar entry = 0; entry < 16; entry++) begin : g_offer_match
+    assign offer_match[entry] = window_open[entry] && (window_crossing[entry] == slot_data[31:20]);
+  end
+
+  always_ff @(posedge clk) begin
+    sample_on_time <= |offer_match;
+  end
+
   assign first_word      = !record_open;
   assign sample_crossing = sample_data[31:20];
   // Count the words after the first, half the hit count rounded down
   assign record_words    = sample_data[19:15];
 
-  for (genvar entry = 0; entry < 8; entry++) begin : g_match
-    assign window_match[entry] = window_open[entry] && (window_crossing[entry] == sample_crossing);
-  end
-
   // A record longer than the storage could never complete, so it is refused as late
   // rather than left to block the lane.
   assign record_fits = ({1'b0, record_words} < 6'(DEPTH));
-  assign on_time_now = |window_match;
-  assign verdict     = (judged ? offer_on_time : on_time_now) && record_fits;
+  assign verdict     = (judged ? offer_on_time : sample_on_time) && record_fits;
 
   // Store or discard the words of the link
   assign word_taken   = sample_taken && !core_in_reset;
@@ -121,7 +135,7 @@ module bxa_record_fifo #(
       judged      <= 1'b0;
     end else begin
       if (sample_valid && first_word && !judged) begin
-        offer_on_time  <= on_time_now;
+        offer_on_time  <= sample_on_time;
         offer_crossing <= sample_crossing;
       end
       if (word_taken && first_word) begin
@@ -153,7 +167,7 @@ module bxa_record_fifo #(
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_index  <= '0;
-      read_index   <= '0;
+      read_select  <= DEPTH'(1);
       record_start <= '0;
     end else begin
       if (abort) begin
@@ -165,7 +179,7 @@ module bxa_record_fifo #(
         record_start <= write_index;
       end
       if (load_head) begin
-        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
+        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
       end
     end
   end
@@ -202,9 +216,39 @@ module bxa_record_fifo #(
     end
   end
 
+  // Read the storage with a one-hot select, which keeps a decoder off the head's window
+  // match
+  always_comb begin
+    storage_head = '0;
+    for (int index = 0; index < DEPTH; index++) begin
+      storage_head = storage_head | (storage[index] & {64{read_select[index]}});
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (load_head) begin
-      head_data <= storage[read_index];
+      head_data <= storage_head;
+    end
+  end
+
+  // Keep the head word's match with every window in a register. A bit is computed again
+  // from the storage word as the head is loaded, and from the head or the storage word as
+  // its window opens. The builder masks it with the valid windows and reads it only while
+  // a head is available.
+  assign storage_opening = (opening_crossing == storage_head[31:20]);
+  assign head_opening    = (opening_crossing == head_data[31:20]);
+
+  always_ff @(posedge clk) begin
+    if (load_head) begin
+      head_has_hits <= (storage_head[19:14] != 6'd0);
+      head_one_word <= (storage_head[19:15] == 5'd0);
+    end
+    for (int entry = 0; entry < 16; entry++) begin
+      if (window_write[entry]) begin
+        head_match[entry] <= load_head ? storage_opening : head_opening;
+      end else if (load_head) begin
+        head_match[entry] <= (window_crossing[entry] == storage_head[31:20]);
+      end
     end
   end
 
@@ -230,6 +274,9 @@ module bxa_record_fifo #(
       assert (!pop || head_available);
       assert (!word_taken || (stored != COUNT_WIDTH'(DEPTH)));
       assert (!abort || (visible + open_words <= stored));
+      assert ($onehot(read_select));
+      assert (!head_available || (head_has_hits == (head_data[19:14] != 6'd0)));
+      assert (!head_available || (head_one_word == (head_data[19:15] == 5'd0)));
     end
   end
 `endif
diff --git a/rtl/bxa_top.sv b/rtl/bxa_top.sv
index 35392cf..1c5cc0b 100644
--- a/rtl/bxa_top.sv
+++ b/rtl/bxa_top.sv
@@ -48,7 +48,6 @@ module bxa_top (
 
   // Size each record FIFO for one record of the largest size, 8 * LANE_BANKS hits in
   // 1 + 4 * LANE_BANKS words, because a record is passed on only once it is complete.
-  // The same 17 words hold the records of four open windows at the lane rate.
   localparam int RECORD_DEPTH = 1 + 4 * LANE_BANKS;
 
   logic core_clk;
@@ -84,11 +83,16 @@ module bxa_top (
   logic        slot_valid [4];
   logic        slot_ready [4];
   logic [63:0] slot_data [4];
-  logic [7:0]  window_open;
-  logic [11:0] window_crossing [8];
+  logic [15:0] window_open;
+  logic [11:0] window_crossing [16];
+  logic [15:0] window_write;
+  logic [11:0] opening_crossing;
   logic        head_available [4];
   logic [63:0] head_data [4];
   logic        head_loading [4];
+  logic [15:0] head_match [4];
+  logic        head_has_hits [4];
+  logic        head_one_word [4];
   logic [3:0]  head_pop;
   logic        offer_pending [4];
   logic [11:0] offer_crossing [4];
@@ -205,21 +209,26 @@ module bxa_top (
     bxa_record_fifo #(
       .DEPTH (RECORD_DEPTH)
     ) u_record_fifo (
-      .clk             (core_clk),
-      .rst_n           (core_rst_n),
-      .core_in_reset   (lane_core_in_reset[lane]),
-      .slot_valid      (slot_valid[lane]),
-      .slot_data       (slot_data[lane]),
-      .slot_ready      (slot_ready[lane]),
-      .window_open     (window_open),
-      .window_crossing (window_crossing),
-      .head_available  (head_available[lane]),
-      .head_data       (head_data[lane]),
-      .head_loading    (head_loading[lane]),
-      .pop             (head_pop[lane]),
-      .offer_pending   (offer_pending[lane]),
-      .offer_crossing  (offer_crossing[lane]),
-      .late_discard    (late_discard[lane])
+      .clk              (core_clk),
+      .rst_n            (core_rst_n),
+      .core_in_reset    (lane_core_in_reset[lane]),
+      .slot_valid       (slot_valid[lane]),
+      .slot_data        (slot_data[lane]),
+      .slot_ready       (slot_ready[lane]),
+      .window_open      (window_open),
+      .window_crossing  (window_crossing),
+      .window_write     (window_write),
+      .opening_crossing (opening_crossing),
+      .head_available   (head_available[lane]),
+      .head_data        (head_data[lane]),
+      .head_loading     (head_loading[lane]),
+      .head_match       (head_match[lane]),
+      .head_has_hits    (head_has_hits[lane]),
+      .head_one_word    (head_one_word[lane]),
+      .pop              (head_pop[lane]),
+      .offer_pending    (offer_pending[lane]),
+      .offer_crossing   (offer_crossing[lane]),
+      .late_discard     (late_discard[lane])
     );
 
     assign records_late[lane] = {1'b0, late_discard[lane]} + {1'b0, stale_discard[lane]};
@@ -233,9 +242,14 @@ module bxa_top (
     .lane_core_in_reset (lane_core_in_reset),
     .window_open        (window_open),
     .window_crossing    (window_crossing),
+    .window_write       (window_write),
+    .opening_crossing   (opening_crossing),
     .head_available     (head_available),
     .head_data          (head_data),
     .head_loading       (head_loading),
+    .head_match         (head_match),
+    .head_has_hits      (head_has_hits),
+    .head_one_word      (head_one_word),
     .offer_pending      (offer_pending),
     .offer_crossing     (offer_crossing),
     .pop                (head_pop),
diff --git a/rtl/bxa_top_assembly_engine.sv b/rtl/bxa_top_assembly_engine.sv
index fc0626d..eeef5a9 100644
--- a/rtl/bxa_top_assembly_engine.sv
+++ b/rtl/bxa_top_assembly_engine.sv
@@ -5,11 +5,12 @@ module bxa_top_assembly_engine (
 
   // Window to build, from the window table
   input  logic        start,
-  input  logic [2:0]  start_entry,
+  input  logic [3:0]  start_entry,
   input  logic [11:0] start_crossing,
   input  logic        window_ended,
   input  logic [3:0]  window_reset_seen,
   input  logic        window_after_loss,
+  input  logic        self_match,
   input  logic        later_match,
   input  logic        lane_free,
 
@@ -17,6 +18,8 @@ module bxa_top_assembly_engine (
   input  logic        head_available [4],
   input  logic [63:0] head_data [4],
   input  logic        head_loading [4],
+  input  logic        head_has_hits [4],
+  input  logic        head_one_word [4],
   input  logic        offer_pending [4],
   input  logic [11:0] offer_crossing [4],
   output logic        pop,
@@ -26,9 +29,9 @@ module bxa_top_assembly_engine (
   output logic        busy,
   output logic        in_lanes,
   output logic [1:0]  lane,
-  output logic [2:0]  entry,
+  output logic [3:0]  entry,
   output logic        finish,
-  output logic [2:0]  finish_entry,
+  output logic [3:0]  finish_entry,
 
   // Event queue, which takes a closing event's last hit word and header together
   output logic        write_valid,
@@ -58,16 +61,14 @@ module bxa_top_assembly_engine (
 
   // Event waiting for its closing words to enter the queue
   logic          close_valid;
-  logic [2:0]    close_entry;
+  logic [3:0]    close_entry;
   logic          close_flush;
   logic [31:0]   close_item;
   logic [63:0]   close_word;
 
   logic [61:0]   head;
-  logic [11:0]   record_crossing;
   logic [5:0]    record_count;
   logic [3:0]    record_flags;
-  logic          self_match;
   logic          pending_here;
   logic          look;
   logic          take_first;
@@ -98,13 +99,12 @@ module bxa_top_assembly_engine (
   logic [3:0]    flagged_next;
   event_header_t event_header;
 
-  // Look at the head of the current lane
-  assign head            = head_data[lane][61:0];
-  assign record_crossing = head[31:20];
-  assign record_count    = head[19:14];
-  assign record_flags    = head[13:10];
-  assign self_match      = (record_crossing == crossing);
-  assign pending_here    = offer_pending[lane] && (offer_crossing[lane] == crossing);
+  // Look at the head of the current lane. Its match with this window and the size of its
+  // record come from registers beside the FIFO.
+  assign head         = head_data[lane][61:0];
+  assign record_count = head[19:14];
+  assign record_flags = head[13:10];
+  assign pending_here = offer_pending[lane] && (offer_crossing[lane] == crossing);
 
   // Decide on the lane: take, discard, skip or wait. The last lane waits while the
   // previous event's closing words are still held.
@@ -122,7 +122,7 @@ module bxa_top_assembly_engine (
   always_comb begin
     item_count = 2'd0;
     if (take_first) begin
-      item_count = (record_count != 6'd0) ? 2'd1 : 2'd0;
+      item_count = head_has_hits[lane] ? 2'd1 : 2'd0;
     end else if (next_word && record_take) begin
       item_count = (last_word && count_even) ? 2'd1 : 2'd2;
     end
@@ -149,7 +149,7 @@ module bxa_top_assembly_engine (
   // Hit words wait behind the previous event's closing words
   assign consume  = take_first || discard_first || next_word;
   assign pop      = consume && (!emit || (write_ready && !close_valid));
-  assign lane_end = skip_lane || (pop && take_first && (record_count[5:1] == 5'd0)) || (pop && next_word && record_take && last_word);
+  assign lane_end = skip_lane || (pop && take_first && head_one_word[lane]) || (pop && next_word && record_take && last_word);
   assign closing  = lane_end && (lane == 2'd3);
 
   assign stale_discard = pop && discard_first;
