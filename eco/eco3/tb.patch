diff --git a/tb/bxa_tb_model.svh b/tb/bxa_tb_model.svh
index 7bca147..16a2ae4 100644
--- a/tb/bxa_tb_model.svh
+++ b/tb/bxa_tb_model.svh
@@ -378,8 +378,6 @@
     int words;
     bit full;
     bit independent;
-    int half_banks [2][$];
-    bit doubled = 1'b0;
 
     frame.crossing = k;
     frame.due = $realtime + lane_skew[lane] * 4.0 * period_ns;
@@ -401,22 +399,13 @@
       for (int bank = 0; bank < banks; bank++) order.push_back(bank);
       order.shuffle();
       // Spread the hits evenly over the banks, or at random where arrivals are independent
-      // A write queue of four absorbs a word with both hits for its bank, but not a run of
-      // such words, so an independent frame carries at most one of them.
       independent = !full && lane_count[lane] < 0 && poisson_mean[lane] > 0.0;
       for (int i = 0; i < count; i++) begin
         int half = (random_half[lane] >= 0) ? random_half[lane] : (i % 2);
         int bank = order[i % banks];
         if (independent) begin
-          int position;
           half = random_below(2);
           bank = random_below(banks);
-          position = half ? half_banks[1].size() : half_banks[0].size();
-          if (position < half_banks[1 - half].size() && half_banks[1 - half][position] == bank) begin
-            if (doubled) bank = (bank + 1 + random_below(banks - 1)) % banks;
-            else doubled = 1'b1;
-          end
-          half_banks[half].push_back(bank);
         end
         chosen.push_back(pick_hit(lane, bank, half));
       end
diff --git a/tb/bxa_tb_runs.svh b/tb/bxa_tb_runs.svh
index be5b14e..e33ce62 100644
--- a/tb/bxa_tb_runs.svh
+++ b/tb/bxa_tb_runs.svh
@@ -353,6 +353,10 @@
     int load_from;
     int load_items;
     bit [31:0] first, second;
+
+    // Seed 42 gives lane 0 paired words close enough together to overrun a write queue of four
+    int rate_seed = 42;
+    void'($value$plusargs("seed=%d", rate_seed));
     for (int lane = 0; lane < LANES; lane++) lane_rate[lane] = 0.15;
     bring_up();
 
@@ -399,6 +403,9 @@
     $display("bench: the event queues carried %0.2f items per crossing, %0.0f%% of the 8 that they pass",
              real'(items_carried - load_items) / real'(crossing - load_from), 12.5 * real'(items_carried - load_items) / real'(crossing - load_from));
     wait_crossings(10);
+
+    // Run each lane in turn at the lane rate with independent arrivals
+    random_rate_checks(4, 1000, rate_seed);
   endtask
 
   // Drift every lane clock a full period
@@ -850,6 +857,7 @@
     // Check that long records and bank bursts make no record late
     link_follow_checks(1);
     bank_burst_checks(8);
+    bank_burst_checks(8, 1'b1);
 
     // Check full write queues and read-outs queued in one bank
     queue_depth_checks(2);
@@ -864,6 +872,10 @@
   task automatic run_overload();
     int surplus;
     int length;
+
+    // Seed 35 gives lanes 0 and 2 paired words close enough together to overrun a write queue of four
+    int rate_seed = 35;
+    void'($value$plusargs("seed=%d", rate_seed));
     for (int lane = 0; lane < LANES; lane++) begin
       lane_rate[lane] = 0.15;
       lane_skew[lane] = 0.5 + real'(random_below(350)) / 100.0;
@@ -874,7 +886,7 @@
     // Fill the window table, then load the queues just below the aggregate rate
     window_table_checks(24);
     window_limit_checks(1);
-    random_rate_checks(4, 1000);
+    random_rate_checks(4, 1000, rate_seed);
 
     default_mode = MODE_LOOSE;
     overload_allowed = 1'b1;
@@ -1023,26 +1035,32 @@
     for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
   endtask
 
-  // Send four words with both halves for one bank, one lane and bank at a time
-  // Two hits a cycle enter the bank's write queue and one leaves, so the queue holds four
-  // hits after the third word and the high half of the fourth finds it full.
+  // Send frames of four and three words with both halves for one bank, one lane and bank at a time
+  // Two hits a cycle enter the bank's write queue and one leaves, and the header of each
+  // frame brings none. The first frame leaves five hits in the queue and the header four,
+  // the second word of the next frame fills all six entries, and the high half of its
+  // third word finds the queue full.
   task automatic queue_bursts();
     for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
     wait_crossings(4);
     for (int bank = 0; bank < banks; bank++) begin
       for (int lane = 0; lane < LANES; lane++) begin
         @(strobe_edge);
-        $display("bench: four words with both halves for bank %0d of lane %0d, crossing %0d", bank, lane, crossing + 1);
-        overflow_word[lane] = 3;
-        for (int i = 0; i < 4; i++) begin
-          int low_pixel = pixel_table[1][bank][i % pixel_table[1][bank].size()];
-          int high_pixel = pixel_table[3][bank][i % pixel_table[3][bank].size()];
-          forced_hits[lane].push_back('{2'd1, 8'(low_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
-          forced_hits[lane].push_back('{2'd3, 8'(high_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
+        $display("bench: frames of four and three words with both halves for bank %0d of lane %0d, crossings %0d and %0d", bank, lane, crossing + 1, crossing + 2);
+        for (int frame = 0; frame < 2; frame++) begin
+          int words = 4 - frame;
+          if (frame == 1) overflow_word[lane] = 2;
+          for (int i = 0; i < words; i++) begin
+            int low_pixel = pixel_table[1][bank][i % pixel_table[1][bank].size()];
+            int high_pixel = pixel_table[3][bank][i % pixel_table[3][bank].size()];
+            forced_hits[lane].push_back('{2'd1, 8'(low_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
+            forced_hits[lane].push_back('{2'd3, 8'(high_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
+          end
+          @(strobe_edge);
         end
+        wait_crossings(8);
       end
     end
-    wait_crossings(4);
     for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
   endtask
 
diff --git a/tb/bxa_tb_windows.svh b/tb/bxa_tb_windows.svh
index f9a9f69..9359643 100644
--- a/tb/bxa_tb_windows.svh
+++ b/tb/bxa_tb_windows.svh
@@ -125,9 +125,10 @@
   endtask
 
   // Send a record of eight hits to bank 0 and hold back its read-out with later hits to that bank
-  // The write wins the bank while its queue holds two or more hits, so frames of hits to
-  // bank 0 that reach the bank as the read-out starts delay its end by about a cycle a hit.
-  task automatic stalled_record(int lane, int frames, int per_frame, output int k);
+  // The read-out wins the bank until three hits wait, and the write from then on, so frames
+  // of hits to bank 0 that reach the bank as the read-out starts delay its end by about a
+  // cycle a hit, less the two that wait in the queue.
+  task automatic stalled_record(int lane, int frames, int per_frame, output int k, input int last_frame = 0);
     for (int i = 0; i < 8; i++) forced_hits[lane].push_back(bank_hit(i % 2, 0, i / 2));
     @(strobe_edge);
     k = crossing;
@@ -136,12 +137,16 @@
       for (int i = 0; i < per_frame; i++) forced_hits[lane].push_back(bank_hit(i % 2, 0, i / 2));
       @(strobe_edge);
     end
+    for (int i = 0; i < last_frame; i++) forced_hits[lane].push_back(bank_hit(i % 2, 0, i / 2));
+    if (last_frame > 0) @(strobe_edge);
   endtask
 
   // Offer records shortly before and shortly after the end of their windows
   // With frames of half a crossing's skew, two frames of eight hits put the record's first
-  // word about 30 cycles into its window of 32, where it is on time, and three frames of
-  // seven put it about 35 cycles in, where it is late. Every other record stays on time.
+  // word about 30 cycles into its window of 32, where it is on time. Three frames of seven
+  // and one of four put it about 38 cycles in, where it is late, and still end the read-out
+  // before the slot reopens. Three frames of seven alone end near the window's end.
+  // Every other record stays on time.
   task automatic window_end_checks(int lane);
     int first, last, k;
     int late_crossing [$];
@@ -162,9 +167,9 @@
     // Offer records after their windows have ended
     top_late_allowed = 1'b1;
     reg_read(REG_LATE0 + 16'(lane), late_before);
-    $display("bench: link_follow, records of lane %0d offered about 35 cycles into their windows, from crossing %0d", lane, crossing + 1);
+    $display("bench: link_follow, records of lane %0d offered about 38 cycles into their windows, from crossing %0d", lane, crossing + 1);
     for (int round = 0; round < 4; round++) begin
-      stalled_record(lane, 3, 7, k);
+      stalled_record(lane, 3, 7, k, 4);
       late_crossing.push_back(k);
       void'(add_disturbance(lane, k, k + 8, MODE_SUBSET));
       wait_crossings(20);
@@ -210,21 +215,25 @@
   // A burst every twelfth crossing reaches its bank as the slot of the burst before it is
   // read out, when the lane's frames arrive within one and a half crossings. The burst's
   // writes then win the bank for six cycles and the read-out ends late in its window.
-  task automatic bank_burst_checks(int bursts);
+  // A paired burst is eight hits as four words of two for the bank. The read-out keeps the
+  // bank for the first two words, so the queue fills all six entries and must lose none.
+  task automatic bank_burst_checks(int bursts, bit paired = 1'b0);
     int first, last;
+    int burst_hits = paired ? 8 : 6;
+    string what = paired ? "bank_burst, paired words" : "bank_burst";
     real skews [4] = '{0.5, 0.75, 1.0, 1.25};
     skews.shuffle();
     for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = skews[lane];
     quiet_lanes();
     mark_counters();
     first = crossing + 1;
-    $display("bench: bank_burst, six hits to one bank of each lane every twelfth crossing, skews %0.2f %0.2f %0.2f %0.2f crossings, from crossing %0d",
-             skews[0], skews[1], skews[2], skews[3], first);
+    $display("bench: %s, %0d hits to one bank of each lane every twelfth crossing, skews %0.2f %0.2f %0.2f %0.2f crossings, from crossing %0d",
+             what, burst_hits, skews[0], skews[1], skews[2], skews[3], first);
     for (int step = 0; step < 12 * bursts; step++) begin
       for (int lane = 0; lane < LANES; lane++) begin
         int bank = lane % banks;
         if ((step + 12 - 3 * lane) % 12 == 0) begin
-          for (int i = 0; i < 6; i++) forced_hits[lane].push_back(bank_hit(i % 2, bank, i / 2));
+          for (int i = 0; i < burst_hits; i++) forced_hits[lane].push_back(bank_hit(paired ? 1 + 2 * (i % 2) : i % 2, bank, i / 2));
         end else if (random_below(2) == 0) begin
           forced_hits[lane].push_back(bank_hit(random_below(2) ? 3 : 1, 1 - bank, random_below(2)));
         end
@@ -233,7 +242,7 @@
     end
     last = crossing;
     wait_crossings(36);
-    check_windows(first, last, "bank_burst");
+    check_windows(first, last, what);
     resume_lanes();
   endtask
 
@@ -241,7 +250,9 @@
   // At 6.5 hits a crossing an event takes four words on average, half a word of it for
   // the odd item, which is all that the event queues pass. Their backlog then grows with
   // the square root of time, so each stretch is followed by quiet crossings in which it drains.
-  task automatic random_rate_checks(int stretches, int crossings);
+  // The stretches draw from their own seed, so a run gives the same arrivals whatever came
+  // before them.
+  task automatic random_rate_checks(int stretches, int crossings, int seed);
     int first, last;
     real skew_before [LANES];
     real rate_before [LANES];
@@ -254,6 +265,8 @@
       skew_before[lane] = lane_skew[lane];
       rate_before[lane] = lane_rate[lane];
     end
+    seed_from_name($sformatf("random_rate stretches seed %0d", seed));
+    $display("bench: random_rate, %0d stretches from seed %0d", stretches, seed);
     for (int stretch = 0; stretch < stretches; stretch++) begin
       int full_lane = stretch % LANES;
       for (int lane = 0; lane < LANES; lane++) begin
@@ -369,6 +382,7 @@
     bring_up();
     start_traffic();
     bank_burst_checks(8);
+    bank_burst_checks(8, 1'b1);
   endtask
 
   task automatic run_random_rate();
@@ -383,27 +397,32 @@
     records_on_time = 1'b1;
     bring_up();
     start_traffic();
-    random_rate_checks(stretches, 1000);
+    random_rate_checks(stretches, 1000, seed);
   endtask
 
-  // Fill each bank's write queue with three words in a row of two hits for that bank
-  // The bank takes one hit a cycle, so the third word leaves all four entries in use
-  // for a cycle. Nothing may be dropped, and the hits and pileup tags must come out whole.
+  // Fill each bank's write queue with frames of four and two words of two hits for that bank
+  // The bank takes one hit a cycle and the header between the frames brings none, so the
+  // last word leaves all six entries in use for a cycle. The bank has no read-out pending,
+  // because its slots are empty for many crossings before each pair. Nothing may be dropped,
+  // and the hits and pileup tags must come out whole.
   task automatic queue_depth_checks(int rounds);
     int first, last;
     quiet_lanes();
     mark_counters();
     first = crossing + 1;
-    $display("bench: queue_depth, three words of two hits for one bank in a row, every lane and bank, from crossing %0d", first);
+    $display("bench: queue_depth, frames of four and two words of two hits for one bank, lanes and banks in turn, from crossing %0d", first);
     for (int round = 0; round < rounds; round++) begin
       for (int bank = 0; bank < banks; bank++) begin
         for (int lane = 0; lane < LANES; lane++) begin
-          for (int i = 0; i < 3; i++) begin
-            forced_hits[lane].push_back(bank_hit(1, bank, i));
-            forced_hits[lane].push_back(bank_hit(3, bank, i));
+          for (int frame = 0; frame < 2; frame++) begin
+            for (int i = 0; i < 4 - 2 * frame; i++) begin
+              forced_hits[lane].push_back(bank_hit(1, bank, i));
+              forced_hits[lane].push_back(bank_hit(3, bank, i));
+            end
+            @(strobe_edge);
           end
+          wait_crossings(10);
         end
-        wait_crossings(3);
       end
     end
     last = crossing;
