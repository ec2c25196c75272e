// Directed cases at request boundaries

  // Count rx edges of lane 0 between core edges
  // With lane 0's rx clock 5% fast, a core cycle that sees two rx edges is the one in which
  // the buffer gains a word. Overflows follow these slips at a fixed delay.
  int slip_edges = 0;
  int slip_edges_taken = 0;
  int slip_cycles [$];

  always @(posedge rx_clk[0]) slip_edges++;

  always @(posedge clk_core) begin
    if (slip_edges - slip_edges_taken >= 2) slip_cycles.push_back(cycle);
    slip_edges_taken = slip_edges;
  end

  function automatic int slip_index_before(int limit);
    for (int i = slip_cycles.size() - 1; i >= 0; i--) begin
      if (slip_cycles[i] <= limit) return i;
    end
    return 0;
  endfunction

  function automatic int last_slip_before(int limit);
    for (int i = slip_cycles.size() - 1; i >= 0; i--) begin
      if (slip_cycles[i] <= limit) return slip_cycles[i];
    end
    return -1;
  endfunction

  // Poll a lane counter until it moves
  task automatic wait_counter_change(int lane, bit [11:0] offset, bit [31:0] from, output bit [31:0] value, output int seen_at);
    for (int poll = 0; poll < 400; poll++) begin
      lane_read(lane, offset, value);
      if (value != from) begin
        seen_at = cycle;
        return;
      end
    end
    report_error($sformatf("lane %0d counter %h stayed at %0d", lane, offset, from));
    seen_at = cycle;
  endtask

  // Meet buffer overflows with rx soft resets, one start cycle at a time
  // Each trial waits for an overflow, then requests an rx reset so that its hold starts a
  // chosen number of cycles from the slip that causes the next overflow. A hold that starts
  // before the overflow gives one restart and no overflow, and one that starts after the
  // restart began gives both. Where the hold meets the overflow, the overflow must still be
  // counted and one restart covers both, which is seen at two or more start cycles.
  task automatic overflow_meets_hold();
    int lane = 0;
    int index;
    int seen_at, set_at, cleared_at;
    int slip, previous_slip, slips_per_overflow;
    int outcome [int];
    int merged_first = 0;
    int merged_count = 0;
    bit [31:0] overflows, restarts, overflows_after, restarts_after, value;
    index = add_disturbance(lane, crossing - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;
    cycle_limit += 12000;
    $display("bench: lane %0d rx clock 5%% fast with no idle words, rx soft resets swept over the overflow from crossing %0d", lane, crossing);
    drift_rate[lane] = -0.05;
    no_idle[lane] = 1'b1;
    drift_on = 1'b1;
    wait_crossings(10);

    // Learn the number of slips between overflows
    lane_read(lane, LANE_OVERFLOWS, overflows);
    wait_counter_change(lane, LANE_OVERFLOWS, overflows, overflows, seen_at);
    previous_slip = last_slip_before(seen_at);
    wait_counter_change(lane, LANE_OVERFLOWS, overflows, overflows, seen_at);
    slip = last_slip_before(seen_at);
    slips_per_overflow = (slip - previous_slip + 9) / 19;
    $display("bench: lane %0d overflows every %0d slips (%0d cycles)", lane, slips_per_overflow, slip - previous_slip);

    for (int start = -10; start <= 22; start++) begin
      int target;
      int slips_seen;
      lane_read(lane, LANE_OVERFLOWS, overflows);
      wait_counter_change(lane, LANE_OVERFLOWS, overflows, overflows, seen_at);
      slips_seen = slip_index_before(seen_at);
      lane_read(lane, LANE_RESTARTS, restarts);

      // Wait for the slip before the next overflow's, then time the request from it
      while (slip_cycles.size() < slips_seen + slips_per_overflow) @(core_edge);
      target = slip_cycles[slips_seen + slips_per_overflow - 1] + 19 + start;
      $display("bench: overflow seen %0d cycles after its slip", seen_at - slip_cycles[slips_seen]);
      if (cycle >= target) begin
        report_error($sformatf("rx reset for start %0d requested late (cycle %0d, target %0d)", start, cycle, target));
        continue;
      end
      while (cycle < target) @(core_edge);
      cfg_access_now(1'b1, REG_LANE_RESET, 32'h1 << lane, value);
      wait_status(32'h1 << lane, 1'b1, set_at);
      reg_write(REG_LANE_RESET, 32'h0);
      wait_status(32'h1 << lane, 1'b0, cleared_at);
      repeat (8) @(core_edge);
      lane_read(lane, LANE_OVERFLOWS, overflows_after);
      lane_read(lane, LANE_RESTARTS, restarts_after);
      outcome[start] = 10 * int'(overflows_after - overflows) + int'(restarts_after - restarts);
      $display("bench: rx reset %0d cycles from the slip: %0d overflows, %0d restarts", start, overflows_after - overflows, restarts_after - restarts);
      if (outcome[start] != 1 && outcome[start] != 11 && outcome[start] != 12) report_error($sformatf("rx reset %0d cycles from the slip gave %0d overflows and %0d restarts", start, overflows_after - overflows, restarts_after - restarts));
      if (outcome[start] == 11) begin
        if (merged_count == 0) merged_first = start;
        merged_count++;
      end
    end

    drift_on = 1'b0;
    no_idle[lane] = 1'b0;
    drift_rate[lane] = 0.0;
    wait_crossings(30);
    end_disturbance(index, crossing);
    $display("bench: one restart with a counted overflow at %0d start cycles, from %0d", merged_count, merged_first);
    if (merged_count < 2) report_error($sformatf("a hold that meets an overflow loses it: one restart with a counted overflow at only %0d start cycle", merged_count));
    report_latency(lane, "after overflows met by rx resets");
  endtask

  // Write calibration in the first cycles of a lane's core soft reset
  // Whether such a write is taken is free, but the word read back after the reset must
  // agree with REFUSED. Only the unused bits change, so the hits are corrected as before.
  task automatic calibration_at_core_reset(int lane);
    int chip = 1;
    int pixel = pixel_table[1][0][0];
    int set_at, cleared_at;
    int index;
    bit [31:0] ignored, refused, stored;
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;

    // Stop the lane's hits, so that the write finds the SRAM free in its first cycle
    lane_count[lane] = 0;
    wait_crossings(20);
    for (int gap = 0; gap < 4; gap++) begin
      bit [31:0] old_word = cal_word(lane, chip, pixel);
      int spare = (cal_spare[lane][chip][pixel] + 1 + gap) & 8191;
      bit [31:0] new_word = {13'(spare), old_word[18:0]};
      index = add_disturbance(lane, crossing - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
      reg_write(REG_REFUSED, 32'h1);
      $display("bench: calibration write %0d cycles after the core soft reset request of lane %0d", gap, lane);
      reg_write(REG_LANE_RESET, {20'h0, 4'h1 << lane, 8'h00});
      repeat (gap) @(core_edge);
      cfg_access_now(1'b1, lane_address(lane, cal_offset_address(chip, pixel)), new_word, ignored);
      reg_read(REG_REFUSED, refused);
      wait_status({20'h0, 4'h1 << lane, 8'h00}, 1'b1, set_at);
      wait_crossings(2);
      reg_write(REG_LANE_RESET, 32'h0);
      wait_status({20'h0, 4'h1 << lane, 8'h00}, 1'b0, cleared_at);
      end_disturbance(index, cleared_at + 10);
      resync_window(lane, 0, 0);
      lane_read(lane, cal_offset_address(chip, pixel), stored);
      $display("bench: REFUSED %h, calibration word %h (before %h, written %h)", refused, stored, old_word, new_word);
      if (refused[0] && stored != old_word) report_error($sformatf("lane %0d: calibration write %0d cycles after the core reset request was refused but took effect (%h)", lane, gap, stored));
      if (!refused[0] && stored != new_word) report_error($sformatf("lane %0d: calibration write %0d cycles after the core reset request was accepted but reads %h, written %h", lane, gap, stored, new_word));
      if (refused[0] && !refused_names_lane(refused, lane)) report_error($sformatf("REFUSED %h does not name lane %0d", refused, lane));
      if (stored == new_word) cal_spare[lane][chip][pixel] = spare;
      wait_crossings(24);
    end
    lane_count[lane] = -1;
  endtask

  // Pick a crossing number that no recent crossing had, with room for a run after it
  function automatic int unused_number(int length);
    int candidate = crossing_number[crossing];
    for (int attempt = 0; attempt < 4096; attempt++) begin
      bit clash = 1'b0;
      candidate = (candidate + 211) & 4095;
      for (int k = (crossing > 700 ? crossing - 700 : 0); k <= crossing && !clash; k++) begin
        if (((crossing_number[k] - candidate) & 4095) < length + 40 || ((candidate - crossing_number[k]) & 4095) < 40) clash = 1'b1;
      end
      if (!clash) return candidate;
    end
    report_error("no unused crossing number found for a preset");
    return candidate;
  endfunction

  // Preset the counter at every strobe of a long slot_ready stall
  // Full records in consecutive crossings make the builder read 36 words per event, so the
  // later lanes' links wait while the earlier lanes are read. Each preset starts a new run
  // of owed records in the lane. Every strobe closes a slot, so every window must see its
  // record, on time or late, and the windows that show a lane late must match its LATE.
  task automatic presets_in_stall(int bursts, int jumps);
    int first, last, burst_at;
    int index [LANES];
    int excuse, unmatched;
    bit [31:0] late_before [LANES];
    bit [31:0] dropped_before [2];
    bit [31:0] value;
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
    wait_crossings(30);
    for (int lane = 0; lane < LANES; lane++) reg_read(REG_LATE0 + 16'(lane), late_before[lane]);
    for (int queue = 0; queue < 2; queue++) reg_read(REG_DROPPED0 + 16'(queue), dropped_before[queue]);
    first = crossing - 12;
    excused.push_back('{crossing, MAX_CROSSINGS - 1});
    excuse = excused.size() - 1;
    unmatched_allowed.push_back('{crossing, MAX_CROSSINGS - 1});
    unmatched = unmatched_allowed.size() - 1;
    for (int lane = 0; lane < LANES; lane++) index[lane] = add_disturbance(lane, crossing - 16, MAX_CROSSINGS - 1, MODE_SUBSET);
    top_late_allowed = 1'b1;
    overload_allowed = 1'b1;

    // Send full records in consecutive crossings
    burst_at = crossing + 1;
    $display("bench: sixteen hits per lane in crossings %0d to %0d", burst_at, burst_at + bursts - 1);
    for (int step = 0; step < bursts; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 8; i++) begin
          int low_pixel = pixel_table[1][0][i % pixel_table[1][0].size()];
          int high_pixel = pixel_table[3][1 % banks][i % pixel_table[3][1 % banks].size()];
          forced_hits[lane].push_back('{2'd1, 8'(low_pixel), 10'(400 + random_below(200)), 9'(random_below(64))});
          forced_hits[lane].push_back('{2'd3, 8'(high_pixel), 10'(400 + random_below(200)), 9'(random_below(64))});
        end
      end
      @(strobe_edge);
    end

    // Preset at consecutive strobes while the records of the burst wait
    wait_until_crossing(burst_at + 16);
    for (int jump = 0; jump < jumps; jump++) begin
      bit [31:0] ignored;
      int written_at = crossing;
      renumber_at = crossing + 1;
      renumber_value = unused_number(jump == jumps - 1 ? 80 : 1);
      cfg_access_now(1'b1, REG_BX_PRESET, 32'(renumber_value), ignored);
      $display("bench: BX_PRESET %0d written at crossing %0d", renumber_value, written_at);
      if (crossing == written_at) @(strobe_edge);
    end
    excused[excuse].last = crossing + 4;
    unmatched_allowed[unmatched].last = crossing + 30;
    for (int lane = 0; lane < LANES; lane++) end_disturbance(index[lane], crossing + 12);
    wait_crossings(50);
    last = crossing - 24;

    // Balance the windows that show a lane late against its LATE count
    for (int queue = 0; queue < 2; queue++) begin
      reg_read(REG_DROPPED0 + 16'(queue), value);
      if (value != dropped_before[queue]) report_error($sformatf("DROPPED%0d moved from %0d to %0d during the stall, so the records cannot be balanced", queue, dropped_before[queue], value));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int late_windows = 0;
      int missing = 0;
      // Name each window after the slot that closes at its opening strobe
      for (int opened = first + 16; opened <= last + 16; opened++) begin
        int number = (crossing_number[opened] - 16) & 4095;
        if (!late_by_number.exists(number)) missing++;
        else if (late_by_number[number][lane]) late_windows++;
      end
      reg_read(REG_LATE0 + 16'(lane), value);
      $display("bench: lane %0d late in %0d of the windows of crossings %0d to %0d, LATE%0d rose by %0d", lane, late_windows, first, last, lane, value - late_before[lane]);
      if (missing != 0) report_error($sformatf("%0d events of crossings %0d to %0d not seen", missing, first, last));
      // Past eight jumps the store of eight runs is full, and the specification lets a
      // crossing go without a record, with the lane late in its event
      if (jumps > 8) begin
        if (int'(value - late_before[lane]) > late_windows) report_error($sformatf("lane %0d: LATE%0d rose by %0d, more than the %0d windows without its record", lane, lane, value - late_before[lane], late_windows));
        else $display("bench: lane %0d: %0d records lost past the store of eight runs, each window late", lane, late_windows - int'(value - late_before[lane]));
      end
      else if (int'(value - late_before[lane]) != late_windows) report_error($sformatf("lane %0d: %0d windows without its record but LATE%0d rose by %0d, so records were lost in the stall", lane, late_windows, lane, value - late_before[lane]));
    end
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
  endtask

  // Drive one lane's UNLOCKED_HITS past its limit
  // Hit words behind a header out of sequence leave the aligner unlocked, and both halves of
  // every word count, so 33,000 words give 66,000 hits against a limit of 65535.
  task automatic saturate_counter(int lane);
    Frame flood = new();
    int index;
    bit [31:0] value;
    index = add_disturbance(lane, crossing - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;
    cycle_limit += 40000;
    lane_sending[lane] = 1'b0;
    wait_crossings(12);
    lane_write(lane, LANE_UNLOCKED_HITS, 32'h0);
    $display("bench: 33000 hit words without a valid header on lane %0d from crossing %0d", lane, crossing);
    flood.crossing = crossing;
    flood.due = $realtime;
    flood.words.push_back({1'b0, 15'h5C3A, 16'h0000, 1'b0, 19'h00000, 12'(crossing_number[crossing] + 2000)});
    for (int i = 0; i < 33000; i++) flood.words.push_back({1'b1, 2'b10, 8'(i), 10'd500, 9'd5, 2'b00, 1'b1, 2'b00, 8'(i), 10'd500, 9'd5, 2'b00});
    lane_frames[lane].push_back(flood);
    wait_crossings(8270);
    expect_read(lane_address(lane, LANE_UNLOCKED_HITS), 32'h0000_FFFF, $sformatf("lane %0d UNLOCKED_HITS after 66000 unlocked hits", lane));
    lane_write(lane, LANE_UNLOCKED_HITS, 32'h0);
    expect_read(lane_address(lane, LANE_UNLOCKED_HITS), 32'h0, $sformatf("lane %0d UNLOCKED_HITS cleared after saturation", lane));
    lane_sending[lane] = 1'b1;
    wait_crossings(20);
    end_disturbance(index, crossing);
  endtask

  // Check that a lane's records are on time from the first windows after its core reset
  // The first record after the reset can be for a later crossing than the window that the
  // engine has open, and it must be left for the later event, not discarded.
  task automatic check_on_time_after_reset(int lane, int released_at);
    int checked = 0;
    wait_crossings(40);
    for (int k = released_at - 12; k <= released_at + 8; k++) begin
      int key = k * LANES + lane;
      if (!event_late.exists(key)) continue;
      checked++;
      if (event_late[key]) report_error($sformatf("event %0d: lane %0d late in a window that opened %0d crossings after its core reset ended", crossing_number[k], lane, k + 16 - released_at));
    end
    $display("bench: lane %0d on time in %0d events after its core reset", lane, checked);
    if (checked < 15) report_error($sformatf("only %0d events after the core reset of lane %0d checked", checked, lane));
  endtask
