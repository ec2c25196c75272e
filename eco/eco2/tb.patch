diff --git a/tb/bxa_tb.sv b/tb/bxa_tb.sv
index be6487e..8ceea77 100644
--- a/tb/bxa_tb.sv
+++ b/tb/bxa_tb.sv
@@ -78,6 +78,8 @@ module bxa_tb;
   `include "bxa_tb_tot.svh"
   `include "bxa_tb_clocking_checks.svh"
   `include "bxa_tb_core_checks.svh"
+  `include "bxa_tb_windows.svh"
+  `include "bxa_tb_breaks.svh"
 
   // Generate the core clock
   // Wait for each edge at its exact time. A fixed half period of 3.1185 ns rounds to the
@@ -165,14 +167,32 @@ module bxa_tb;
     end
 
     always @(posedge rx_clk[lane]) begin
+      bit losing;
       junk = {junk[62:0], junk[63] ^ junk[62] ^ junk[60] ^ junk[59]};
       if (current == null && lane_frames[lane].size() > 0 && $realtime >= lane_frames[lane][0].due) begin
         current = lane_frames[lane].pop_front();
         word_index = 0;
       end
-      if (current != null && lane_lock[lane]) begin
+      if (current != null && phy_loss_due(lane, current.crossing, word_index)) begin
+        phy_loss_left[lane] = phy_loss_length[lane];
+        phy_loss_frame[lane] = -1;
+      end
+
+      // Lose words with rx_lock low, keeping the place in the stream
+      losing = phy_loss_left[lane] > 0;
+      if (losing) begin
+        lane_word_lost(lane, current, word_index);
+        if (current != null) begin
+          word_index++;
+          if (word_index == current.words.size()) current = null;
+        end
+        rx_data[lane] <= junk;
+        rx_valid[lane] <= junk[7];
+        phy_loss_left[lane]--;
+      end else if (current != null && lane_lock[lane]) begin
         rx_data[lane] <= current.words[word_index];
         if (word_index < current.word_id.size()) word_pin_cycle[current.word_id[word_index]] = cycle;
+        lane_word_sent(lane, current, word_index);
         rx_valid[lane] <= 1'b1;
         word_index++;
         if (word_index == current.words.size()) current = null;
@@ -184,7 +204,7 @@ module bxa_tb;
         rx_valid[lane] <= junk[7] & ~lane_lock[lane];
         current = null;
       end
-      rx_lock[lane] <= lane_lock[lane];
+      rx_lock[lane] <= lane_lock[lane] && !losing;
     end
   end
 
diff --git a/tb/bxa_tb_access.svh b/tb/bxa_tb_access.svh
index 8f23766..d0e7358 100644
--- a/tb/bxa_tb_access.svh
+++ b/tb/bxa_tb_access.svh
@@ -17,6 +17,7 @@
   localparam bit [11:0] LANE_RESTARTS = 12'h011;
   localparam bit [11:0] LANE_OVERFLOWS = 12'h012;
   localparam bit [11:0] LANE_UNDERFLOWS = 12'h013;
+  localparam bit [11:0] LANE_LOCK_LOSSES = 12'h014;
   localparam bit [11:0] LANE_UNLOCKED_HITS = 12'h015;
   localparam bit [11:0] LANE_RANGE = 12'h016;
   localparam bit [11:0] LANE_EARLY = 12'h017;
diff --git a/tb/bxa_tb_breaks.svh b/tb/bxa_tb_breaks.svh
new file mode 100644
index 0000000..2c2f1ac
--- /dev/null
+++ b/tb/bxa_tb_breaks.svh
@@ -0,0 +1,297 @@
+// Lane break runs
+
+  // Lose words at the PHY
+  int phy_loss_frame [LANES] = '{-1, -1, -1, -1};
+  int phy_loss_word [LANES] = '{0, 0, 0, 0};
+  int phy_loss_length [LANES] = '{0, 0, 0, 0};
+  int phy_loss_left [LANES] = '{0, 0, 0, 0};
+
+  function automatic bit phy_loss_due(int lane, int k, int index);
+    return phy_loss_left[lane] == 0 && k == phy_loss_frame[lane] && index == phy_loss_word[lane];
+  endfunction
+
+  // Follow each lane's aligner through breaks in its words
+  bit aligner_followed [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  bit aligner_locked [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
+  bit aligner_broken [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  bit aligner_in_break [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  bit aligner_primed [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  int aligner_last [LANES] = '{0, 0, 0, 0};
+  int aligner_run [LANES] = '{0, 0, 0, 0};
+  int unlocked_expected [LANES] = '{0, 0, 0, 0};
+  int losses_expected [LANES] = '{0, 0, 0, 0};
+  int phy_lost_hits [LANES] = '{0, 0, 0, 0};
+
+  // Note where each break starts and ends, in crossings at the pins
+  typedef struct {
+    int lane;
+    int first;
+    int last;
+  } flag_window_t;
+
+  flag_window_t flag_windows [$];
+  int open_window [LANES] = '{-1, -1, -1, -1};
+
+  function automatic bit break_flag_near(int k, int lane);
+    foreach (flag_windows[i]) begin
+      if (flag_windows[i].lane == lane && k >= flag_windows[i].first && k <= flag_windows[i].last) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Take a hit word's hits out of the expected records
+  function automatic int forget_word(int lane, Frame frame, int index, bit counted);
+    int id;
+    int removed = 0;
+    if (index >= frame.word_id.size()) return 0;
+    id = frame.word_id[index];
+    for (int offset = -1; offset <= 1; offset++) begin
+      Slot slot = slot_of(frame.crossing + offset, lane);
+      hit_t kept [$];
+      foreach (slot.hits[i]) begin
+        if (slot.hits[i].word_id == id) begin
+          removed++;
+          slot.per_bank[slot.hits[i].bank]--;
+        end else begin
+          kept.push_back(slot.hits[i]);
+        end
+      end
+      slot.hits = kept;
+    end
+    if (!counted) generated[lane] -= removed;
+    return removed;
+  endfunction
+
+  // Apply a word that the PHY loses with rx_lock low
+  // The first lost word of a run is the break. A locked aligner ends its lock there and
+  // counts one loss, and the flag goes on the record that the lane forms next.
+  function automatic void lane_word_lost(int lane, Frame frame, int index);
+    if (!aligner_followed[lane]) return;
+    if (!aligner_in_break[lane]) begin
+      flag_window_t window;
+      aligner_in_break[lane] = 1'b1;
+      if (aligner_locked[lane]) losses_expected[lane]++;
+      aligner_locked[lane] = 1'b0;
+      aligner_broken[lane] = 1'b1;
+      aligner_run[lane] = 0;
+      window.lane = lane;
+      window.first = crossing - 16;
+      window.last = MAX_CROSSINGS - 1;
+      flag_windows.push_back(window);
+      open_window[lane] = flag_windows.size() - 1;
+    end
+    if (frame != null && index > 0) phy_lost_hits[lane] += forget_word(lane, frame, index, 1'b0);
+  endfunction
+
+  // Apply a word that reaches the buffer
+  // After a break the aligner locks again at a header that continues the last one before
+  // the break, or else at the third header in sequence, and drops the hits in between.
+  function automatic void lane_word_sent(int lane, Frame frame, int index);
+    int number;
+    bit was_locked;
+    if (!aligner_followed[lane]) return;
+    aligner_in_break[lane] = 1'b0;
+    if (index > 0) begin
+      if (!aligner_locked[lane]) unlocked_expected[lane] += forget_word(lane, frame, index, 1'b1);
+      return;
+    end
+    number = crossing_number[frame.crossing];
+    was_locked = aligner_locked[lane];
+    if (!aligner_primed[lane]) begin
+      aligner_primed[lane] = 1'b1;
+    end else if (aligner_locked[lane]) begin
+      if (number != ((aligner_last[lane] + 1) & 4095)) begin
+        losses_expected[lane]++;
+        aligner_locked[lane] = 1'b0;
+        aligner_run[lane] = 1;
+      end
+    end else if (aligner_broken[lane] && number == ((aligner_last[lane] + 1) & 4095)) begin
+      aligner_locked[lane] = 1'b1;
+    end else begin
+      aligner_run[lane] = (aligner_run[lane] > 0 && number == ((aligner_last[lane] + 1) & 4095)) ? aligner_run[lane] + 1 : 1;
+      if (aligner_run[lane] == 3) aligner_locked[lane] = 1'b1;
+    end
+    if (aligner_locked[lane] && !was_locked && open_window[lane] >= 0) begin
+      flag_windows[open_window[lane]].last = crossing - 10;
+      open_window[lane] = -1;
+    end
+    aligner_broken[lane] = 1'b0;
+    aligner_last[lane] = number;
+  endfunction
+
+  // Plan a lane's own traffic, up to three hit words a crossing, with fields never repeated
+  bit break_traffic [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  int break_words [LANES] = '{-1, -1, -1, -1};
+  int break_least [LANES] = '{0, 0, 0, 0};
+  bit break_used [int];
+
+  function automatic raw_hit_t unique_hit(int lane, int half);
+    raw_hit_t hit;
+    int key;
+    hit.chip = 2'(2 * half + random_below(2));
+    hit.pixel = 8'(pixel_table[hit.chip][random_below(banks)][random_below(PIXELS_PER_BANK)]);
+    hit.tot = 9'(random_below(512));
+    do begin
+      hit.toa = 10'(random_below(1024));
+      key = int'({lane[1:0], hit.chip, hit.pixel, hit.toa, hit.tot});
+    end while (break_used.exists(key));
+    break_used[key] = 1'b1;
+    return hit;
+  endfunction
+
+  function automatic void plan_break_hits(int lane);
+    int words = break_words[lane];
+    int low, high;
+    int pick;
+    if (!break_traffic[lane]) return;
+    break_words[lane] = -1;
+    if (words < 0) begin
+      pick = random_below(10);
+      words = (pick < 3) ? 0 : (pick < 7) ? 1 : (pick < 9) ? 2 : 3;
+      if (words < break_least[lane]) words = break_least[lane];
+    end
+    if (random_below(2) == 0) begin
+      low = words;
+      high = random_below(words + 1);
+    end else begin
+      high = words;
+      low = random_below(words + 1);
+    end
+    for (int i = 0; i < low; i++) forced_hits[lane].push_back(unique_hit(lane, 0));
+    for (int i = 0; i < high; i++) forced_hits[lane].push_back(unique_hit(lane, 1));
+  endfunction
+
+  // Load calibration that keeps every hit in its own crossing
+  task automatic plain_calibration(int lane);
+    for (int chip = 0; chip < 4; chip++) begin
+      for (int bank = 0; bank < banks; bank++) begin
+        for (int i = 0; i < pixel_table[chip][bank].size(); i++) write_calibration(lane, chip, pixel_table[chip][bank][i], 0, 0);
+      end
+    end
+  endtask
+
+  // Lose words of a chosen frame from a chosen word on, with rx_lock low
+  task automatic lose_words(int lane, int words, int from_word, int length, int fillers = 0);
+    break_words[lane] = words;
+    if (fillers > 0) begin
+      filler_after[lane] = 0;
+      filler_words[lane] = fillers;
+    end
+    @(strobe_edge);
+    phy_loss_frame[lane] = crossing;
+    phy_loss_word[lane] = from_word;
+    phy_loss_length[lane] = length;
+    $display("bench: lane %0d loses %0d words from word %0d of the frame of crossing %0d (%0d hit words%s)", lane, length, from_word, crossing_number[crossing], words,
+             fillers > 0 ? $sformatf(", %0d filler words after the first", fillers) : "");
+  endtask
+
+  // Poll STATE while a long break leaves the aligner unlocked
+  task automatic watch_lock(int lane, int cycles, output int unlocked_reads, output int reads);
+    bit [31:0] value;
+    int stop_at = cycle + cycles;
+    unlocked_reads = 0;
+    reads = 0;
+    while (cycle < stop_at) begin
+      lane_read(lane, LANE_STATE, value);
+      reads++;
+      if (!value[0]) unlocked_reads++;
+    end
+  endtask
+
+  // Break one lane's words with rx_lock low, then with an rx soft reset
+  task automatic lane_break_checks(int lane);
+    int words [8] = '{3, 3, 3, 3, 2, 3, 3, 2};
+    int from_word [8] = '{1, 0, 2, 2, 1, 0, 3, 1};
+    int length [8] = '{3, 3, 6, 3, 12, 4, 9, 5};
+    int fillers [8] = '{0, 0, 0, 3, 0, 0, 0, 0};
+    int first_window;
+    int unlocked_reads, reads;
+    int losses_before, unlocked_before, lost_before, requested, cleared_at, sent_before, index;
+    bit [31:0] losses_mark, unlocked_mark, restarts_mark, value;
+    cycle_limit += 4000;
+
+    // Quiet the lane and give it calibration without carries
+    lane_count[lane] = 0;
+    wait_crossings(int'($ceil(lane_skew[lane])) + 10);
+    lane_skew[lane] = 1.0;
+    plain_calibration(lane);
+    lane_read(lane, LANE_LOCK_LOSSES, losses_mark);
+    lane_read(lane, LANE_UNLOCKED_HITS, unlocked_mark);
+    losses_before = losses_expected[lane];
+    unlocked_before = unlocked_expected[lane];
+    lost_before = phy_lost_hits[lane];
+    aligner_locked[lane] = 1'b1;
+    aligner_primed[lane] = 1'b0;
+    aligner_followed[lane] = 1'b1;
+    first_window = flag_windows.size();
+    break_traffic[lane] = 1'b1;
+    $display("bench: lane %0d sends up to three hit words a crossing, fields unique, from crossing %0d", lane, crossing + 1);
+    wait_crossings(12);
+
+    // Break the words eight times, 3 to 12 words each
+    for (int i = 0; i < 8; i++) begin
+      lose_words(lane, words[i], from_word[i], length[i], fillers[i]);
+      if (i == 4) begin
+        watch_lock(lane, 48, unlocked_reads, reads);
+        $display("bench: lane %0d STATE showed the aligner unlocked in %0d of %0d reads during the break", lane, unlocked_reads, reads);
+        if (unlocked_reads == 0) report_error($sformatf("lane %0d: STATE bit 0 never fell in %0d reads during a break of %0d words", lane, reads, length[i]));
+      end
+      wait_crossings(12);
+    end
+    wait_crossings(20);
+
+    // Check the counts and flags of the breaks
+    lane_read(lane, LANE_LOCK_LOSSES, value);
+    $display("bench: lane %0d after 8 breaks: LOCK_LOSSES rose by %0d, expected %0d", lane, value - losses_mark, losses_expected[lane] - losses_before);
+    if (int'(value - losses_mark) != losses_expected[lane] - losses_before) report_error($sformatf("lane %0d: LOCK_LOSSES rose by %0d in 8 breaks of a locked lane, expected %0d", lane, value - losses_mark, losses_expected[lane] - losses_before));
+    lane_read(lane, LANE_UNLOCKED_HITS, value);
+    $display("bench: lane %0d: UNLOCKED_HITS rose by %0d, expected %0d; %0d hits lost with the words", lane, value - unlocked_mark, unlocked_expected[lane] - unlocked_before, phy_lost_hits[lane] - lost_before);
+    if (int'(value - unlocked_mark) != unlocked_expected[lane] - unlocked_before) report_error($sformatf("lane %0d: UNLOCKED_HITS rose by %0d after 8 breaks, expected %0d hits dropped before the aligner locked again", lane, value - unlocked_mark, unlocked_expected[lane] - unlocked_before));
+    lane_read(lane, LANE_STATE, value);
+    if (!value[0]) report_error($sformatf("lane %0d: STATE %h, aligner not locked after the breaks", lane, value));
+    if (flag_windows.size() - first_window != 8) report_error($sformatf("lane %0d: %0d breaks seen at the pins, 8 planned", lane, flag_windows.size() - first_window));
+    for (int i = first_window; i < flag_windows.size(); i++) begin
+      bit found = 1'b0;
+      int first = flag_windows[i].first;
+      for (int k = first; k <= first + 6; k++) if (event_flagged.exists(k * LANES + lane) && event_flagged[k * LANES + lane]) found = 1'b1;
+      if (!found) report_error($sformatf("lane %0d: none of the records of crossings %0d to %0d flagged after the break at crossing %0d", lane, crossing_number[first], crossing_number[first + 6], crossing_number[first + 16]));
+    end
+
+    // Request an rx soft reset in dense traffic
+    // Which words the reset loses is not seen from the pins, so these crossings are checked as subsets.
+    aligner_followed[lane] = 1'b0;
+    break_least[lane] = 1;
+    lane_read(lane, LANE_LOCK_LOSSES, losses_mark);
+    lane_read(lane, LANE_UNLOCKED_HITS, unlocked_mark);
+    lane_read(lane, LANE_RESTARTS, restarts_mark);
+    wait_crossings(4);
+    requested = crossing;
+    sent_before = generated[lane];
+    index = add_disturbance(lane, requested - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
+    account_lane[lane] = 1'b0;
+    $display("bench: rx soft reset of lane %0d requested and dropped at crossing %0d", lane, crossing_number[crossing]);
+    cfg_access_now(1'b1, REG_LANE_RESET, 32'h1 << lane, value);
+    cfg_access_now(1'b1, REG_LANE_RESET, 32'h0, value);
+    wait_status(32'h1 << lane, 1'b0, cleared_at);
+    wait_crossings(8);
+    break_least[lane] = 0;
+    end_disturbance(index, cleared_at + 12);
+    wait_crossings(24);
+    lane_read(lane, LANE_LOCK_LOSSES, value);
+    if (value - losses_mark != 1) report_error($sformatf("lane %0d: LOCK_LOSSES rose by %0d at an rx soft reset of the locked lane, expected 1", lane, value - losses_mark));
+    lane_read(lane, LANE_RESTARTS, value);
+    if (value - restarts_mark != 1) report_error($sformatf("lane %0d: RESTARTS rose by %0d at one rx soft reset, expected 1", lane, value - restarts_mark));
+    lane_read(lane, LANE_UNLOCKED_HITS, value);
+    $display("bench: lane %0d rx soft reset: UNLOCKED_HITS rose by %0d of %0d hits sent meanwhile", lane, value - unlocked_mark, generated[lane] - sent_before);
+    if (value - unlocked_mark < 2) report_error($sformatf("lane %0d: UNLOCKED_HITS rose by %0d after an rx soft reset, though two frames of hits precede the third header", lane, value - unlocked_mark));
+    if (int'(value - unlocked_mark) > generated[lane] - sent_before) report_error($sformatf("lane %0d: UNLOCKED_HITS rose by %0d, more than the %0d hits sent", lane, value - unlocked_mark, generated[lane] - sent_before));
+    break_traffic[lane] = 1'b0;
+    lane_count[lane] = -1;
+  endtask
+
+  task automatic run_lane_break();
+    bring_up();
+    start_traffic();
+    wait_crossings(20);
+    lane_break_checks(0);
+  endtask
diff --git a/tb/bxa_tb_checker.svh b/tb/bxa_tb_checker.svh
index 0d90486..107cc25 100644
--- a/tb/bxa_tb_checker.svh
+++ b/tb/bxa_tb_checker.svh
@@ -105,6 +105,7 @@
   int events_counted [2] = '{0, 0};
   int dropped_seen [2] = '{0, 0};
   int events_checked = 0;
+  int event_lag_most = 0;
   int items_carried = 0;
   int hits_checked = 0;
   bit silence_check = 1'b0;
@@ -220,6 +221,7 @@
       return;
     end
     event_seen[k] = 1'b1;
+    if (crossing - k > event_lag_most) event_lag_most = crossing - k;
     if (last_event[queue] >= 0 && k <= last_event[queue]) report_error($sformatf("up%0d event %0d after event %0d, out of crossing order", queue, number, crossing_number[last_event[queue]]));
     missing = 0;
     if (last_event[queue] >= 0) begin
@@ -284,7 +286,7 @@
       end
       default: begin
         if (late) report_error($sformatf("event %0d: lane %0d flagged late", number, lane));
-        if (flagged && !drop_flag_near(k, lane) && !full_slot.exists(k * LANES + lane)) report_error($sformatf("event %0d: lane %0d flagged", number, lane));
+        if (flagged && !drop_flag_near(k, lane) && !break_flag_near(k, lane) && !full_slot.exists(k * LANES + lane)) report_error($sformatf("event %0d: lane %0d flagged", number, lane));
         if (!flagged && full_slot.exists(k * LANES + lane)) report_error($sformatf("event %0d: lane %0d not flagged after a hit was refused at a full slot", number, lane));
         exact = 1'b1;
       end
@@ -376,6 +378,15 @@
     foreach (got[i]) $display("  received lane %0d chip %0d pixel %0d time %0d tot %0d pileup %0d", got[i][31:30], got[i][29:28], got[i][27:20], got[i][19:10], got[i][9:1], got[i][0]);
   endfunction
 
+  // Count the required events not seen yet
+  function automatic int absent_events(int last);
+    int absent = 0;
+    for (int k = first_strict; k <= last; k++) begin
+      if (is_required(k) && !event_seen.exists(k) && !event_dropped.exists(k)) absent++;
+    end
+    return absent;
+  endfunction
+
   // Check that every required event has left
   function automatic void check_all_events_left(int last);
     int absent = 0;
diff --git a/tb/bxa_tb_model.svh b/tb/bxa_tb_model.svh
index 5733dc5..7bca147 100644
--- a/tb/bxa_tb_model.svh
+++ b/tb/bxa_tb_model.svh
@@ -59,6 +59,18 @@
     return real'(random_word() % 1000000) < probability * 1000000.0;
   endfunction
 
+  // Draw a count of independent arrivals with a given mean
+  function automatic int poisson_count(real mean);
+    real limit = $exp(-mean);
+    real product = 1.0;
+    int count = -1;
+    do begin
+      count++;
+      product *= real'(random_word()) / 4294967296.0;
+    end while (product > limit);
+    return count;
+  endfunction
+
   function automatic void seed_from_name(string name);
     for (int i = 0; i < name.len(); i++) begin
       random_state = random_state * 64'd1099511628211 + 64'(name[i]);
@@ -86,6 +98,7 @@
   int group_of [4][256];
   int random_half [LANES] = '{-1, -1, -1, -1};
   int lane_count [LANES] = '{-1, -1, -1, -1};
+  real poisson_mean [LANES] = '{0.0, 0.0, 0.0, 0.0};
   real filler_chance = 0.1;
   int hits_from = MAX_CROSSINGS;
   int hits_until = MAX_CROSSINGS;
@@ -364,6 +377,9 @@
     int order [$];
     int words;
     bit full;
+    bit independent;
+    int half_banks [2][$];
+    bit doubled = 1'b0;
 
     frame.crossing = k;
     frame.due = $realtime + lane_skew[lane] * 4.0 * period_ns;
@@ -376,17 +392,35 @@
         count = banks;
       end else if (lane_count[lane] >= 0) begin
         count = lane_count[lane];
+      end else if (poisson_mean[lane] > 0.0) begin
+        count = poisson_count(poisson_mean[lane]);
       end else begin
         count = 0;
         for (int trial = 0; trial < 4; trial++) if (random_chance(lane_rate[lane])) count++;
       end
       for (int bank = 0; bank < banks; bank++) order.push_back(bank);
       order.shuffle();
+      // Spread the hits evenly over the banks, or at random where arrivals are independent
+      // A write queue of four absorbs a word with both hits for its bank, but not a run of
+      // such words, so an independent frame carries at most one of them.
+      independent = !full && lane_count[lane] < 0 && poisson_mean[lane] > 0.0;
       for (int i = 0; i < count; i++) begin
         int half = (random_half[lane] >= 0) ? random_half[lane] : (i % 2);
         int bank = order[i % banks];
+        if (independent) begin
+          int position;
+          half = random_below(2);
+          bank = random_below(banks);
+          position = half ? half_banks[1].size() : half_banks[0].size();
+          if (position < half_banks[1 - half].size() && half_banks[1 - half][position] == bank) begin
+            if (doubled) bank = (bank + 1 + random_below(banks - 1)) % banks;
+            else doubled = 1'b1;
+          end
+          half_banks[half].push_back(bank);
+        end
         chosen.push_back(pick_hit(lane, bank, half));
       end
+      plan_break_hits(lane);
     end
     while (forced_hits[lane].size() > 0) chosen.push_back(forced_hits[lane].pop_front());
 
diff --git a/tb/bxa_tb_runs.svh b/tb/bxa_tb_runs.svh
index 05a319f..c846e1b 100644
--- a/tb/bxa_tb_runs.svh
+++ b/tb/bxa_tb_runs.svh
@@ -19,6 +19,9 @@
   endtask
 
   // Check that the builder writes one event per strobe over a stretch of crossings
+  // An event leaves once every lane's record is taken, or else at the end of its window of
+  // eight strobes, about six crossings later. A stretch in which the lanes stop sending
+  // records, or start again, can therefore see up to six events fewer or more than strobes.
   task automatic count_events_over(int crossings, string what);
     int first_crossing = crossing;
     int first_events = events_seen[0] + events_seen[1];
@@ -26,7 +29,7 @@
     wait_crossings(crossings);
     events = events_seen[0] + events_seen[1] - first_events;
     $display("bench: %0d events in %0d crossings %s", events, crossing - first_crossing, what);
-    if (events < crossing - first_crossing - 2 || events > crossing - first_crossing + 2) report_error($sformatf("%0d events in %0d crossings %s", events, crossing - first_crossing, what));
+    if (events < crossing - first_crossing - 6 || events > crossing - first_crossing + 6) report_error($sformatf("%0d events in %0d crossings %s", events, crossing - first_crossing, what));
   endtask
 
   // Set phases, skews and rates before time advances
@@ -160,11 +163,18 @@
     wait_crossings(drain_crossings);
     last_required = crossing - 24;
     if (last_required > hits_until + 4) last_required = hits_until + 4;
+
+    // Give a backlog in the event queues time to leave
+    for (int extra = 0; extra < 200 && absent_events(last_required) > 0; extra++) begin
+      @(strobe_edge);
+      if (absent_events(last_required) == 0) $display("bench: the event queues drained %0d crossings after the drain time", extra + 1);
+    end
     check_all_events_left(last_required);
 
     // Check the top counters
     for (int queue = 0; queue < 2; queue++) begin
       reg_read(REG_DROPPED0 + 16'(queue), value);
+      $display("bench: DROPPED%0d %0d", queue, value);
       if (int'(value) != dropped_seen[queue]) report_error($sformatf("DROPPED%0d reads %0d, %0d events missing on up%0d", queue, value, dropped_seen[queue], queue));
       if (events_compared) begin
         reg_read(REG_EVENTS0 + 16'(queue), value);
@@ -411,6 +421,7 @@
       lane_write(lane, LANE_RESTARTS, 32'h0);
       lane_write(lane, LANE_OVERFLOWS, 32'h0);
       lane_write(lane, LANE_UNDERFLOWS, 32'h0);
+      lane_write(lane, LANE_LOCK_LOSSES, 32'h0);
       report_latency(lane, "before drift");
     end
     $display("bench: drifting lanes 0 and 2 a period early and lanes 1 and 3 a period late over %0d crossings", crossings);
@@ -426,6 +437,7 @@
       expect_read(lane_address(lane, LANE_RESTARTS), 32'h0, $sformatf("lane %0d RESTARTS during drift", lane));
       expect_read(lane_address(lane, LANE_OVERFLOWS), 32'h0, $sformatf("lane %0d OVERFLOWS during drift", lane));
       expect_read(lane_address(lane, LANE_UNDERFLOWS), 32'h0, $sformatf("lane %0d UNDERFLOWS during drift", lane));
+      expect_read(lane_address(lane, LANE_LOCK_LOSSES), 32'h0, $sformatf("lane %0d LOCK_LOSSES during drift, whose moves lose and repeat no word", lane));
     end
     if (moves == 0) report_error("no buffer move in a full-period drift of four lanes");
   endtask
@@ -528,6 +540,7 @@
     int flagged_before;
     bit [31:0] value;
     lane_write(lane, LANE_RESTARTS, 32'h0);
+    lane_write(lane, LANE_LOCK_LOSSES, 32'h0);
     reg_write(REG_REFUSED, 32'h1);
     requested = crossing;
     flagged_before = flagged_events[lane];
@@ -554,6 +567,10 @@
     lane_read(lane, LANE_RESTARTS, value);
     if (value == 0) report_error($sformatf("lane %0d RESTARTS did not count the restart after rx reset", lane));
     else $display("bench: lane %0d RESTARTS %0d after rx reset", lane, value);
+
+    // Count the break once, since the aligner stays unlocked until the restart
+    lane_read(lane, LANE_LOCK_LOSSES, value);
+    if (value != 1) report_error($sformatf("lane %0d LOCK_LOSSES %0d after one rx reset of the locked lane, expected 1", lane, value));
     if (flagged_events[lane] == flagged_before) report_error($sformatf("no event flagged lane %0d after its rx reset", lane));
     check_held_records(lane, requested, released);
   endtask
@@ -619,6 +636,7 @@
     rx_reset(1);
     rx_reset(2);
     rx_reset_again(3);
+    lane_break_checks(0);
   endtask
 
   // Reset one lane's core domain in mid-traffic
@@ -765,6 +783,13 @@
     lane_read(lane, LANE_LATE, value);
     if (value == 0) report_error($sformatf("lane %0d LATE is 0 with frames twelve crossings late", lane));
     else $display("bench: lane %0d LATE %0d", lane, value);
+
+    // Check that long records and bank bursts make no record late
+    link_follow_checks(1);
+    bank_burst_checks(8);
+
+    // Make the lane late again
+    lane_skew[lane] = 12.0;
     tot_traffic_checks(0);
   endtask
 
@@ -776,13 +801,18 @@
       lane_rate[lane] = 0.15;
       lane_skew[lane] = 0.5 + real'(random_below(350)) / 100.0;
     end
+    bring_up();
+    start_traffic();
+
+    // Fill the window table, then load the queues just below the aggregate rate
+    window_table_checks(24);
+    random_rate_checks(4, 1000);
+
     default_mode = MODE_LOOSE;
     overload_allowed = 1'b1;
     records_may_be_late = 1'b1;
     top_late_allowed = 1'b1;
     drain_crossings = 160;
-    bring_up();
-    start_traffic();
     reg_write(REG_EVENTS0, 32'h0);
     events_counted[0] = 0;
     reg_write(REG_EVENTS0 + 16'd1, 32'h0);
@@ -795,8 +825,8 @@
     length = 2 * 256 / surplus + 100;
     if (length > 800) length = 800;
     for (int lane = 0; lane < LANES; lane++) begin
-      full_from[lane] = hits_from + 10;
-      full_until[lane] = hits_from + 10 + length;
+      full_from[lane] = crossing + 10;
+      full_until[lane] = crossing + 10 + length;
     end
     $display("bench: all lanes at the lane rate from crossing %0d to %0d", full_from[0], full_until[0]);
     wait_until_crossing(full_until[0] + 20);
@@ -891,8 +921,8 @@
   // Fill two banks' slots of every lane, one of them past eight hits
   // Each half of a word goes to its own bank, so a bank takes at most one hit per word and
   // its queue never fills. The burst crossing itself is checked exactly. Its long records
-  // hold the builder far above the rated load, so the window table fills, the next windows
-  // are lost as dropped events, and the records behind the burst can be late.
+  // hold the builder far above the rated load, so the window table can still fill, a window
+  // can be lost as a dropped event, and the records behind the burst can be late.
   task automatic bank_bursts();
     for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
     wait_crossings(12);
@@ -977,23 +1007,25 @@
 
   // Fill every slot number of every bank past eight hits
   // A full slot flags only its own record, so each burst fills one bank, and no other bank's
-  // refusal can flag a record that misses its own. The full record is on time, but its five
-  // words leave the link ahead of the next crossing's record, which is then offered after its
-  // own window, and the builder waits for it until that window ends. A burst every ten
-  // crossings, one lane and bank at a time, lets the builder recover in between. The records
-  // that follow a burst carry no hits and are checked as subsets. Each round is one crossing
-  // longer than its bursts, so that every lane and bank moves on by an odd number of slots
-  // and meets all 32 slot numbers in 32 rounds.
+  // refusal can flag a record that misses its own. The full record's five words leave the
+  // link ahead of the next crossing's record, which is offered a few cycles into its window
+  // and must still be on time, so LATE must not move. Each round is one crossing longer than
+  // its bursts, so that every lane and bank moves on by an odd number of slots and meets all
+  // 32 slot numbers in 32 rounds.
   task automatic full_slot_sweep();
     int spacing = 10;
     int round_length = LANES * banks * spacing + 1;
     int burst_crossing [LANES][$];
     bit covered [LANES][8][32];
     bit [31:0] full_before [LANES];
+    bit [31:0] late_before [LANES];
     bit [31:0] value;
     for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
     wait_crossings(16);
-    for (int lane = 0; lane < LANES; lane++) lane_read(lane, LANE_SLOT_FULL, full_before[lane]);
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_read(lane, LANE_SLOT_FULL, full_before[lane]);
+      reg_read(REG_LATE0 + 16'(lane), late_before[lane]);
+    end
     cycle_limit += 4 * (32 * round_length + 40);
     $display("bench: nine hits to one bank of one lane every %0d crossings, every slot number of every bank, from crossing %0d", spacing, crossing + 1);
 
@@ -1015,7 +1047,6 @@
         slot_full_allowed[lane] = 1'b0;
         burst_crossing[lane].push_back(crossing);
         covered[lane][bank][crossing_number[crossing] & 31] = 1'b1;
-        void'(add_disturbance(lane, crossing + 1, crossing + 2, MODE_SUBSET));
         if (!full_slot.exists(crossing * LANES + lane)) report_error($sformatf("lane %0d: burst of crossing %0d does not fill its slot", lane, crossing_number[crossing]));
       end
     end
@@ -1033,7 +1064,10 @@
         end
         if (event_late[key] || !event_flagged[key] || event_hits[key] != 8) report_error($sformatf("event %0d: lane %0d with a full slot has late %0d flagged %0d and %0d hits, expected 0, 1 and 8", crossing_number[k], lane, event_late[key], event_flagged[key], event_hits[key]));
         else flagged++;
+        if (event_late.exists(key + LANES) && event_late[key + LANES]) report_error($sformatf("event %0d: lane %0d late right after its full slot", crossing_number[k + 1], lane));
       end
+      reg_read(REG_LATE0 + 16'(lane), value);
+      if (value != late_before[lane]) report_error($sformatf("lane %0d: LATE%0d rose by %0d while its full slots were read out", lane, lane, value - late_before[lane]));
       for (int bank = 0; bank < banks; bank++) begin
         for (int slot = 0; slot < 32; slot++) begin
           if (!covered[lane][bank][slot]) report_error($sformatf("lane %0d: slot %0d of bank %0d was never filled", lane, slot, bank));
@@ -1058,6 +1092,7 @@
     wait_crossings(150);
     lane_write(lane, LANE_UNDERFLOWS, 32'h0);
     lane_write(lane, LANE_OVERFLOWS, 32'h0);
+    lane_write(lane, LANE_LOCK_LOSSES, 32'h0);
     paused_at = crossing;
     index = add_disturbance(lane, paused_at - 18, MAX_CROSSINGS - 1, MODE_FLAGS_FREE);
     $display("bench: rx clock of lane %0d stopped for 12 cycles at crossing %0d", lane, crossing);
@@ -1069,6 +1104,7 @@
     if (value == 0) report_error("UNDERFLOWS did not count the stopped rx clock");
     else $display("bench: lane %0d UNDERFLOWS %0d", lane, value);
     expect_read(lane_address(lane, LANE_OVERFLOWS), 32'h0, "OVERFLOWS after the stopped rx clock");
+    expect_read(lane_address(lane, LANE_LOCK_LOSSES), 32'h0, "LOCK_LOSSES after an underflow, which loses and repeats no word");
     if (flagged_events[lane] == 0) report_error("no event flagged the buffer underflow");
     buffer_overflow(0);
     overflow_meets_hold();
@@ -1125,6 +1161,11 @@
       "tot_threshold": run_tot_threshold();
       "tot_traffic": run_tot_traffic();
       "tot_reset": run_tot_reset();
+      "window_table": run_window_table();
+      "link_follow": run_link_follow();
+      "bank_burst": run_bank_burst();
+      "random_rate": run_random_rate();
+      "lane_break": run_lane_break();
       default: begin
         $display("ERROR: unknown run %s", test_name);
         $display("BENCH FAIL");
diff --git a/tb/bxa_tb_windows.svh b/tb/bxa_tb_windows.svh
new file mode 100644
index 0000000..e979a75
--- /dev/null
+++ b/tb/bxa_tb_windows.svh
@@ -0,0 +1,315 @@
+// Event window runs
+
+  // Keep the top counters at the start of a stretch of crossings
+  bit [31:0] late_mark [LANES];
+  bit [31:0] dropped_mark [2];
+  bit [31:0] lane_drop_mark [LANES][6];
+  bit [11:0] lane_drop_counters [6] = '{LANE_EARLY, LANE_LATE, LANE_SLOT_FULL, LANE_QUEUE_FULL, LANE_REUSED, LANE_UNLOCKED_HITS};
+  string lane_drop_names [6] = '{"EARLY", "LATE", "SLOT_FULL", "QUEUE_FULL", "REUSED", "UNLOCKED_HITS"};
+
+  task automatic mark_counters();
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_read(REG_LATE0 + 16'(lane), late_mark[lane]);
+      for (int i = 0; i < 6; i++) lane_read(lane, lane_drop_counters[i], lane_drop_mark[lane][i]);
+    end
+    for (int queue = 0; queue < 2; queue++) reg_read(REG_DROPPED0 + 16'(queue), dropped_mark[queue]);
+  endtask
+
+  // Stop every lane's own hits, leaving header-only frames
+  task automatic quiet_lanes();
+    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
+    wait_crossings(24);
+  endtask
+
+  task automatic resume_lanes();
+    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
+  endtask
+
+  // Require every window of a stretch to have its event, with every record on time and every hit
+  task automatic check_windows(int first, int last, string what);
+    int missing = 0;
+    int late = 0;
+    int short_records = 0;
+    int hits = 0;
+    bit [31:0] value;
+    for (int k = first; k <= last; k++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        int key = k * LANES + lane;
+        Slot slot = slot_of(k, lane);
+        if (!event_late.exists(key)) begin
+          if (lane == 0) missing++;
+          if (lane == 0 && missing <= 5) report_error($sformatf("%s: no event for crossing %0d", what, crossing_number[k]));
+          continue;
+        end
+        if (event_late[key]) begin
+          late++;
+          if (late <= 5) report_error($sformatf("%s: event %0d has lane %0d late", what, crossing_number[k], lane));
+        end
+        if (event_hits[key] != slot.hits.size()) begin
+          short_records++;
+          if (short_records <= 5) report_error($sformatf("%s: event %0d carries %0d hits of lane %0d, %0d sent", what, crossing_number[k], event_hits[key], lane, slot.hits.size()));
+        end
+        hits += event_hits[key];
+      end
+    end
+    $display("bench: %s, crossings %0d to %0d: %0d hits delivered, %0d events missing, %0d late lanes, %0d records short", what, crossing_number[first], crossing_number[last], hits, missing, late, short_records);
+    if (missing > 5) report_error($sformatf("%s: %0d events missing in all", what, missing));
+
+    // Check that no window was lost and no record or hit discarded
+    for (int queue = 0; queue < 2; queue++) begin
+      reg_read(REG_DROPPED0 + 16'(queue), value);
+      if (value != dropped_mark[queue]) report_error($sformatf("%s: DROPPED%0d rose by %0d", what, queue, value - dropped_mark[queue]));
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_read(REG_LATE0 + 16'(lane), value);
+      if (value != late_mark[lane]) report_error($sformatf("%s: LATE%0d rose by %0d", what, lane, value - late_mark[lane]));
+      for (int i = 0; i < 6; i++) begin
+        lane_read(lane, lane_drop_counters[i], value);
+        if (value != lane_drop_mark[lane][i]) report_error($sformatf("%s: lane %0d %s rose by %0d", what, lane, lane_drop_names[i], value - lane_drop_mark[lane][i]));
+      end
+    end
+  endtask
+
+  // Pick a hit of one chip and bank, with a time that no carry moves
+  function automatic raw_hit_t bank_hit(int chip, int bank, int index);
+    raw_hit_t hit;
+    hit.chip = 2'(chip);
+    hit.pixel = 8'(pixel_table[chip][bank % banks][index % pixel_table[chip][bank % banks].size()]);
+    hit.toa = 10'(300 + random_below(500));
+    hit.tot = 9'(random_below(64));
+    return hit;
+  endfunction
+
+  // Fill the window table with long records offered late in their windows
+  // A window's entry stays in use until its event is written, which for a long record
+  // offered late in its window comes well after the window ends. Such records therefore
+  // keep more windows in use than the window length alone gives, and every window must
+  // still get its event.
+  task automatic window_table_checks(int rounds);
+    int first, last;
+    int records = 0;
+    quiet_lanes();
+    mark_counters();
+    first = crossing + 1;
+    $display("bench: window_table, one record of 4+4 to 8+8 hits every 24th crossing, lanes in turn, from crossing %0d", first);
+    for (int low = 4; low <= 8; low++) begin
+      for (int high = 4; high <= 8; high++) begin
+        int lane = records % LANES;
+        for (int i = 0; i < low; i++) forced_hits[lane].push_back(bank_hit(1, 0, i));
+        for (int i = 0; i < high; i++) forced_hits[lane].push_back(bank_hit(3, 1, i));
+        records++;
+        wait_crossings(24);
+      end
+    end
+
+    // Send six hits a lane in one crossing and one in each of the next three
+    $display("bench: window_table, six hits in every lane and one in each of the next three crossings, every 24th crossing, from crossing %0d", crossing + 1);
+    for (int round = 0; round < rounds; round++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        for (int i = 0; i < 3; i++) begin
+          forced_hits[lane].push_back(bank_hit(1, 0, i));
+          forced_hits[lane].push_back(bank_hit(3, 1, i));
+        end
+      end
+      @(strobe_edge);
+      for (int step = 0; step < 3; step++) begin
+        for (int lane = 0; lane < LANES; lane++) forced_hits[lane].push_back(bank_hit((step % 2) ? 3 : 1, step % 2, step));
+        @(strobe_edge);
+      end
+      wait_crossings(20);
+    end
+    last = crossing;
+    wait_crossings(36);
+    check_windows(first, last, "window_table");
+    resume_lanes();
+  endtask
+
+  // Send a record of eight hits to bank 0 and hold back its read-out with later hits to that bank
+  // The write wins the bank while its queue holds two or more hits, so frames of hits to
+  // bank 0 that reach the bank as the read-out starts delay its end by about a cycle a hit.
+  task automatic stalled_record(int lane, int frames, int per_frame, output int k);
+    for (int i = 0; i < 8; i++) forced_hits[lane].push_back(bank_hit(i % 2, 0, i / 2));
+    @(strobe_edge);
+    k = crossing;
+    wait_crossings(11);
+    for (int frame = 0; frame < frames; frame++) begin
+      for (int i = 0; i < per_frame; i++) forced_hits[lane].push_back(bank_hit(i % 2, 0, i / 2));
+      @(strobe_edge);
+    end
+  endtask
+
+  // Offer records shortly before and shortly after the end of their windows
+  // With frames of half a crossing's skew, two frames of eight hits put the record's first
+  // word about 30 cycles into its window of 32, where it is on time, and three frames of
+  // seven put it about 35 cycles in, where it is late. Every other record stays on time.
+  task automatic window_end_checks(int lane);
+    int first, last, k;
+    int late_crossing [$];
+    bit [31:0] late_before, value;
+    lane_skew[lane] = 0.5;
+    quiet_lanes();
+    mark_counters();
+    first = crossing + 1;
+    $display("bench: link_follow, records of lane %0d offered about 30 cycles into their windows, from crossing %0d", lane, first);
+    for (int round = 0; round < 4; round++) begin
+      stalled_record(lane, 2, 8, k);
+      wait_crossings(20);
+    end
+    last = crossing;
+    wait_crossings(36);
+    check_windows(first, last, "link_follow, records near the end of their windows");
+
+    // Offer records after their windows have ended
+    top_late_allowed = 1'b1;
+    reg_read(REG_LATE0 + 16'(lane), late_before);
+    $display("bench: link_follow, records of lane %0d offered about 35 cycles into their windows, from crossing %0d", lane, crossing + 1);
+    for (int round = 0; round < 4; round++) begin
+      stalled_record(lane, 3, 7, k);
+      late_crossing.push_back(k);
+      void'(add_disturbance(lane, k, k + 8, MODE_SUBSET));
+      wait_crossings(20);
+    end
+    wait_crossings(36);
+    foreach (late_crossing[i]) begin
+      int key = late_crossing[i] * LANES + lane;
+      if (!event_late.exists(key)) report_error($sformatf("link_follow: no event for crossing %0d", crossing_number[late_crossing[i]]));
+      else if (!event_late[key] || event_hits[key] != 0) report_error($sformatf("link_follow: event %0d has lane %0d late %0d with %0d hits, though its record was offered after its window", crossing_number[late_crossing[i]], lane, event_late[key], event_hits[key]));
+    end
+    reg_read(REG_LATE0 + 16'(lane), value);
+    $display("bench: link_follow, LATE%0d rose by %0d for %0d records offered after their windows", lane, value - late_before, late_crossing.size());
+    if (int'(value - late_before) < late_crossing.size()) report_error($sformatf("link_follow: LATE%0d rose by %0d for %0d records offered after their windows", lane, value - late_before, late_crossing.size()));
+  endtask
+
+  // Offer records right behind long ones of the same lane
+  // A record waits for the words of the one before it, so the record after one of eight reads,
+  // or of 12 or 13 hits, is offered 17 or more cycles after its window opens and must still
+  // be on time.
+  task automatic link_follow_checks(int lane);
+    int first, last;
+    quiet_lanes();
+    mark_counters();
+    first = crossing + 1;
+    $display("bench: link_follow, eight hits in one bank of lane %0d every eighth crossing, one hit a word, from crossing %0d", lane, first);
+    for (int round = 0; round < 8; round++) begin
+      for (int i = 0; i < 8; i++) forced_hits[lane].push_back(bank_hit(i % 2, round % 2, i / 2));
+      wait_crossings(8);
+    end
+    $display("bench: link_follow, 12 or 13 hits over two banks of lane %0d every eighth crossing, from crossing %0d", lane, crossing + 1);
+    for (int round = 0; round < 8; round++) begin
+      for (int i = 0; i < 12 + round % 2; i++) forced_hits[lane].push_back(bank_hit(i % 4 < 2 ? 1 : 0, i % 2, i / 4));
+      wait_crossings(8);
+    end
+    last = crossing;
+    wait_crossings(36);
+    check_windows(first, last, "link_follow");
+    window_end_checks(lane);
+    resume_lanes();
+  endtask
+
+  // Meet each lane's slot read-out with the next burst to the same bank
+  // A burst every twelfth crossing reaches its bank as the slot of the burst before it is
+  // read out, when the lane's frames arrive within one and a half crossings. The burst's
+  // writes then win the bank for six cycles and the read-out ends late in its window.
+  task automatic bank_burst_checks(int bursts);
+    int first, last;
+    real skews [4] = '{0.5, 0.75, 1.0, 1.25};
+    skews.shuffle();
+    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = skews[lane];
+    quiet_lanes();
+    mark_counters();
+    first = crossing + 1;
+    $display("bench: bank_burst, six hits to one bank of each lane every twelfth crossing, skews %0.2f %0.2f %0.2f %0.2f crossings, from crossing %0d",
+             skews[0], skews[1], skews[2], skews[3], first);
+    for (int step = 0; step < 12 * bursts; step++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        int bank = lane % banks;
+        if ((step + 12 - 3 * lane) % 12 == 0) begin
+          for (int i = 0; i < 6; i++) forced_hits[lane].push_back(bank_hit(i % 2, bank, i / 2));
+        end else if (random_below(2) == 0) begin
+          forced_hits[lane].push_back(bank_hit(random_below(2) ? 3 : 1, 1 - bank, random_below(2)));
+        end
+      end
+      @(strobe_edge);
+    end
+    last = crossing;
+    wait_crossings(36);
+    check_windows(first, last, "bank_burst");
+    resume_lanes();
+  endtask
+
+  // Run one lane at the lane rate with independent arrivals and the others at 1.5 hits a crossing
+  // At 6.5 hits a crossing an event takes four words on average, half a word of it for
+  // the odd item, which is all that the event queues pass. Their backlog then grows with
+  // the square root of time, so each stretch is followed by quiet crossings in which it drains.
+  task automatic random_rate_checks(int stretches, int crossings);
+    int first, last;
+    real skew_before [LANES];
+    real rate_before [LANES];
+    quiet_lanes();
+    mark_counters();
+    first = crossing + 1;
+    event_lag_most = 0;
+    cycle_limit += 4 * stretches * (crossings + 60);
+    for (int lane = 0; lane < LANES; lane++) begin
+      skew_before[lane] = lane_skew[lane];
+      rate_before[lane] = lane_rate[lane];
+    end
+    for (int stretch = 0; stretch < stretches; stretch++) begin
+      int full_lane = stretch % LANES;
+      for (int lane = 0; lane < LANES; lane++) begin
+        poisson_mean[lane] = (lane == full_lane) ? 2.0 : 0.0;
+        lane_rate[lane] = 0.375;
+        lane_skew[lane] = (lane == full_lane) ? 1.0 : skew_before[lane];
+      end
+      resume_lanes();
+      $display("bench: random_rate, lane %0d at 2 hits a crossing with banks at random, the others at 1.5, crossings %0d to %0d", full_lane, crossing + 1, crossing + crossings);
+      wait_crossings(crossings);
+      for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
+      wait_crossings(60);
+    end
+    last = crossing - 1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      poisson_mean[lane] = 0.0;
+      lane_rate[lane] = rate_before[lane];
+      lane_skew[lane] = skew_before[lane];
+    end
+    wait_crossings(36);
+    $display("bench: random_rate, events left the uplinks up to %0d crossings after their own", event_lag_most);
+    check_windows(first, last, "random_rate");
+    resume_lanes();
+  endtask
+
+  task automatic run_window_table();
+    records_on_time = 1'b1;
+    bring_up();
+    start_traffic();
+    window_table_checks(24);
+  endtask
+
+  task automatic run_link_follow();
+    bring_up();
+    start_traffic();
+    link_follow_checks(1);
+  endtask
+
+  task automatic run_bank_burst();
+    records_on_time = 1'b1;
+    bring_up();
+    start_traffic();
+    bank_burst_checks(8);
+  endtask
+
+  task automatic run_random_rate();
+    int seed = 1;
+    int stretches = 8;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("stretches=%d", stretches));
+    if (seed != 1) begin
+      seed_from_name($sformatf("random_rate seed %0d", seed));
+      setup_common();
+    end
+    records_on_time = 1'b1;
+    bring_up();
+    start_traffic();
+    random_rate_checks(stretches, 1000);
+  endtask
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index f552420..5687e6f 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,7 +6,7 @@ root=$(cd "$(dirname "$0")/.." && pwd)
 cd "$root" || exit 1
 build=${BENCH_BUILD:-build/bench}
 period=6.237
-runs="workload drift skew reset_global reset_rx reset_core lane_refused preset cores_in_reset late_lane overload calibration underflow tot_threshold tot_traffic tot_reset"
+runs="workload drift skew reset_global reset_rx reset_core lane_refused preset cores_in_reset late_lane overload calibration underflow tot_threshold tot_traffic tot_reset window_table link_follow bank_burst random_rate lane_break"
 
 if [ -z "${PDK_ROOT:-}" ]; then
     echo "run_bench: PDK_ROOT is not set" >&2
