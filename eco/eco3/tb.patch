diff --git a/tb/bxa_tb_breaks.svh b/tb/bxa_tb_breaks.svh
index 86add26..7b9df67 100644
--- a/tb/bxa_tb_breaks.svh
+++ b/tb/bxa_tb_breaks.svh
@@ -357,6 +357,68 @@
     if (!value[0]) report_error($sformatf("lane %0d: STATE %h, aligner not locked again after three headers in sequence", lane, value));
   endtask
 
+  // Break a locked lane for several words between two of its headers
+  // Each break starts at the first hit word of a frame and ends with that frame's last word,
+  // so no header is lost. The next header continues the numbering, so the aligner must lock
+  // again at once and keep every hit of the frames behind it.
+  task automatic relock_checks(int lane);
+    int words [3] = '{3, 2, 3};
+    int fillers [3] = '{0, 2, 5};
+    int broken [3];
+    int losses_before, unlocked_before;
+    bit [31:0] losses_mark, unlocked_mark, value;
+    cycle_limit += 4 * 160;
+
+    // Quiet the lane and follow its aligner
+    lane_count[lane] = 0;
+    wait_crossings(int'($ceil(lane_skew[lane])) + 10);
+    lane_skew[lane] = 1.0;
+    plain_calibration(lane);
+    aligner_locked[lane] = 1'b1;
+    aligner_primed[lane] = 1'b0;
+    aligner_followed[lane] = 1'b1;
+    break_traffic[lane] = 1'b1;
+    break_least[lane] = 1;
+    $display("bench: lane %0d relock checks, up to three hit words a crossing, fields unique, from crossing %0d", lane, crossing + 1);
+    wait_crossings(12);
+
+    // Lose the hit words of one frame, 3 to 8 words with fillers
+    foreach (words[i]) begin
+      losses_before = losses_expected[lane];
+      unlocked_before = unlocked_expected[lane];
+      lane_read(lane, LANE_LOCK_LOSSES, losses_mark);
+      lane_read(lane, LANE_UNLOCKED_HITS, unlocked_mark);
+      lose_words(lane, words[i], 1, words[i] + fillers[i], fillers[i]);
+      broken[i] = crossing;
+      wait_crossings(12);
+      lane_read(lane, LANE_LOCK_LOSSES, value);
+      $display("bench: lane %0d break of %0d words without a header: LOCK_LOSSES rose by %0d, expected %0d", lane, words[i] + fillers[i], value - losses_mark, losses_expected[lane] - losses_before);
+      if (losses_expected[lane] - losses_before != 1) report_error($sformatf("lane %0d: the break of crossing %0d was not seen at the pins as one loss of lock", lane, crossing_number[broken[i]]));
+      if (int'(value - losses_mark) != 1) report_error($sformatf("lane %0d: LOCK_LOSSES rose by %0d at a break of %0d words in the frame of crossing %0d, expected 1", lane, value - losses_mark, words[i] + fillers[i], crossing_number[broken[i]]));
+      lane_read(lane, LANE_UNLOCKED_HITS, value);
+      if (unlocked_expected[lane] != unlocked_before) report_error($sformatf("lane %0d: hits of crossing %0d reached the pins before the next header", lane, crossing_number[broken[i]]));
+      if (value != unlocked_mark) report_error($sformatf("lane %0d: UNLOCKED_HITS rose by %0d after a break of %0d words that lost no header, expected 0", lane, value - unlocked_mark, words[i] + fillers[i]));
+      lane_read(lane, LANE_STATE, value);
+      if (!value[0]) report_error($sformatf("lane %0d: STATE %h, aligner not locked 12 crossings after the break", lane, value));
+    end
+    aligner_followed[lane] = 1'b0;
+    break_least[lane] = 0;
+    break_traffic[lane] = 1'b0;
+    lane_count[lane] = -1;
+    wait_crossings(24);
+
+    // Check that the three frames after each break reached their own records in full
+    foreach (broken[i]) begin
+      for (int k = broken[i] + 1; k <= broken[i] + 3; k++) begin
+        int key = k * LANES + lane;
+        Slot slot = slot_of(k, lane);
+        if (!event_late.exists(key)) report_error($sformatf("lane %0d: no event for crossing %0d after the break", lane, crossing_number[k]));
+        else if (event_late[key] || event_hits[key] != slot.hits.size()) report_error($sformatf("event %0d: lane %0d late %0d with %0d hits after a break without a header, %0d sent", crossing_number[k], lane, event_late[key], event_hits[key], slot.hits.size()));
+        else $display("bench: event %0d carries all %0d hits of lane %0d after the break", crossing_number[k], event_hits[key], lane);
+      end
+    end
+  endtask
+
   task automatic run_lane_break();
     bring_up();
     start_traffic();
diff --git a/tb/bxa_tb_checker.svh b/tb/bxa_tb_checker.svh
index 107cc25..ac9d9fe 100644
--- a/tb/bxa_tb_checker.svh
+++ b/tb/bxa_tb_checker.svh
@@ -117,6 +117,7 @@
   int lost_in_dropped [LANES] = '{0, 0, 0, 0};
   int flagged_events [LANES] = '{0, 0, 0, 0};
   bit event_late [int];
+  bit event_overload [int];
   bit [3:0] late_by_number [int];
   bit event_flagged [int];
   int event_hits [int];
@@ -221,6 +222,7 @@
       return;
     end
     event_seen[k] = 1'b1;
+    event_overload[k] = overload;
     if (crossing - k > event_lag_most) event_lag_most = crossing - k;
     if (last_event[queue] >= 0 && k <= last_event[queue]) report_error($sformatf("up%0d event %0d after event %0d, out of crossing order", queue, number, crossing_number[last_event[queue]]));
     missing = 0;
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
index be5b14e..6f6bc02 100644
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
@@ -699,6 +706,7 @@
     rx_reset(2);
     rx_reset_again(3);
     lane_break_checks(0);
+    relock_checks(3);
     core_reset_records(1);
   endtask
 
@@ -850,6 +858,7 @@
     // Check that long records and bank bursts make no record late
     link_follow_checks(1);
     bank_burst_checks(8);
+    bank_burst_checks(8, 1'b1);
 
     // Check full write queues and read-outs queued in one bank
     queue_depth_checks(2);
@@ -864,6 +873,10 @@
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
@@ -874,13 +887,14 @@
     // Fill the window table, then load the queues just below the aggregate rate
     window_table_checks(24);
     window_limit_checks(1);
-    random_rate_checks(4, 1000);
+    random_rate_checks(4, 1000, rate_seed);
 
     default_mode = MODE_LOOSE;
     overload_allowed = 1'b1;
     records_may_be_late = 1'b1;
     top_late_allowed = 1'b1;
     drain_crossings = 160;
+    lost_window_checks();
     reg_write(REG_EVENTS0, 32'h0);
     events_counted[0] = 0;
     reg_write(REG_EVENTS0 + 16'd1, 32'h0);
@@ -1023,26 +1037,32 @@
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
index f9a9f69..f65cb95 100644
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
@@ -338,6 +351,92 @@
     resume_lanes();
   endtask
 
+  // Lose windows at a full window table and check which events carry overload
+  // Crossings of 53 hits in every other crossing keep one engine busy long after each window
+  // ends, so the table of sixteen fills and windows that open then are dropped. Each dropped
+  // window flags the next event of its own queue in crossing order. The events of the windows
+  // already in the table come earlier in that queue and must not carry the flag. The burst
+  // grows, and last becomes 64 hits, until a window is lost. Seven bursts end before the
+  // first heavy slot closes, so writes and read-outs never meet in a bank.
+  task automatic lost_window_checks();
+    int bursts [4] = '{3, 5, 7, 7};
+    int splits [2][LANES][2] = '{'{'{7, 7}, '{7, 6}, '{7, 6}, '{7, 6}}, '{'{8, 8}, '{8, 8}, '{8, 8}, '{8, 8}}};
+    int first, last, lost, flagged, in_table, split;
+    int index [LANES];
+    bit in_table_seen [int];
+    bit [31:0] late_before [LANES];
+    bit [31:0] dropped_before [2];
+    bit [31:0] value;
+    lost = 0;
+    cycle_limit += 4 * 4 * 130;
+    foreach (bursts[attempt]) begin
+      quiet_lanes();
+      for (int queue = 0; queue < 2; queue++) reg_read(REG_DROPPED0 + 16'(queue), dropped_before[queue]);
+      for (int lane = 0; lane < LANES; lane++) reg_read(REG_LATE0 + 16'(lane), late_before[lane]);
+      for (int lane = 0; lane < LANES; lane++) index[lane] = add_disturbance(lane, crossing - 16, MAX_CROSSINGS - 1, MODE_SUBSET);
+      first = crossing + 1;
+      split = (attempt < 3) ? 0 : 1;
+      $display("bench: lost windows, %0d hits in every other crossing, %0d times from crossing %0d", split ? 64 : 53, bursts[attempt], first);
+
+      // Send the heavy crossings, lanes rotated
+      for (int step = 0; step < 2 * bursts[attempt]; step++) begin
+        if (step % 2 == 0) begin
+          for (int position = 0; position < LANES; position++) limit_record((position + step / 2) % LANES, splits[split][position][0], splits[split][position][1]);
+        end
+        @(strobe_edge);
+      end
+      last = crossing;
+      wait_crossings(70);
+      for (int lane = 0; lane < LANES; lane++) end_disturbance(index[lane], last + 4);
+      for (int queue = 0; queue < 2; queue++) begin
+        reg_read(REG_DROPPED0 + 16'(queue), value);
+        lost += int'(value - dropped_before[queue]);
+        $display("bench: lost windows, DROPPED%0d rose by %0d", queue, value - dropped_before[queue]);
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        reg_read(REG_LATE0 + 16'(lane), value);
+        $display("bench: lost windows, LATE%0d rose by %0d", lane, value - late_before[lane]);
+      end
+      if (lost > 0) break;
+    end
+    resume_lanes();
+    if (lost == 0) begin
+      report_error("lost windows: no window was dropped, so the overload bit of a lost window went unchecked");
+      return;
+    end
+
+    // Walk each queue in crossing order and match overload to the events missing before it
+    flagged = 0;
+    in_table = 0;
+    for (int queue = 0; queue < 2; queue++) begin
+      int missing = 0;
+      for (int k = first; k <= crossing - 36; k++) begin
+        if ((crossing_number[k] & 1) != queue) continue;
+        if (!event_seen.exists(k)) begin
+          missing++;
+          continue;
+        end
+        if (event_overload[k] != (missing > 0)) report_error($sformatf("lost windows: up%0d event %0d has overload %0d, %0d events of its queue missing since the one before", queue, crossing_number[k], event_overload[k], missing));
+        if (missing > 0) flagged++;
+        missing = 0;
+      end
+    end
+
+    // Count the events that were still in the table when a window was lost
+    for (int k = first; k <= crossing - 36; k++) begin
+      if (event_seen.exists(k)) continue;
+      for (int older = k - 16; older < k; older += 2) begin
+        if (older >= first && event_seen.exists(older) && !in_table_seen.exists(older)) begin
+          in_table_seen[older] = 1'b1;
+          in_table++;
+        end
+      end
+    end
+    $display("bench: lost windows: %0d events dropped, %0d events flagged after them, %0d events of the same queues that were in the table at a loss", lost, flagged, in_table);
+    if (flagged == 0) report_error("lost windows: no event carried overload after the dropped windows");
+    if (in_table == 0) report_error("lost windows: no event of a window in the full table was seen");
+  endtask
+
   task automatic run_window_table();
     records_on_time = 1'b1;
     bring_up();
@@ -369,6 +468,7 @@
     bring_up();
     start_traffic();
     bank_burst_checks(8);
+    bank_burst_checks(8, 1'b1);
   endtask
 
   task automatic run_random_rate();
@@ -383,27 +483,32 @@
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
