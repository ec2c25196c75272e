--- a/tb/bxa_tb.sv
+++ b/tb/bxa_tb.sv
@@ -74,6 +74,7 @@
   `include "bxa_tb_access.svh"
   `include "bxa_tb_runs.svh"
   `include "bxa_tb_skew.svh"
+  `include "bxa_tb_tot.svh"
 
   // Generate the core clock
   // Wait for each edge at its exact time. A fixed half period of 3.1185 ns rounds to the
@@ -153,6 +154,7 @@
       end
       if (current != null && lane_lock[lane]) begin
         rx_data[lane] <= current.words[word_index];
+        if (word_index < current.word_id.size()) word_pin_cycle[current.word_id[word_index]] = cycle;
         rx_valid[lane] <= 1'b1;
         word_index++;
         if (word_index == current.words.size()) current = null;
--- a/tb/bxa_tb_access.svh
+++ b/tb/bxa_tb_access.svh
@@ -5,12 +5,14 @@
   localparam bit [15:0] REG_STATUS = 16'h0002;
   localparam bit [15:0] REG_BX_PRESET = 16'h0003;
   localparam bit [15:0] REG_REFUSED = 16'h0004;
+  localparam bit [15:0] REG_REVISION = 16'h0005;
   localparam bit [15:0] REG_EVENTS0 = 16'h0008;
   localparam bit [15:0] REG_DROPPED0 = 16'h000A;
   localparam bit [15:0] REG_LATE0 = 16'h000C;
 
   localparam bit [11:0] LANE_WINDOW = 12'h000;
   localparam bit [11:0] LANE_STATE = 12'h001;
+  localparam bit [11:0] LANE_TOT_MIN = 12'h002;
   localparam bit [11:0] LANE_MOVES = 12'h010;
   localparam bit [11:0] LANE_RESTARTS = 12'h011;
   localparam bit [11:0] LANE_OVERFLOWS = 12'h012;
@@ -24,6 +26,7 @@
   localparam bit [11:0] LANE_REUSED = 12'h01B;
   localparam bit [11:0] LANE_HITS = 12'h01C;
   localparam bit [11:0] LANE_PILEUP = 12'h01D;
+  localparam bit [11:0] LANE_LOW_TOT = 12'h01E;
 
   localparam int TOP_LIMIT = 4;
   localparam int LANE_LIMIT = 8;
--- a/tb/bxa_tb_checker.svh
+++ b/tb/bxa_tb_checker.svh
@@ -245,7 +245,7 @@
     int mode = lane_mode(k, lane);
     int number = crossing_number[k];
     bit exact;
-    expected_items(k, lane, expected);
+    expected_items(k, lane, expected, got);
     if (flagged) flagged_events[lane]++;
     hits_checked += got.size();
     event_late[k * LANES + lane] = late;
--- a/tb/bxa_tb_model.svh
+++ b/tb/bxa_tb_model.svh
@@ -26,8 +26,19 @@
     int crossing;
     real due;
     bit [63:0] words [$];
+    int word_id [$];
   endclass
 
+  // Note the core cycle in which each planned word reaches the pins
+  int next_word_id = 0;
+  int word_pin_cycle [int];
+
+  function automatic void add_word(Frame frame, bit [63:0] word);
+    frame.words.push_back(word);
+    frame.word_id.push_back(next_word_id);
+    next_word_id++;
+  endfunction
+
   Frame lane_frames [LANES][$];
 
   // Generate repeatable random numbers
@@ -87,6 +98,23 @@
   } raw_hit_t;
 
   raw_hit_t forced_hits [LANES][$];
+  int filler_after [LANES] = '{-1, -1, -1, -1};
+  int filler_words [LANES] = '{0, 0, 0, 0};
+
+  // Follow TOT_MIN of each lane
+  // Hits are judged at plan time while a lane's TOT_MIN is steady. Around a write in
+  // traffic the judgement waits for the word's pin cycle and the write's cycle at the cut.
+  int tot_min [LANES] = '{0, 0, 0, 0};
+  bit tot_deferred [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  int tot_base [LANES] = '{0, 0, 0, 0};
+  int tot_change_cycle [LANES][$];
+  int tot_change_value [LANES][$];
+  int tot_depth_low [LANES] = '{2, 2, 2, 2};
+  int tot_depth_high [LANES] = '{2, 2, 2, 2};
+  int low_tot_expected [LANES] = '{0, 0, 0, 0};
+  int tot_judged_old [LANES] = '{0, 0, 0, 0};
+  int tot_judged_new [LANES] = '{0, 0, 0, 0};
+  int tot_judged_either [LANES] = '{0, 0, 0, 0};
 
   // Keep the calibration and windows written to the design
   int cal_offset [LANES][4][256];
@@ -107,11 +135,14 @@
     bit [8:0] tot;
     int bank;
     bit full_rate;
+    bit deferred;
+    int word_id;
   } hit_t;
 
   class Slot;
     hit_t hits [$];
     int per_bank [16];
+    bit resolved;
   endclass
 
   Slot slots [int];
@@ -227,6 +258,94 @@
     return k >= full_from[lane] && k < full_until[lane];
   endfunction
 
+  // Judge a hit at plan time, while its lane's TOT_MIN is steady
+  function automatic bit selected_now(int lane, bit [8:0] tot);
+    return !tot_deferred[lane] && int'(tot) < tot_min[lane];
+  endfunction
+
+  // Give the TOT_MIN in force at the cut in a core cycle
+  function automatic int tot_min_at(int lane, int at_cycle);
+    int value = tot_base[lane];
+    foreach (tot_change_cycle[lane][i]) if (tot_change_cycle[lane][i] <= at_cycle) value = tot_change_value[lane][i];
+    return value;
+  endfunction
+
+  // Record a TOT_MIN change that takes effect at the cut in a given core cycle
+  function automatic void tot_change(int lane, int at_cycle, int value);
+    tot_change_cycle[lane].push_back(at_cycle);
+    tot_change_value[lane].push_back(value);
+    tot_min[lane] = value;
+  endfunction
+
+  // Judge a deferred hit from its word's pin cycle: 0 kept, 1 selected out, 2 either
+  // A word passes the cut 12 + d or 13 + d cycles after it reaches the pins. In the
+  // bench's numbering, where cycle N ends at the N-th core edge, that is 13 + d or 14 + d
+  // cycles after the last core edge before the word.
+  function automatic int tot_judgement(int lane, hit_t hit);
+    int pin;
+    bit early_out, late_out;
+    if (!word_pin_cycle.exists(hit.word_id)) return 2;
+    pin = word_pin_cycle[hit.word_id];
+    early_out = int'(hit.tot) < tot_min_at(lane, pin + 13 + tot_depth_low[lane]);
+    late_out = int'(hit.tot) < tot_min_at(lane, pin + 14 + tot_depth_high[lane]);
+    if (early_out != late_out) return 2;
+    return early_out ? 1 : 0;
+  endfunction
+
+  // Count the hits of the last change's band that were judged exactly, before or after it
+  function automatic void count_judgement(int lane, hit_t hit);
+    int last = tot_change_cycle[lane].size() - 1;
+    int earlier, later, low, high, pin;
+    if (last < 0) return;
+    earlier = (last > 0) ? tot_change_value[lane][last - 1] : tot_base[lane];
+    later = tot_change_value[lane][last];
+    low = (earlier < later) ? earlier : later;
+    high = (earlier < later) ? later : earlier;
+    if (int'(hit.tot) < low || int'(hit.tot) >= high) return;
+    pin = word_pin_cycle[hit.word_id];
+    if (pin + 14 + tot_depth_high[lane] < tot_change_cycle[lane][last]) tot_judged_old[lane]++;
+    else if (pin + 13 + tot_depth_low[lane] >= tot_change_cycle[lane][last]) tot_judged_new[lane]++;
+  endfunction
+
+  // Settle the deferred hits of a slot once, taking a hit that may go either way from the delivery
+  function automatic void resolve_slot(int lane, Slot slot, input bit [31:0] got [$]);
+    hit_t kept [$];
+    bit [31:0] remaining [$] = got;
+    if (slot.resolved) return;
+    slot.resolved = 1'b1;
+    foreach (slot.hits[i]) begin
+      hit_t hit = slot.hits[i];
+      int verdict;
+      bit delivered_here = 1'b0;
+      if (!hit.deferred) begin
+        kept.push_back(hit);
+        continue;
+      end
+      verdict = tot_judgement(lane, hit);
+      if (verdict == 2) begin
+        foreach (remaining[j]) begin
+          if (remaining[j][29:1] == {hit.chip, hit.pixel, hit.hit_time, hit.tot}) begin
+            delivered_here = 1'b1;
+            remaining.delete(j);
+            break;
+          end
+        end
+        tot_judged_either[lane]++;
+        verdict = delivered_here ? 0 : 1;
+      end else begin
+        count_judgement(lane, hit);
+      end
+      if (verdict == 1) begin
+        low_tot_expected[lane]++;
+        generated[lane]--;
+        slot.per_bank[hit.bank]--;
+      end else begin
+        kept.push_back(hit);
+      end
+    end
+    slot.hits = kept;
+  endfunction
+
   function automatic void plan_crossing(int k);
     crossing_number[k] = next_number(k);
     for (int lane = 0; lane < LANES; lane++) begin
@@ -248,7 +367,7 @@
 
     frame.crossing = k;
     frame.due = $realtime + lane_skew[lane] * 4.0 * period_ns;
-    frame.words.push_back({1'b0, 15'h5C3A, 16'h0000, 1'b0, 19'h00000, 12'(crossing_number[k])});
+    add_word(frame, {1'b0, 15'h5C3A, 16'h0000, 1'b0, 19'h00000, 12'(crossing_number[k])});
 
     // Choose the hits of this crossing
     full = in_full_phase(lane, k);
@@ -275,7 +394,7 @@
     foreach (chosen[i]) begin
       int destination = expected_destination(lane, k, chosen[i]);
       bit refused = 1'b0;
-      if (destination >= 0) begin
+      if (destination >= 0 && !selected_now(lane, chosen[i].tot)) begin
         Slot slot = slot_of(destination, lane);
         int bank = bank_of(chosen[i].chip, chosen[i].pixel);
         if (slot.per_bank[bank] >= 8) begin
@@ -299,19 +418,24 @@
     for (int word = 0; word < words; word++) begin
       bit [31:0] low_record = (word < low.size()) ? lane_record(low[word]) : 32'h0;
       bit [31:0] high_record = (word < high.size()) ? lane_record(high[word]) : 32'h0;
-      frame.words.push_back({high_record, low_record});
+      int id = next_word_id;
+      add_word(frame, {high_record, low_record});
       if (word < low.size()) begin
         if (low_refused[word]) expect_slot_full(lane, k, low[word]);
-        else expect_hit(lane, k, low[word], full);
+        else expect_hit(lane, k, low[word], full, id);
       end
       if (word < high.size()) begin
         if (high_refused[word]) expect_slot_full(lane, k, high[word]);
         else if (word == overflow_word[lane]) expect_queue_full(lane, k);
-        else expect_hit(lane, k, high[word], full);
+        else expect_hit(lane, k, high[word], full, id);
+      end
+      if (word == filler_after[lane]) begin
+        for (int i = 0; i < filler_words[lane]; i++) add_word(frame, {1'b0, 31'(random_word() & 32'h3FFF_FFFF), 1'b0, 31'(random_word())});
       end
     end
     overflow_word[lane] = -1;
-    if (words < 2 && random_chance(filler_chance)) frame.words.push_back({1'b0, 31'(random_word() & 32'h3FFF_FFFF), 1'b0, 31'(random_word())});
+    filler_after[lane] = -1;
+    if (words < 2 && random_chance(filler_chance)) add_word(frame, {1'b0, 31'(random_word() & 32'h3FFF_FFFF), 1'b0, 31'(random_word())});
     lane_frames[lane].push_back(frame);
   endfunction
 
@@ -331,7 +455,7 @@
     flag_drops[lane].push_back(k);
   endfunction
 
-  function automatic void expect_hit(int lane, int k, raw_hit_t hit, bit full);
+  function automatic void expect_hit(int lane, int k, raw_hit_t hit, bit full, int word_id = -1);
     int t = corrected_time(lane, hit);
     int destination = expected_destination(lane, k, hit);
     hit_t entry;
@@ -341,6 +465,12 @@
       flag_drops[lane].push_back(k);
       return;
     end
+    if (selected_now(lane, hit.tot)) begin
+      low_tot_expected[lane]++;
+      return;
+    end
+    entry.deferred = tot_deferred[lane];
+    entry.word_id = word_id;
     entry.chip = hit.chip;
     entry.pixel = hit.pixel;
     entry.hit_time = 10'(t - 1024 * (destination - k));
@@ -365,9 +495,10 @@
     bit full_rate;
   } expected_item_t;
 
-  function automatic void expected_items(int k, int lane, output expected_item_t items [$]);
+  function automatic void expected_items(int k, int lane, output expected_item_t items [$], input bit [31:0] got [$]);
     Slot slot = slot_of(k, lane);
     items.delete();
+    resolve_slot(lane, slot, got);
     for (int bank = 0; bank < banks; bank++) begin
       foreach (slot.hits[i]) begin
         hit_t hit = slot.hits[i];
--- a/tb/bxa_tb_runs.svh
+++ b/tb/bxa_tb_runs.svh
@@ -66,6 +66,11 @@
     expect_read(REG_STATUS, 32'h0, "STATUS after reset");
     expect_read(REG_REFUSED, 32'h0, "REFUSED after reset");
     for (int lane = 0; lane < LANES; lane++) expect_read(lane_address(lane, LANE_WINDOW), WINDOW_RESET, $sformatf("lane %0d WINDOW after reset", lane));
+    for (int lane = 0; lane < LANES; lane++) begin
+      tot_forget(lane);
+      expect_read(lane_address(lane, LANE_TOT_MIN), 32'h0, $sformatf("lane %0d TOT_MIN after reset", lane));
+      expect_read(lane_address(lane, LANE_LOW_TOT), 32'h0, $sformatf("lane %0d LOW_TOT after reset", lane));
+    end
 
     // Load calibration for every pixel in use
     $display("bench: loading calibration");
@@ -101,7 +106,7 @@
 
   // Balance the hits sent against delivery and counters
   task automatic lane_accounting(int lane, output int drops);
-    bit [31:0] unlocked, range, early, late, slot_full, queue_full, reused, hits, pileup, top_late;
+    bit [31:0] unlocked, range, early, late, slot_full, queue_full, reused, hits, pileup, low_tot, top_late;
     int unaccounted;
     int written;
     lane_read(lane, LANE_UNLOCKED_HITS, unlocked);
@@ -113,10 +118,11 @@
     lane_read(lane, LANE_REUSED, reused);
     lane_read(lane, LANE_HITS, hits);
     lane_read(lane, LANE_PILEUP, pileup);
+    lane_read(lane, LANE_LOW_TOT, low_tot);
     reg_read(REG_LATE0 + 16'(lane), top_late);
     drops = int'(unlocked + range + early + late + slot_full + queue_full + reused);
-    $display("bench: lane %0d sent %0d hits, %0d delivered; counters HITS %0d PILEUP %0d UNLOCKED_HITS %0d RANGE %0d EARLY %0d LATE %0d SLOT_FULL %0d QUEUE_FULL %0d REUSED %0d, top LATE %0d",
-             lane, generated[lane] + range_expected[lane], delivered[lane], hits, pileup, unlocked, range, early, late, slot_full, queue_full, reused, top_late);
+    $display("bench: lane %0d sent %0d hits, %0d delivered; counters HITS %0d PILEUP %0d UNLOCKED_HITS %0d RANGE %0d EARLY %0d LATE %0d SLOT_FULL %0d QUEUE_FULL %0d REUSED %0d LOW_TOT %0d, top LATE %0d",
+             lane, generated[lane] + range_expected[lane] + low_tot_expected[lane], delivered[lane], hits, pileup, unlocked, range, early, late, slot_full, queue_full, reused, low_tot, top_late);
 
     // A core reset stops a lane's records but never delays one, so at this load none may be
     // counted late, not even the first record after the release, which the engine of an
@@ -133,6 +139,7 @@
     if (int'(range) != range_expected[lane]) report_error($sformatf("lane %0d RANGE %0d, expected %0d", lane, range, range_expected[lane]));
     if (int'(slot_full) != slot_full_expected[lane]) report_error($sformatf("lane %0d SLOT_FULL %0d, expected %0d", lane, slot_full, slot_full_expected[lane]));
     if (int'(queue_full) != queue_full_expected[lane]) report_error($sformatf("lane %0d QUEUE_FULL %0d, expected %0d", lane, queue_full, queue_full_expected[lane]));
+    if (int'(low_tot) != low_tot_expected[lane]) report_error($sformatf("lane %0d LOW_TOT %0d, expected %0d", lane, low_tot, low_tot_expected[lane]));
     unaccounted = generated[lane] - delivered[lane] - int'(unlocked + early + late + slot_full + queue_full + reused);
     if (unaccounted < 0) report_error($sformatf("lane %0d: delivered hits and drop counters exceed the hits sent by %0d", lane, -unaccounted));
     else if (unaccounted > lost_in_dropped[lane] + 8 * banks * int'(top_late)) report_error($sformatf("lane %0d: %0d hits neither delivered nor counted (%0d in dropped events, %0d late records)", lane, unaccounted, lost_in_dropped[lane], top_late));
@@ -264,7 +271,7 @@
   endtask
 
   // Hold a core soft reset of some lanes in mid-traffic
-  task automatic core_reset(bit [3:0] lanes, int hold, bit refuse_checks);
+  task automatic core_reset(bit [3:0] lanes, int hold, bit refuse_checks, bit tot_probe = 1'b0);
     int requested, set_at, last_set, cleared_at;
     int index [LANES];
     bit [31:0] value;
@@ -311,7 +318,8 @@
     reg_write(REG_LANE_RESET, 32'h0);
     for (int lane = 0; lane < LANES; lane++) begin
       if (lanes[lane]) begin
-        expect_refused(1'b0, lane, LANE_WINDOW, 32'h0, $sformatf("lane %0d leaving core reset", lane), 1'b0);
+        expect_refused(1'b0, lane, tot_probe ? LANE_TOT_MIN : LANE_WINDOW, 32'h0, $sformatf("lane %0d leaving core reset", lane), 1'b0);
+        if (tot_probe) first_served_tot_read(lane);
         break;
       end
     end
@@ -338,13 +346,16 @@
     bring_up();
 
     // Check the register map
-    expect_read(16'h0005, 32'h0, "unused top address");
+    expect_read(REG_REVISION, 32'h1, "REVISION");
     expect_read(16'h5000, 32'h0, "unused block select");
-    expect_read(lane_address(0, 12'h002), 32'h0, "unused lane address");
+    expect_read(lane_address(0, 12'h003), 32'h0, "unused lane address");
+    expect_read(lane_address(0, 12'h01F), 32'h0, "unused lane address after LOW_TOT");
     reg_write(REG_ID, 32'hFFFF_FFFF);
     expect_read(REG_ID, {28'hB7A0010, 4'(banks)}, "ID after a write");
     reg_write(16'h0006, 32'hFFFF_FFFF);
     expect_read(16'h0006, 32'h0, "unused top address after a write");
+    reg_write(REG_REVISION, 32'h0);
+    expect_read(REG_REVISION, 32'h1, "REVISION after a write");
     for (int lane = 0; lane < LANES; lane++) begin
       write_window(lane, 300 + 20 * lane, 650 + 25 * lane);
       expect_read(lane_address(lane, LANE_WINDOW), window_word(lane), "WINDOW");
@@ -478,6 +489,7 @@
       win_lo[lane] = 384;
       win_hi[lane] = 639;
       account_lane[lane] = 1'b0;
+      tot_change(lane, cycle, 0);
     end
     repeat (10) @(core_edge);
     #(period_ns * 0.63);
@@ -594,13 +606,14 @@
     write_window(lane, 200, 900);
     start_traffic();
     wait_crossings(100);
-    core_reset(4'b1 << lane, 10, 1'b0);
+    tot_core_reset(lane, 10);
     released_at = crossing;
     released = generated[lane];
     lane_read(lane, LANE_HITS, value);
     if (int'(value) > generated[lane] - released + 16) report_error($sformatf("lane %0d HITS %0d right after core reset", lane, value));
     check_on_time_after_reset(lane, released_at);
-    wait_crossings(100);
+    tot_after_reset(lane);
+    wait_crossings(46);
     lane_read(lane, LANE_RESTARTS, value);
     if (value == 0) report_error("RESTARTS did not count the restart after core reset");
     if (flagged_events[lane] == 0) report_error("no event flagged the lane in core reset");
@@ -725,6 +738,7 @@
     lane_read(lane, LANE_LATE, value);
     if (value == 0) report_error($sformatf("lane %0d LATE is 0 with frames twelve crossings late", lane));
     else $display("bench: lane %0d LATE %0d", lane, value);
+    tot_traffic_checks(0);
   endtask
 
   // Overload the event queues
@@ -841,6 +855,8 @@
     slot_sweep();
     wait_crossings(16);
     presets_in_stall(10, 8);
+    wait_crossings(40);
+    tot_threshold_checks(3);
   endtask
 
   // Fill two banks' slots of every lane, one of them past eight hits
@@ -1005,6 +1021,9 @@
       "overload": run_overload();
       "calibration": run_calibration();
       "underflow": run_underflow();
+      "tot_threshold": run_tot_threshold();
+      "tot_traffic": run_tot_traffic();
+      "tot_reset": run_tot_reset();
       default: begin
         $display("ERROR: unknown run %s", test_name);
         $display("BENCH FAIL");
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,7 +6,7 @@
 cd "$root" || exit 1
 build=${BENCH_BUILD:-build/bench}
 period=6.237
-runs="workload drift skew reset_global reset_rx reset_core lane_refused preset cores_in_reset late_lane overload calibration underflow"
+runs="workload drift skew reset_global reset_rx reset_core lane_refused preset cores_in_reset late_lane overload calibration underflow tot_threshold tot_traffic tot_reset"
 
 if [ -z "${PDK_ROOT:-}" ]; then
     echo "run_bench: PDK_ROOT is not set" >&2
--- a/tb/bxa_tb_tot.svh
+++ b/tb/bxa_tb_tot.svh
@@ -0,0 +1,422 @@
+// TOT threshold runs
+
+  localparam int TOT_PIXEL = 200;
+
+  // Clear the bench's view of a lane's TOT_MIN after rst_n
+  function automatic void tot_forget(int lane);
+    tot_min[lane] = 0;
+    tot_base[lane] = 0;
+    tot_deferred[lane] = 1'b0;
+    tot_change_cycle[lane].delete();
+    tot_change_value[lane].delete();
+  endfunction
+
+  // Write TOT_MIN and note the cycle from which the cut uses it
+  // The lane drives cfg_ack two cycles before the top does, and a hit that passes the cut
+  // in that cycle or later is judged against the new value.
+  task automatic write_tot_min(int lane, bit [31:0] data);
+    lane_write(lane, LANE_TOT_MIN, data);
+    tot_change(lane, cycle - 2, int'(data[8:0]));
+    expect_read(lane_address(lane, LANE_TOT_MIN), {23'h0, data[8:0]}, $sformatf("lane %0d TOT_MIN after writing %h", lane, data));
+  endtask
+
+  task automatic check_low_tot(int lane, string what);
+    expect_read(lane_address(lane, LANE_LOW_TOT), 32'(low_tot_expected[lane]), $sformatf("lane %0d LOW_TOT %s", lane, what));
+  endtask
+
+  task automatic clear_low_tot(int lane);
+    lane_write(lane, LANE_LOW_TOT, 32'hFFFF_FFFF);
+    low_tot_expected[lane] = 0;
+  endtask
+
+  // Stop a lane's own hits and wait until its last planned word has left the cut
+  task automatic quiet_lane(int lane);
+    lane_count[lane] = 0;
+    wait_crossings(int'($ceil(lane_skew[lane])) + 10);
+  endtask
+
+  // Read the buffer depth that sets the pin-to-cut latency
+  task automatic note_depth(int lane);
+    bit [31:0] state;
+    lane_read(lane, LANE_STATE, state);
+    tot_depth_low[lane] = int'(state[7:4]);
+    tot_depth_high[lane] = int'(state[7:4]);
+  endtask
+
+  task automatic widen_depth(int lane);
+    bit [31:0] state;
+    lane_read(lane, LANE_STATE, state);
+    if (int'(state[7:4]) < tot_depth_low[lane]) tot_depth_low[lane] = int'(state[7:4]);
+    if (int'(state[7:4]) > tot_depth_high[lane]) tot_depth_high[lane] = int'(state[7:4]);
+    if (tot_depth_low[lane] != tot_depth_high[lane]) $display("bench: lane %0d buffer depth moved from %0d to %0d during a TOT_MIN test", lane, tot_depth_low[lane], tot_depth_high[lane]);
+  endtask
+
+  // Load plain calibration for the directed pixels, which the random traffic never uses
+  task automatic tot_calibration(int lane);
+    for (int chip = 0; chip < 4; chip++) begin
+      for (int pixel = TOT_PIXEL; pixel < TOT_PIXEL + 4; pixel++) write_calibration(lane, chip, pixel, 0, 0);
+    end
+  endtask
+
+  function automatic raw_hit_t directed_hit(int chip, int pixel, int toa, int tot);
+    raw_hit_t hit;
+    hit.chip = 2'(chip);
+    hit.pixel = 8'(TOT_PIXEL + pixel);
+    hit.toa = 10'(toa);
+    hit.tot = 9'(tot);
+    return hit;
+  endfunction
+
+  // Queue hits for the next crossing and return at the strobe that plans them
+  task automatic send_directed(int lane, input raw_hit_t hits [$]);
+    @(strobe_edge);
+    foreach (hits[i]) forced_hits[lane].push_back(hits[i]);
+    @(strobe_edge);
+  endtask
+
+  function automatic Frame newest_frame(int lane);
+    return lane_frames[lane][lane_frames[lane].size() - 1];
+  endfunction
+
+  task automatic wait_pin(int lane, Frame frame, int word, output int pin);
+    while (!word_pin_cycle.exists(frame.word_id[word])) @(core_edge);
+    pin = word_pin_cycle[frame.word_id[word]];
+  endtask
+
+  // Register map of release 1.2
+  task automatic tot_registers(int lane);
+    bit [31:0] value;
+    expect_read(REG_REVISION, 32'h1, "REVISION");
+    reg_write(REG_REVISION, 32'hFFFF_FFFE);
+    expect_read(REG_REVISION, 32'h1, "REVISION after a write");
+    expect_read(REG_ID, {28'hB7A0010, 4'(banks)}, "ID in release 1.2");
+    write_tot_min(lane, 32'h0000_01FF);
+    write_tot_min(lane, 32'hFFFF_FE00);
+    write_tot_min(lane, 32'hFFFF_FFFF);
+    write_tot_min(lane, 32'h0);
+    lane_read(lane, LANE_LOW_TOT, value);
+    if (value[31:16] != 16'h0) report_error($sformatf("lane %0d LOW_TOT reads %h, upper bits set", lane, value));
+  endtask
+
+  // Send hits on both sides of three thresholds
+  task automatic tot_edges(int lane);
+    int threshold = 2 + random_below(508);
+    int middle = (win_lo[lane] + win_hi[lane]) / 2;
+    $display("bench: lane %0d TOT_MIN %0d, hits at TOT %0d to %0d", lane, threshold, threshold - 1, threshold + 1);
+    write_tot_min(lane, threshold);
+    send_directed(lane, '{directed_hit(0, 0, middle, threshold - 1), directed_hit(0, 1, middle, threshold),
+                          directed_hit(2, 0, middle, threshold + 1), directed_hit(2, 1, middle, 0),
+                          directed_hit(1, 0, middle, 511), directed_hit(3, 2, middle, threshold - 1)});
+    quiet_lane(lane);
+    check_low_tot(lane, $sformatf("after TOT %0d and %0d against TOT_MIN %0d", threshold - 1, threshold, threshold));
+
+    $display("bench: lane %0d TOT_MIN 0, every hit kept", lane);
+    write_tot_min(lane, 0);
+    send_directed(lane, '{directed_hit(0, 0, middle, 0), directed_hit(2, 0, middle, 0), directed_hit(1, 1, middle, 1), directed_hit(3, 1, middle, 511)});
+    quiet_lane(lane);
+    check_low_tot(lane, "with TOT_MIN 0");
+
+    $display("bench: lane %0d TOT_MIN 511, only TOT 511 kept", lane);
+    write_tot_min(lane, 511);
+    send_directed(lane, '{directed_hit(0, 0, middle, 510), directed_hit(2, 0, middle, 511), directed_hit(1, 1, middle, 0),
+                          directed_hit(3, 1, middle, 255), directed_hit(0, 2, middle, 511)});
+    quiet_lane(lane);
+    check_low_tot(lane, "with TOT_MIN 511");
+
+    // Check that an out-of-range hit below TOT_MIN counts in RANGE alone
+    $display("bench: lane %0d out-of-range hits below TOT_MIN", lane);
+    write_calibration(lane, 1, TOT_PIXEL + 3, 1023, 255);
+    send_directed(lane, '{directed_hit(1, 3, 0, 100), directed_hit(0, 3, middle, 100)});
+    quiet_lane(lane);
+    check_low_tot(lane, "after an out-of-range hit below TOT_MIN");
+    write_calibration(lane, 1, TOT_PIXEL + 3, 0, 0);
+  endtask
+
+  // Meet LOW_TOT's events with reads and clearing writes, one cycle at a time
+  // Each trial sends a word with both halves below TOT_MIN and then a word with one, so the
+  // counter steps by 2 and then by 1 in the next cycle. A read returns the count before its
+  // cycle's event, and a clearing write keeps its cycle's event. A read and a write whose
+  // acknowledge comes in the same cycle of the trial must therefore see complementary counts
+  // (0 and 3, 2 and 1, or 3 and 0), and no read may see 1.
+  task automatic low_tot_sweep(int lane);
+    int seen_read [int];
+    int seen_final [int];
+    int matched = 0;
+    int ones = 0;
+    bit [31:0] value;
+    bit [31:0] final_value;
+    write_tot_min(lane, 256);
+    for (int trial = 0; trial < 52; trial++) begin
+      bit write = trial % 2;
+      int delay = 4 + trial / 2;
+      int strobe_cycle;
+      int at;
+      clear_low_tot(lane);
+      @(strobe_edge);
+      forced_hits[lane].push_back(directed_hit(0, 0, 500, 10));
+      forced_hits[lane].push_back(directed_hit(2, 0, 500, 20));
+      forced_hits[lane].push_back(directed_hit(1, 1, 500, 30));
+      @(strobe_edge);
+      strobe_cycle = cycle;
+      repeat (delay) @(core_edge);
+      cfg_access_now(write, lane_address(lane, LANE_LOW_TOT), 32'h0, value);
+      at = cycle - strobe_cycle;
+      quiet_lane(lane);
+      lane_read(lane, LANE_LOW_TOT, final_value);
+      if (write) begin
+        seen_final[at] = int'(final_value);
+        low_tot_expected[lane] = int'(final_value);
+      end else begin
+        seen_read[at] = int'(value);
+        if (int'(final_value) != 3) report_error($sformatf("lane %0d LOW_TOT %0d after three hits below TOT_MIN", lane, final_value));
+        if (value != 0 && value != 2 && value != 3) report_error($sformatf("lane %0d LOW_TOT read %0d during a word with both halves below TOT_MIN", lane, value));
+      end
+    end
+    foreach (seen_read[at]) begin
+      if (!seen_final.exists(at)) continue;
+      matched++;
+      if (seen_final[at] == 1) ones++;
+      if (seen_final[at] != 3 - seen_read[at]) report_error($sformatf("lane %0d: a read acknowledged %0d cycles after the strobe saw %0d, but a write in the same cycle left %0d, not %0d", lane, at, seen_read[at], seen_final[at], 3 - seen_read[at]));
+    end
+    foreach (seen_read[at]) $display("bench: LOW_TOT read acknowledged %0d cycles after the strobe: %0d", at, seen_read[at]);
+    foreach (seen_final[at]) $display("bench: LOW_TOT write acknowledged %0d cycles after the strobe: %0d after", at, seen_final[at]);
+    $display("bench: lane %0d, %0d cycles met by both a read and a write, %0d writes kept a count of 1", lane, matched, ones);
+    if (matched < 10) report_error($sformatf("lane %0d: only %0d cycles met by both a read and a clearing write of LOW_TOT", lane, matched));
+    if (ones == 0) report_error($sformatf("lane %0d: no clearing write of LOW_TOT met the event of its own cycle", lane));
+    clear_low_tot(lane);
+  endtask
+
+  // Send twins of one slot, bank, chip and pixel with one of them below TOT_MIN
+  task automatic tot_twins(int lane);
+    int near = win_lo[lane] + 5;
+    int early = (win_lo[lane] >= 300) ? win_lo[lane] - 300 : 0;
+    int late = (win_hi[lane] <= 923) ? win_hi[lane] + 100 : 1023;
+    $display("bench: lane %0d pileup twins below TOT_MIN 100 (in-time %0d, early %0d, late %0d)", lane, near, early, late);
+    write_tot_min(lane, 100);
+
+    // Kept twin first, then below the cut, and the reverse
+    send_directed(lane, '{directed_hit(0, 2, early, 300), directed_hit(0, 2, near, 50)});
+    send_directed(lane, '{directed_hit(2, 2, near, 99), directed_hit(2, 2, late, 100)});
+
+    // A third twin above the cut and nearer the window is still preferred
+    send_directed(lane, '{directed_hit(0, 3, early, 300), directed_hit(0, 3, near, 50), directed_hit(0, 3, near + 1, 200)});
+
+    // Two twins below the cut and one above
+    send_directed(lane, '{directed_hit(3, 3, near, 10), directed_hit(3, 3, near, 60), directed_hit(3, 3, late, 400)});
+    quiet_lane(lane);
+    check_low_tot(lane, "after the twins");
+  endtask
+
+  task automatic tot_threshold_checks(int lane);
+    $display("bench: TOT threshold checks on lane %0d from crossing %0d", lane, crossing);
+    cycle_limit += 6000;
+    tot_calibration(lane);
+    quiet_lane(lane);
+    tot_registers(lane);
+    lane_skew[lane] = 1.0;
+    wait_crossings(2);
+    clear_low_tot(lane);
+    tot_edges(lane);
+    low_tot_sweep(lane);
+    tot_twins(lane);
+    write_tot_min(lane, 0);
+    lane_count[lane] = -1;
+    wait_crossings(30);
+  endtask
+
+  // Send three probes a crossing while TOT_MIN changes between two values
+  // Every probe's TOT lies between the two values. Hits are judged exactly outside the
+  // one-cycle window around the write at the cut, and either way inside it.
+  task automatic tot_write_in_traffic(int lane, int from, int to);
+    int low = (from < to) ? from : to;
+    int high = (from < to) ? to : from;
+    int old_before = tot_judged_old[lane];
+    int new_before = tot_judged_new[lane];
+    int either_before = tot_judged_either[lane];
+    int pin;
+    Frame probe_frame;
+    write_tot_min(lane, from);
+    note_depth(lane);
+    tot_deferred[lane] = 1'b1;
+    $display("bench: lane %0d TOT_MIN from %0d to %0d with probes at TOT %0d to %0d", lane, from, to, low, high - 1);
+    for (int step = 0; step < 8; step++) begin
+      @(strobe_edge);
+      for (int i = 0; i < 3; i++) forced_hits[lane].push_back(directed_hit(i % 2, (step + i) % 4, 450 + 10 * i, low + random_below(high - low)));
+      if (step == 4) begin
+        @(strobe_edge);
+        probe_frame = newest_frame(lane);
+        wait_pin(lane, probe_frame, 2, pin);
+        while (cycle < pin + 6 + random_below(5)) @(core_edge);
+        write_tot_min(lane, to);
+        $display("bench: lane %0d TOT_MIN %0d in force at the cut from cycle %0d, probe word at the pins in cycle %0d", lane, to, cycle - 2, pin);
+      end
+    end
+    quiet_lane(lane);
+    widen_depth(lane);
+    tot_deferred[lane] = 1'b0;
+    wait_crossings(30);
+    $display("bench: lane %0d probes judged exactly, %0d against %0d and %0d against %0d; %0d inside the window",
+             lane, tot_judged_old[lane] - old_before, from, tot_judged_new[lane] - new_before, to, tot_judged_either[lane] - either_before);
+    if (tot_judged_old[lane] == old_before || tot_judged_new[lane] == new_before) report_error($sformatf("lane %0d: the probes did not straddle the TOT_MIN write", lane));
+    if (tot_judged_either[lane] - either_before > 1) report_error($sformatf("lane %0d: %0d probes in the window of one word", lane, tot_judged_either[lane] - either_before));
+    check_low_tot(lane, $sformatf("after TOT_MIN went from %0d to %0d in traffic", from, to));
+  endtask
+
+  // Store a hit, raise TOT_MIN, then send its twins of the same slot
+  // The stored hit stays and is adjudicated, so the later twin above the cut is tagged and
+  // the one below it is selected out.
+  task automatic tot_stored_twin(int lane);
+    int near = win_lo[lane] + 5;
+    int early = (win_lo[lane] >= 300) ? win_lo[lane] - 300 : 0;
+    int either_before = tot_judged_either[lane];
+    int pin;
+    Frame twin_frame;
+    write_tot_min(lane, 0);
+    note_depth(lane);
+    tot_deferred[lane] = 1'b1;
+    $display("bench: lane %0d stored hit at TOT 100, TOT_MIN raised to 200, then twins at TOT 300 and 150", lane);
+    @(strobe_edge);
+    forced_hits[lane].push_back(directed_hit(0, 1, near, 100));
+    forced_hits[lane].push_back(directed_hit(0, 1, early, 300));
+    forced_hits[lane].push_back(directed_hit(0, 1, near + 2, 150));
+    filler_after[lane] = 0;
+    filler_words[lane] = 20;
+    @(strobe_edge);
+    twin_frame = newest_frame(lane);
+    wait_pin(lane, twin_frame, 1, pin);
+    while (cycle < pin + 18) @(core_edge);
+    write_tot_min(lane, 200);
+    quiet_lane(lane);
+    widen_depth(lane);
+    tot_deferred[lane] = 1'b0;
+    wait_crossings(30);
+    if (tot_judged_either[lane] != either_before) report_error($sformatf("lane %0d: a twin fell inside the window of the TOT_MIN write", lane));
+    check_low_tot(lane, "after the stored twin");
+  endtask
+
+  // Drive LOW_TOT past its limit with both halves of 33,000 words below TOT_MIN
+  task automatic low_tot_saturation(int lane);
+    Frame flood = new();
+    int index;
+    bit [31:0] value;
+    cycle_limit += 40000;
+    write_tot_min(lane, 511);
+    clear_low_tot(lane);
+    @(strobe_edge);
+    lane_sending[lane] = 1'b0;
+    index = add_disturbance(lane, crossing - 2, MAX_CROSSINGS - 1, MODE_FLAGS_FREE);
+    $display("bench: 33000 words of two hits below TOT_MIN on lane %0d from crossing %0d", lane, crossing);
+    flood.crossing = crossing;
+    flood.due = $realtime;
+    add_word(flood, {1'b0, 15'h5C3A, 16'h0000, 1'b0, 19'h00000, 12'(crossing_number[crossing] + 1)});
+    for (int i = 0; i < 33000; i++) begin
+      add_word(flood, {lane_record(directed_hit(2 + (i % 2), i % 4, 500, 5 + (i % 500))), lane_record(directed_hit(i % 2, (i + 1) % 4, 500, 7))});
+    end
+    lane_frames[lane].push_back(flood);
+    wait_crossings(8220);
+    expect_read(lane_address(lane, LANE_LOW_TOT), 32'h0000_FFFF, $sformatf("lane %0d LOW_TOT while counting past 65535", lane));
+    wait_crossings(60);
+    expect_read(lane_address(lane, LANE_LOW_TOT), 32'h0000_FFFF, $sformatf("lane %0d LOW_TOT after 66000 hits below TOT_MIN", lane));
+    clear_low_tot(lane);
+    check_low_tot(lane, "cleared after saturation");
+
+    // Resume the lane's frames, on which the aligner locks again
+    write_tot_min(lane, 0);
+    lane_sending[lane] = 1'b1;
+    wait_crossings(20);
+    end_disturbance(index, crossing);
+  endtask
+
+  task automatic tot_traffic_checks(int lane);
+    $display("bench: TOT_MIN writes in traffic on lane %0d from crossing %0d", lane, crossing);
+    cycle_limit += 2000;
+    tot_calibration(lane);
+    quiet_lane(lane);
+    lane_skew[lane] = 1.0;
+    wait_crossings(2);
+    tot_stored_twin(lane);
+    tot_write_in_traffic(lane, 0, 256);
+    tot_write_in_traffic(lane, 256, 0);
+    low_tot_saturation(lane);
+    lane_count[lane] = -1;
+    wait_crossings(30);
+  endtask
+
+  // Read TOT_MIN and LOW_TOT in the first accesses that a lane leaving core reset serves
+  task automatic first_served_tot_read(int lane);
+    bit [31:0] value;
+    bit [31:0] refused;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      reg_write(REG_REFUSED, 32'h1);
+      lane_read(lane, LANE_TOT_MIN, value);
+      reg_read(REG_REFUSED, refused);
+      if (refused[0]) continue;
+      $display("bench: lane %0d TOT_MIN %h in the first served access after core reset (attempt %0d)", lane, value, attempt);
+      if (value != 32'h0) report_error($sformatf("lane %0d TOT_MIN %h after core reset, expected 0", lane, value));
+      expect_read(lane_address(lane, LANE_LOW_TOT), 32'h0, $sformatf("lane %0d LOW_TOT after core reset", lane));
+      return;
+    end
+    report_error($sformatf("lane %0d refused every access after its core reset", lane));
+  endtask
+
+  // Reset a lane's core with TOT_MIN set, in traffic
+  int tot_new_before [LANES] = '{0, 0, 0, 0};
+
+  task automatic tot_core_reset(int lane, int hold);
+    bit [31:0] value;
+    tot_calibration(lane);
+    note_depth(lane);
+
+    // Defer the judgement from the frames planned before the write on
+    tot_deferred[lane] = 1'b1;
+    wait_crossings(int'($ceil(lane_skew[lane])) + 2);
+    write_tot_min(lane, 256);
+    $display("bench: lane %0d TOT_MIN 256 in traffic from crossing %0d", lane, crossing);
+    wait_crossings(30);
+    lane_read(lane, LANE_LOW_TOT, value);
+    $display("bench: lane %0d LOW_TOT %0d before its core reset", lane, value);
+    if (value == 0) report_error($sformatf("lane %0d LOW_TOT 0 after 30 crossings of traffic with TOT_MIN 256", lane));
+
+    // Keep every hit from the reset on, as the reset clears TOT_MIN
+    tot_new_before[lane] = tot_judged_new[lane];
+    tot_change(lane, cycle, 0);
+    core_reset(4'b1 << lane, hold, 1'b0, 1'b1);
+  endtask
+
+  // Check that the lane keeps the hits below the old TOT_MIN after its core reset
+  task automatic tot_after_reset(int lane);
+    cycle_limit += 1000;
+    wait_crossings(30);
+    widen_depth(lane);
+    tot_deferred[lane] = 1'b0;
+    expect_read(lane_address(lane, LANE_TOT_MIN), 32'h0, $sformatf("lane %0d TOT_MIN after core reset and traffic", lane));
+    expect_read(lane_address(lane, LANE_LOW_TOT), 32'h0, $sformatf("lane %0d LOW_TOT after core reset and traffic", lane));
+    wait_crossings(24);
+    $display("bench: lane %0d, %0d hits below the old TOT_MIN kept after core reset", lane, tot_judged_new[lane] - tot_new_before[lane]);
+    if (tot_judged_new[lane] == tot_new_before[lane]) report_error($sformatf("lane %0d: no hit below the old TOT_MIN checked after core reset", lane));
+  endtask
+
+  // Runs of release 1.2
+  task automatic run_tot_threshold();
+    bring_up();
+    start_traffic();
+    wait_crossings(30);
+    tot_threshold_checks(1);
+  endtask
+
+  task automatic run_tot_traffic();
+    bring_up();
+    start_traffic();
+    wait_crossings(30);
+    tot_traffic_checks(2);
+  endtask
+
+  task automatic run_tot_reset();
+    records_on_time = 1'b1;
+    bring_up();
+    start_traffic();
+    wait_crossings(60);
+    tot_core_reset(3, 10);
+    tot_after_reset(3);
+    wait_crossings(40);
+  endtask
