// Runs

  localparam bit [31:0] WINDOW_RESET = {6'h0, 10'd639, 6'h0, 10'd384};

  int drain_crossings = 36;
  bit account_lane [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit top_late_allowed = 1'b0;
  bit records_on_time = 1'b0;
  bit events_compared = 1'b0;
  int number_base = 1000;
  bit require_drops = 1'b0;

  task automatic wait_crossings(int count);
    repeat (count) @(strobe_edge);
  endtask

  task automatic wait_until_crossing(int k);
    while (crossing < k) @(strobe_edge);
  endtask

  // Check that the builder writes one event per strobe over a stretch of crossings
  task automatic count_events_over(int crossings, string what);
    int first_crossing = crossing;
    int first_events = events_seen[0] + events_seen[1];
    int events;
    wait_crossings(crossings);
    events = events_seen[0] + events_seen[1] - first_events;
    $display("bench: %0d events in %0d crossings %s", events, crossing - first_crossing, what);
    if (events < crossing - first_crossing - 2 || events > crossing - first_crossing + 2) report_error($sformatf("%0d events in %0d crossings %s", events, crossing - first_crossing, what));
  endtask

  // Set phases, skews and rates before time advances
  task automatic setup_common();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_phase[lane] = real'(random_below(1000)) * period_ns / 1000.0;
      lane_skew[lane] = 0.5 + real'(random_below(676)) / 100.0;
      lane_rate[lane] = 0.3;
    end
    number_base = 1000 + random_below(1000);
    number_next = number_base;
  endtask

  // Reset, identify and configure the design
  task automatic bring_up();
    bit [31:0] value;
    $display("bench: reset");
    rst_n = 1'b0;
    repeat (16) @(core_edge);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    repeat (6) @(core_edge);

    reg_read(REG_ID, value);
    if (value[31:4] != 28'hB7A0010) report_error($sformatf("ID reads %h", value));
    banks = int'(value[3:0]);
    if (banks < 1 || banks > 8) begin
      $display("ERROR: ID gives BANKS = %0d, cannot continue", banks);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: ID %h, BANKS = %0d", value, banks);
    build_pixel_table();

    // Check reset values
    expect_read(REG_LANE_RESET, 32'h0, "LANE_RESET after reset");
    expect_read(REG_STATUS, 32'h0, "STATUS after reset");
    expect_read(REG_REFUSED, 32'h0, "REFUSED after reset");
    for (int lane = 0; lane < LANES; lane++) expect_read(lane_address(lane, LANE_WINDOW), WINDOW_RESET, $sformatf("lane %0d WINDOW after reset", lane));

    // Load calibration for every pixel in use
    $display("bench: loading calibration");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chip = 0; chip < 4; chip++) begin
        for (int bank = 0; bank < banks; bank++) begin
          for (int i = 0; i < pixel_table[chip][bank].size(); i++) begin
            write_calibration(lane, chip, pixel_table[chip][bank][i], random_below(128) - 64, random_below(64));
          end
        end
      end
      check_calibration(lane, 0, pixel_table[0][0][0]);
      check_calibration(lane, 3, pixel_table[3][banks - 1][PIXELS_PER_BANK - 1]);
    end

    // Check the first buffer start of every lane
    for (int lane = 0; lane < LANES; lane++) expect_read(lane_address(lane, LANE_RESTARTS), 32'h1, $sformatf("lane %0d RESTARTS after rst_n", lane));

    preset_counter(0, "initial preset");
  endtask

  task automatic start_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lock[lane] = 1'b1;
      lane_sending[lane] = 1'b1;
    end
    hits_from = crossing + 8;
    first_strict = hits_from - 1;
    silence_check = 1'b1;
    for (int queue = 0; queue < 2; queue++) last_event_cycle[queue] = cycle + 200;
    $display("bench: lanes sending from crossing %0d, hits from %0d, skews %0.2f %0.2f %0.2f %0.2f crossings", crossing + 1, hits_from, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
  endtask

  // Balance the hits sent against delivery and counters
  task automatic lane_accounting(int lane, output int drops);
    bit [31:0] unlocked, range, early, late, slot_full, queue_full, reused, hits, pileup, top_late;
    int unaccounted;
    int written;
    lane_read(lane, LANE_UNLOCKED_HITS, unlocked);
    lane_read(lane, LANE_RANGE, range);
    lane_read(lane, LANE_EARLY, early);
    lane_read(lane, LANE_LATE, late);
    lane_read(lane, LANE_SLOT_FULL, slot_full);
    lane_read(lane, LANE_QUEUE_FULL, queue_full);
    lane_read(lane, LANE_REUSED, reused);
    lane_read(lane, LANE_HITS, hits);
    lane_read(lane, LANE_PILEUP, pileup);
    reg_read(REG_LATE0 + 16'(lane), top_late);
    drops = int'(unlocked + range + early + late + slot_full + queue_full + reused);
    $display("bench: lane %0d sent %0d hits, %0d delivered; counters HITS %0d PILEUP %0d UNLOCKED_HITS %0d RANGE %0d EARLY %0d LATE %0d SLOT_FULL %0d QUEUE_FULL %0d REUSED %0d, top LATE %0d",
             lane, generated[lane] + range_expected[lane], delivered[lane], hits, pileup, unlocked, range, early, late, slot_full, queue_full, reused, top_late);

    // A core reset stops a lane's records but never delays one, so at this load none may be
    // counted late, not even the first record after the release, which the engine of an
    // older window meets at the head of the lane and must leave for its own event.
    if (records_on_time) begin
      if (top_late != 0) report_error($sformatf("top LATE%0d is %0d, though every record of lane %0d was offered in its window", lane, top_late, lane));
      else $display("bench: lane %0d, no record counted late", lane);
    end

    if (!account_lane[lane]) begin
      $display("bench: lane %0d was reset in this run, its counters are not balanced against the stimulus", lane);
      return;
    end
    if (int'(range) != range_expected[lane]) report_error($sformatf("lane %0d RANGE %0d, expected %0d", lane, range, range_expected[lane]));
    if (int'(slot_full) != slot_full_expected[lane]) report_error($sformatf("lane %0d SLOT_FULL %0d, expected %0d", lane, slot_full, slot_full_expected[lane]));
    if (int'(queue_full) != queue_full_expected[lane]) report_error($sformatf("lane %0d QUEUE_FULL %0d, expected %0d", lane, queue_full, queue_full_expected[lane]));
    unaccounted = generated[lane] - delivered[lane] - int'(unlocked + early + late + slot_full + queue_full + reused);
    if (unaccounted < 0) report_error($sformatf("lane %0d: delivered hits and drop counters exceed the hits sent by %0d", lane, -unaccounted));
    else if (unaccounted > lost_in_dropped[lane] + 8 * banks * int'(top_late)) report_error($sformatf("lane %0d: %0d hits neither delivered nor counted (%0d in dropped events, %0d late records)", lane, unaccounted, lost_in_dropped[lane], top_late));
    if (top_late != 0 && !top_late_allowed) report_error($sformatf("top LATE%0d is %0d", lane, top_late));
    written = generated[lane] - int'(unlocked + early + late + slot_full + queue_full);
    if (int'(hits) != written) report_error($sformatf("lane %0d HITS %0d, expected %0d hits written to the banks", lane, hits, written));
    if (unaccounted == 0 && lost_in_dropped[lane] == 0 && reused == 0 && int'(pileup) != delivered_tagged[lane]) report_error($sformatf("lane %0d PILEUP %0d, %0d tagged hits delivered", lane, pileup, delivered_tagged[lane]));
  endtask

  task automatic finish_run();
    int drops_total = 0;
    int lost_total = 0;
    bit [31:0] value;
    int last_required;
    $display("bench: stopping hits at crossing %0d", crossing + 1);
    hits_until = crossing + 1;
    wait_crossings(drain_crossings);
    last_required = crossing - 24;
    if (last_required > hits_until + 4) last_required = hits_until + 4;
    check_all_events_left(last_required);

    // Check the top counters
    for (int queue = 0; queue < 2; queue++) begin
      reg_read(REG_DROPPED0 + 16'(queue), value);
      if (int'(value) != dropped_seen[queue]) report_error($sformatf("DROPPED%0d reads %0d, %0d events missing on up%0d", queue, value, dropped_seen[queue], queue));
      if (events_compared) begin
        reg_read(REG_EVENTS0 + 16'(queue), value);
        if (int'(value) < events_counted[queue] - 2 || int'(value) > events_counted[queue] + 3) report_error($sformatf("EVENTS%0d reads %0d, %0d events seen on up%0d since it was cleared", queue, value, events_counted[queue], queue));
        else $display("bench: EVENTS%0d %0d, %0d events seen since it was cleared", queue, value, events_counted[queue]);
      end
    end

    if (require_drops && dropped_seen[0] + dropped_seen[1] == 0) report_error("no event was dropped in an overload of four lanes at the lane rate");
    if (require_drops) $display("bench: %0d and %0d events dropped in queues 0 and 1", dropped_seen[0], dropped_seen[1]);

    // Balance each lane
    for (int lane = 0; lane < LANES; lane++) begin
      int drops;
      lane_accounting(lane, drops);
      drops_total += drops;
      lost_total += generated[lane] - delivered[lane];
    end

    if (test_name == "workload") begin
      real lowest = 1.0e9;
      for (int lane = 0; lane < LANES; lane++) begin
        int length = full_until[lane] - full_from[lane];
        for (int bank = 0; bank < banks; bank++) begin
          real rate = real'(delivered_full[lane][bank]) / (4.0 * real'(length));
          $display("bench: lane %0d bank %0d delivered %0d hits in %0d full-rate crossings, %0.4f per cycle", lane, bank, delivered_full[lane][bank], length, rate);
          if (rate < lowest) lowest = rate;
        end
      end
      $display("FIGURE hits_per_bank_cycle %0.4f", lowest);
      $display("FIGURE hits_lost %0d", lost_total + drops_total);
      $display("FIGURE cycles %0d", cycle);
      if (lowest < 0.25) report_error($sformatf("lowest per-bank rate %0.4f below 0.25", lowest));
      if (lost_total + drops_total != 0) report_error($sformatf("%0d hits lost", lost_total + drops_total));
    end

    $display("bench: %0d events and %0d hits checked, %0d register accesses, %0d core cycles", events_checked, hits_checked, access_count, cycle);
    check_in_reset_events();
    check_range_flags();
    if (events_checked == 0) report_error("no event was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
      clocks_stopped = 1'b1;
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Print the pin-to-bank latency from STATE
  task automatic report_latency(int lane, string when);
    bit [31:0] state;
    int depth;
    lane_read(lane, LANE_STATE, state);
    depth = int'(state[7:4]);
    $display("bench: lane %0d %s: STATE %h, buffer depth %0d, pin-to-bank latency %0d or %0d cycles", lane, when, state, depth, 15 + depth, 16 + depth);
    if (!state[0] || !state[1]) report_error($sformatf("lane %0d %s: STATE %h, aligner or buffer not running", lane, when, state));
    if (depth < 1 || depth > 3) report_error($sformatf("lane %0d %s: buffer depth %0d is off centre", lane, when, depth));
  endtask

  // Poll STATUS until a mask is all set or all clear
  task automatic wait_status(bit [31:0] mask, bit set, output int seen_at);
    bit [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_STATUS, status);
      if (set ? ((status & mask) == mask) : ((status & mask) == 0)) begin
        seen_at = crossing;
        return;
      end
    end
    report_error($sformatf("STATUS %h never showed mask %h %s", status, mask, set ? "set" : "clear"));
    seen_at = crossing;
  endtask

  // Read a lane that may still be leaving reset
  task automatic read_served_or_refused(int lane, bit [11:0] offset, bit [31:0] served, bit [31:0] other, string what);
    bit [31:0] value;
    bit [31:0] refused;
    cfg_access(1'b0, lane_address(lane, offset), 32'h0, value);
    reg_read(REG_REFUSED, refused);
    if (refused[0]) begin
      if (value != 32'h0) report_error($sformatf("%s: refused read returned %h", what, value));
      $display("bench: %s: refused", what);
    end else if (value != served && value != other) begin
      report_error($sformatf("%s: read %h, expected %h", what, value, served));
    end else begin
      $display("bench: %s: served, %h", what, value);
    end
  endtask

  // Accept WINDOW kept or back at its reset value, which the interface leaves open
  task automatic resync_window(int lane, int ignored_low, int ignored_high);
    bit [31:0] value;
    lane_read(lane, LANE_WINDOW, value);
    if (value == window_word(lane)) begin
      $display("bench: lane %0d WINDOW kept through core reset", lane);
    end else if (value == WINDOW_RESET) begin
      $display("bench: lane %0d WINDOW back at its reset value after core reset", lane);
      win_lo[lane] = 384;
      win_hi[lane] = 639;
    end else begin
      report_error($sformatf("lane %0d WINDOW %h after core reset (written %h, ignored write %0d..%0d)", lane, value, window_word(lane), ignored_low, ignored_high));
    end
  endtask

  // Hold a core soft reset of some lanes in mid-traffic
  task automatic core_reset(bit [3:0] lanes, int hold, bit refuse_checks);
    int requested, set_at, last_set, cleared_at;
    int index [LANES];
    bit [31:0] value;
    requested = crossing;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) index[lane] = add_disturbance(lane, requested - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    end
    reg_write(REG_REFUSED, 32'h1);
    $display("bench: core soft reset of lanes %b at crossing %0d", lanes, crossing);
    reg_write(REG_LANE_RESET, {20'h0, lanes, 8'h00});
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        expect_refused(1'b0, lane, LANE_WINDOW, 32'h0, $sformatf("lane %0d entering core reset", lane), 1'b0);
        break;
      end
    end
    wait_status({20'h0, lanes, 8'h00}, 1'b1, set_at);
    expect_read(REG_STATUS, {20'h0, lanes, 8'h00}, "STATUS during core reset");
    if (refuse_checks) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int pixel = pixel_table[1][0][0];
        if (!lanes[lane]) continue;
        expect_refused(1'b1, lane, LANE_WINDOW, 32'h0123_0045, $sformatf("write WINDOW of lane %0d in reset", lane));
        expect_refused(1'b0, lane, LANE_HITS, 32'h0, $sformatf("read HITS of lane %0d in reset", lane));
        expect_refused(1'b1, lane, cal_offset_address(1, pixel), 32'h7FFF_FFFF, $sformatf("write calibration of lane %0d in reset", lane));
        expect_refused(1'b0, lane, cal_offset_address(1, pixel), 32'h0, $sformatf("read calibration of lane %0d in reset", lane));
        expect_refused(1'b0, lane, LANE_STATE, 32'h0, $sformatf("read STATE of lane %0d in reset", lane));
        reg_write(REG_REFUSED, 32'h1);
        expect_read(REG_REFUSED, 32'h0, "REFUSED after clearing");
        if (!lanes[(lane + 1) % LANES]) begin
          expect_read(lane_address((lane + 1) % LANES, LANE_WINDOW), window_word((lane + 1) % LANES), $sformatf("lane %0d WINDOW while lane %0d is in reset", (lane + 1) % LANES, lane));
          expect_read(REG_REFUSED, 32'h0, "REFUSED after an access to a running lane");
        end
      end
    end
    while (crossing < set_at + hold) begin
      wait_status({20'h0, lanes, 8'h00}, 1'b1, last_set);
      wait_crossings(2);
    end
    wait_status({20'h0, lanes, 8'h00}, 1'b1, last_set);

    // Release, then access the lane in the first cycle after
    reg_write(REG_REFUSED, 32'h1);
    reg_write(REG_LANE_RESET, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        expect_refused(1'b0, lane, LANE_WINDOW, 32'h0, $sformatf("lane %0d leaving core reset", lane), 1'b0);
        break;
      end
    end
    wait_status({20'h0, lanes, 8'h00}, 1'b0, cleared_at);
    $display("bench: lanes %b in core reset from crossing %0d to %0d", lanes, set_at, cleared_at);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      account_lane[lane] = 1'b0;
      end_disturbance(index[lane], cleared_at + 10);
      if (last_set - 21 >= set_at - 15) in_reset_checks.push_back('{lane, set_at - 15, last_set - 21});
      resync_window(lane, 69, 291);
      if (refuse_checks) check_calibration(lane, 1, pixel_table[1][0][0]);
    end
    top_late_allowed = 1'b1;
  endtask

  // Run each lane in turn at the lane rate
  task automatic run_workload();
    int phase = 240;
    int load_from;
    int load_items;
    bit [31:0] first, second;
    for (int lane = 0; lane < LANES; lane++) lane_rate[lane] = 0.15;
    bring_up();

    // Check the register map
    expect_read(16'h0005, 32'h0, "unused top address");
    expect_read(16'h5000, 32'h0, "unused block select");
    expect_read(lane_address(0, 12'h002), 32'h0, "unused lane address");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    expect_read(REG_ID, {28'hB7A0010, 4'(banks)}, "ID after a write");
    reg_write(16'h0006, 32'hFFFF_FFFF);
    expect_read(16'h0006, 32'h0, "unused top address after a write");
    for (int lane = 0; lane < LANES; lane++) begin
      write_window(lane, 300 + 20 * lane, 650 + 25 * lane);
      expect_read(lane_address(lane, LANE_WINDOW), window_word(lane), "WINDOW");
    end

    start_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      full_from[lane] = hits_from + 20 + lane * phase;
      full_until[lane] = full_from[lane] + phase;
    end
    wait_until_crossing(hits_from + 10);
    load_from = crossing;
    load_items = items_carried;
    reg_write(REG_EVENTS0, 32'h0);
    events_counted[0] = 0;
    reg_write(REG_EVENTS0 + 16'd1, 32'h0);
    events_counted[1] = 0;
    events_compared = 1'b1;

    // Read counters while they count
    for (int lane = 0; lane < LANES; lane++) begin
      wait_until_crossing(full_from[lane] + phase / 2);
      $display("bench: lane %0d at the lane rate since crossing %0d", lane, full_from[lane]);
      lane_read(lane, LANE_HITS, first);
      lane_read(lane, LANE_HITS, second);
      if (second < first || int'(second) > generated[lane]) report_error($sformatf("lane %0d HITS read %0d then %0d while counting, %0d sent", lane, first, second, generated[lane]));
      lane_read(lane, LANE_PILEUP, first);
    end
    wait_until_crossing(full_until[LANES - 1]);
    $display("bench: the event queues carried %0.2f items per crossing, %0.0f%% of the 8 that they pass",
             real'(items_carried - load_items) / real'(crossing - load_from), 12.5 * real'(items_carried - load_items) / real'(crossing - load_from));
    wait_crossings(10);
  endtask

  // Drift every lane clock a full period
  task automatic run_drift();
    int crossings = 900;
    real skews [4] = '{0.5, 2.75, 5.0, 7.25};
    bit [31:0] value;
    int moves = 0;
    skews.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = skews[lane];
      drift_rate[lane] = ((lane % 2) ? 1.0 : -1.0) / (4.0 * real'(crossings));
    end
    bring_up();
    start_traffic();
    wait_crossings(16);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LANE_MOVES, 32'h0);
      lane_write(lane, LANE_RESTARTS, 32'h0);
      lane_write(lane, LANE_OVERFLOWS, 32'h0);
      lane_write(lane, LANE_UNDERFLOWS, 32'h0);
      report_latency(lane, "before drift");
    end
    $display("bench: drifting lanes 0 and 2 a period early and lanes 1 and 3 a period late over %0d crossings", crossings);
    drift_on = 1'b1;
    wait_crossings(crossings);
    for (int lane = 0; lane < LANES; lane++) report_latency(lane, "after drift");
    wait_crossings(4);
    drift_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LANE_MOVES, value);
      moves += int'(value);
      $display("bench: lane %0d made %0d buffer moves", lane, value);
      expect_read(lane_address(lane, LANE_RESTARTS), 32'h0, $sformatf("lane %0d RESTARTS during drift", lane));
      expect_read(lane_address(lane, LANE_OVERFLOWS), 32'h0, $sformatf("lane %0d OVERFLOWS during drift", lane));
      expect_read(lane_address(lane, LANE_UNDERFLOWS), 32'h0, $sformatf("lane %0d UNDERFLOWS during drift", lane));
    end
    if (moves == 0) report_error("no buffer move in a full-period drift of four lanes");
  endtask

  // Run the register port on the scan clock before the functional reset
  // Every soft reset is requested here, and none may take effect, because scan_mode masks them.
  task automatic scan_mode_phase();
    bit [31:0] value;
    scan_phase = 1'b1;
    rst_n = 1'b0;
    scan_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    #(13.0);
    rst_n = 1'b1;
    $display("bench: scan_mode set, rst_n released between scan clock edges");
    scan_access(1'b0, REG_ID, 32'h0, value);
    if (value[31:4] !== 28'hB7A0010) report_error($sformatf("ID reads %h in scan_mode", value));
    scan_access(1'b1, REG_LANE_RESET, 32'h0000_0F0F, value);
    repeat (24) @(posedge scan_clk);
    scan_expect(REG_LANE_RESET, 32'h0000_0F0F, "LANE_RESET in scan_mode");
    scan_expect(REG_STATUS, 32'h0, "STATUS with every soft reset requested in scan_mode");
    for (int lane = 0; lane < LANES; lane++) begin
      scan_access(1'b1, lane_address(lane, LANE_WINDOW), {6'h0, 10'(700 + lane), 6'h0, 10'(100 + lane)}, value);
      scan_expect(lane_address(lane, LANE_WINDOW), {6'h0, 10'(700 + lane), 6'h0, 10'(100 + lane)}, $sformatf("lane %0d WINDOW in scan_mode", lane));
    end
    scan_expect(REG_REFUSED, 32'h0, "REFUSED in scan_mode");
    scan_expect(REG_STATUS, 32'h0, "STATUS after lane accesses in scan_mode");
    $display("bench: scan_mode checked, %0d accesses on the scan clock", access_count);

    // Leave scan_mode under reset
    #(7.0);
    rst_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    scan_mode = 1'b0;
    scan_phase = 1'b0;
    repeat (4) @(core_edge);
  endtask

  // Reset everything in mid-traffic
  task automatic run_reset_global();
    int reset_at, preset_at;
    int events_before;
    int index [LANES];
    bit [31:0] value;
    scan_mode_phase();
    bring_up();
    for (int lane = 0; lane < LANES; lane++) write_window(lane, 350, 620);
    start_traffic();
    wait_crossings(150);

    // Assert rst_n between edges, in mid-traffic
    reset_at = crossing;
    silence_check = 1'b0;
    #(period_ns * 0.41);
    $display("bench: rst_n asserted at crossing %0d", crossing);
    rst_n = 1'b0;
    restart_parser();
    events_before = events_seen[0];
    for (int lane = 0; lane < LANES; lane++) index[lane] = add_disturbance(lane, reset_at - 40, MAX_CROSSINGS - 1, MODE_SUBSET);
    excused.push_back('{reset_at - 40, MAX_CROSSINGS - 1});
    unmatched_allowed.push_back('{reset_at, MAX_CROSSINGS - 1});
    for (int lane = 0; lane < LANES; lane++) begin
      win_lo[lane] = 384;
      win_hi[lane] = 639;
      account_lane[lane] = 1'b0;
    end
    repeat (10) @(core_edge);
    #(period_ns * 0.63);
    rst_n = 1'b1;
    $display("bench: rst_n released at crossing %0d", crossing);

    // Read the top and a lane from the first cycle after release
    extra_latency = 4;
    expect_read(REG_ID, {28'hB7A0010, 4'(banks)}, "ID in the first cycle after rst_n");
    extra_latency = 0;
    read_served_or_refused(1, LANE_WINDOW, WINDOW_RESET, WINDOW_RESET, "lane 1 WINDOW after rst_n");
    reg_read(REG_EVENTS0, value);
    if (int'(value) > events_seen[0] - events_before + 2) report_error($sformatf("EVENTS0 reads %0d after rst_n", value));
    expect_read(REG_LANE_RESET, 32'h0, "LANE_RESET after rst_n");

    preset_counter(0, "preset after rst_n");
    preset_at = renumber_at;
    for (int lane = 0; lane < LANES; lane++) end_disturbance(index[lane], preset_at + 10);
    excused[excused.size() - 1].last = preset_at + 10;
    unmatched_allowed[unmatched_allowed.size() - 1].last = preset_at + 40;
    top_late_allowed = 1'b1;
    wait_crossings(20);
    silence_check = 1'b1;
    for (int queue = 0; queue < 2; queue++) last_event_cycle[queue] = cycle;
    wait_crossings(120);
  endtask

  // Reset one lane's rx domain in mid-traffic
  task automatic rx_reset(int lane);
    int requested, set_at, cleared_at;
    int index;
    int flagged_before;
    bit [31:0] value;
    lane_write(lane, LANE_RESTARTS, 32'h0);
    reg_write(REG_REFUSED, 32'h1);
    requested = crossing;
    flagged_before = flagged_events[lane];
    index = add_disturbance(lane, requested - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    $display("bench: rx soft reset of lane %0d at crossing %0d", lane, crossing);
    reg_write(REG_LANE_RESET, 32'h1 << lane);
    wait_status(32'h1 << lane, 1'b1, set_at);
    expect_read(REG_STATUS, 32'h1 << lane, "STATUS during rx reset");
    expect_read(lane_address(lane, LANE_WINDOW), window_word(lane), "WINDOW during rx reset");
    expect_read(REG_REFUSED, 32'h0, "REFUSED after an access during rx reset");
    wait_crossings(3);

    // Release, then access the lane in the first cycle after
    reg_write(REG_LANE_RESET, 32'h0);
    expect_read(lane_address(lane, LANE_WINDOW), window_word(lane), "WINDOW in the first cycle after rx reset");
    expect_read(REG_REFUSED, 32'h0, "REFUSED after rx reset");
    wait_status(32'h1 << lane, 1'b0, cleared_at);
    $display("bench: lane %0d rx domain in reset from crossing %0d to %0d", lane, set_at, cleared_at);
    end_disturbance(index, cleared_at + 12);
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;
    wait_crossings(100);
    lane_read(lane, LANE_RESTARTS, value);
    if (value == 0) report_error($sformatf("lane %0d RESTARTS did not count the restart after rx reset", lane));
    else $display("bench: lane %0d RESTARTS %0d after rx reset", lane, value);
    if (flagged_events[lane] == flagged_before) report_error($sformatf("no event flagged lane %0d after its rx reset", lane));
  endtask

  // Request an rx reset again while the previous one is still held
  task automatic rx_reset_again(int lane);
    int set_at, cleared_at;
    int index;
    bit [31:0] value;
    lane_write(lane, LANE_RESTARTS, 32'h0);
    index = add_disturbance(lane, crossing - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;
    $display("bench: rx soft reset of lane %0d at crossing %0d, dropped and raised again while held", lane, crossing);
    reg_write(REG_LANE_RESET, 32'h1 << lane);
    wait_status(32'h1 << lane, 1'b1, set_at);
    wait_crossings(2);
    reg_write(REG_LANE_RESET, 32'h0);
    cfg_access_now(1'b1, REG_LANE_RESET, 32'h1 << lane, value);

    // Check that the lane stays held through the second request
    for (int poll = 0; poll < 12; poll++) begin
      reg_read(REG_STATUS, value);
      if (!value[lane]) begin
        report_error($sformatf("lane %0d left rx reset with its request raised again (STATUS %h)", lane, value));
        break;
      end
    end
    reg_write(REG_LANE_RESET, 32'h0);
    wait_status(32'h1 << lane, 1'b0, cleared_at);
    $display("bench: lane %0d rx domain in reset from crossing %0d to %0d", lane, set_at, cleared_at);
    end_disturbance(index, cleared_at + 12);
    wait_crossings(60);
    lane_read(lane, LANE_RESTARTS, value);
    if (value == 0) report_error($sformatf("lane %0d RESTARTS did not count the restart after a repeated rx reset", lane));
    report_latency(lane, "after a repeated rx reset");
  endtask

  task automatic run_reset_rx();
    bring_up();
    start_traffic();
    wait_crossings(100);
    rx_reset(1);
    rx_reset(2);
    rx_reset_again(3);
  endtask

  // Reset one lane's core domain in mid-traffic
  task automatic run_reset_core();
    int lane = 2;
    int released;
    int released_at;
    bit [31:0] value;
    records_on_time = 1'b1;
    bring_up();
    write_window(lane, 200, 900);
    start_traffic();
    wait_crossings(100);
    core_reset(4'b1 << lane, 10, 1'b0);
    released_at = crossing;
    released = generated[lane];
    lane_read(lane, LANE_HITS, value);
    if (int'(value) > generated[lane] - released + 16) report_error($sformatf("lane %0d HITS %0d right after core reset", lane, value));
    check_on_time_after_reset(lane, released_at);
    wait_crossings(100);
    lane_read(lane, LANE_RESTARTS, value);
    if (value == 0) report_error("RESTARTS did not count the restart after core reset");
    if (flagged_events[lane] == 0) report_error("no event flagged the lane in core reset");
    core_reset_again(1);
    saturate_counter(3);
  endtask

  // Request a core reset again while the lane is leaving the previous one
  task automatic core_reset_again(int lane);
    int set_at, cleared_at;
    int index;
    bit [31:0] value;
    index = add_disturbance(lane, crossing - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;
    $display("bench: core soft reset of lane %0d at crossing %0d, raised again as it is released", lane, crossing);
    reg_write(REG_LANE_RESET, {20'h0, 4'h1 << lane, 8'h00});
    wait_status({20'h0, 4'h1 << lane, 8'h00}, 1'b1, set_at);
    wait_crossings(2);
    reg_write(REG_LANE_RESET, 32'h0);
    cfg_access_now(1'b1, REG_LANE_RESET, {20'h0, 4'h1 << lane, 8'h00}, value);

    // Check that the lane stays held through the second request
    for (int poll = 0; poll < 12; poll++) begin
      reg_read(REG_STATUS, value);
      if (!value[8 + lane]) begin
        report_error($sformatf("lane %0d left core reset with its request raised again (STATUS %h)", lane, value));
        break;
      end
    end
    reg_write(REG_LANE_RESET, 32'h0);
    wait_status({20'h0, 4'h1 << lane, 8'h00}, 1'b0, cleared_at);
    $display("bench: lane %0d core domain in reset from crossing %0d to %0d", lane, set_at, cleared_at);
    end_disturbance(index, cleared_at + 10);
    resync_window(lane, 0, 0);
    wait_crossings(60);
    lane_read(lane, LANE_RESTARTS, value);
    if (value == 0) report_error($sformatf("lane %0d RESTARTS did not count the restart after a repeated core reset", lane));
    report_latency(lane, "after a repeated core reset");
  endtask

  // Access each lane while its core is in reset
  task automatic run_lane_refused();
    records_on_time = 1'b1;
    bring_up();
    start_traffic();
    wait_crossings(40);
    for (int lane = 0; lane < LANES; lane++) begin
      core_reset(4'b1 << lane, 12, 1'b1);
      wait_crossings(24);
    end
    calibration_at_core_reset(1);
  endtask

  // Preset the bunch counter in mid-traffic
  task automatic run_preset();
    int preset_at;
    bring_up();
    start_traffic();
    wait_crossings(150);
    preset_counter(-1000, "preset in mid-traffic");
    preset_at = renumber_at;
    excused.push_back('{preset_at - 16, preset_at - 1});
    unmatched_allowed.push_back('{preset_at, preset_at + 24});
    for (int lane = 0; lane < LANES; lane++) end_disturbance(add_disturbance(lane, preset_at - 16, MAX_CROSSINGS - 1, MODE_SUBSET), preset_at + 8);
    top_late_allowed = 1'b1;
    count_events_over(40, "across the preset");

    // Preset in each cycle of a crossing, next to bit 3, bit 11 and the wrap
    check_bx_preset_phases("before the preset series");
    preset_in_traffic(12'h7FF, 0, "preset in the strobe cycle");
    preset_in_traffic(12'hFF7, 0, "preset in the strobe cycle");
    preset_in_traffic(12'h8F7, 1, "preset one cycle after the strobe");
    preset_in_traffic(12'hBFF, 2, "preset two cycles after the strobe");
    preset_in_traffic(12'h5F7, 3, "preset three cycles after the strobe");
    wait_crossings(70);
    presets_in_stall(10, 8);
    presets_in_stall(10, 10);
  endtask

  // Preset the counter to a value and excuse the crossings it passes
  // The ranges are opened before the write, because events near the preset can leave while it is made.
  task automatic preset_in_traffic(int value, int phase, string what);
    int excuse, unmatched;
    int index [LANES];
    excused.push_back('{crossing - 16, MAX_CROSSINGS - 1});
    excuse = excused.size() - 1;
    unmatched_allowed.push_back('{crossing, MAX_CROSSINGS - 1});
    unmatched = unmatched_allowed.size() - 1;
    for (int lane = 0; lane < LANES; lane++) index[lane] = add_disturbance(lane, crossing - 16, MAX_CROSSINGS - 1, MODE_SUBSET);
    preset_in_phase(value, phase, what);
    excused[excuse].last = renumber_at - 1;
    unmatched_allowed[unmatched].last = renumber_at + 24;
    for (int lane = 0; lane < LANES; lane++) end_disturbance(index[lane], renumber_at + 8);
    wait_crossings(40);
  endtask

  // Hold every lane's core in reset
  task automatic run_cores_in_reset();
    records_on_time = 1'b1;
    bring_up();
    start_traffic();
    wait_crossings(80);
    fork
      core_reset(4'b1111, 40, 1'b0);
      count_events_over(50, "with every core in reset");
    join
    expect_read(REG_STATUS, 32'h0, "STATUS after release of every core");
    wait_crossings(60);
  endtask

  // Send one lane later than eight crossings
  task automatic run_late_lane();
    int lane = 2;
    bit [31:0] value;
    lane_skew[lane] = 12.0;
    lane_rate[lane] = 0.5;
    bring_up();
    start_traffic();
    end_disturbance(add_disturbance(lane, 0, MAX_CROSSINGS - 1, MODE_SUBSET), MAX_CROSSINGS - 1);
    wait_crossings(300);
    lane_read(lane, LANE_LATE, value);
    if (value == 0) report_error($sformatf("lane %0d LATE is 0 with frames twelve crossings late", lane));
    else $display("bench: lane %0d LATE %0d", lane, value);
  endtask

  // Overload the event queues
  task automatic run_overload();
    int surplus;
    int length;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 0.15;
      lane_skew[lane] = 0.5 + real'(random_below(350)) / 100.0;
    end
    default_mode = MODE_LOOSE;
    overload_allowed = 1'b1;
    records_may_be_late = 1'b1;
    top_late_allowed = 1'b1;
    drain_crossings = 160;
    bring_up();
    start_traffic();
    reg_write(REG_EVENTS0, 32'h0);
    events_counted[0] = 0;
    reg_write(REG_EVENTS0 + 16'd1, 32'h0);
    events_counted[1] = 0;
    events_compared = 1'b1;

    // Run long enough to fill a queue with the words that each event adds beyond the four that pass
    surplus = (1 + 4 * banks + 1) / 2 - 4;
    if (surplus < 1) surplus = 1;
    length = 2 * 256 / surplus + 100;
    if (length > 800) length = 800;
    for (int lane = 0; lane < LANES; lane++) begin
      full_from[lane] = hits_from + 10;
      full_until[lane] = hits_from + 10 + length;
    end
    $display("bench: all lanes at the lane rate from crossing %0d to %0d", full_from[0], full_until[0]);
    wait_until_crossing(full_until[0] + 20);

    // Send five hits a lane per crossing, far above what the event queues pass
    $display("bench: five hits per lane and crossing from crossing %0d", crossing + 1);
    for (int lane = 0; lane < LANES; lane++) begin
      end_disturbance(add_disturbance(lane, crossing - 16, MAX_CROSSINGS - 1, MODE_SUBSET), crossing + 100);
      lane_count[lane] = 5;
    end
    wait_crossings(60);
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
    wait_crossings(20);
    require_drops = 1'b1;
  endtask

  // List hits at the edges of the walk correction
  raw_hit_t edge_hits [$];

  // List pileup patterns for a window of 300 to 700
  int pileup_patterns [6][3] = '{'{100, 500, 800}, '{400, 600, -1}, '{250, 750, -1}, '{900, 650, -1}, '{299, 701, 300}, '{750, 250, -1}};

  // Access calibration during hits, and test carries and pileup
  task automatic run_calibration();
    int pattern = 0;
    int edge_index = 0;
    int group;
    random_half[0] = 0;
    pixel_group[0] = 0;
    lane_rate[1] = 0.1;
    random_half[2] = 1;
    lane_rate[2] = 0.1;
    lane_rate[3] = 0.15;
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = 0.5 + real'(random_below(450)) / 100.0;
    bring_up();
    lane_count[0] = (banks < 3) ? banks : 3;

    // Write uncorrected and extreme entries
    write_calibration(1, 0, 0, 1023, 64);
    write_calibration(1, 0, 1, -1024, 0);
    write_calibration(1, 0, 2, 0, 0);
    write_calibration(1, 0, 3, 1, 0);
    write_calibration(1, 0, 4, -1024, 255);
    write_calibration(2, 0, 0, 0, 0);
    write_window(2, 300, 700);
    edge_hits = '{'{2'd0, 8'd0, 10'd0, 9'd1}, '{2'd0, 8'd0, 10'd0, 9'd2}, '{2'd0, 8'd1, 10'd1023, 9'd5}, '{2'd0, 8'd1, 10'd0, 9'd0},
                  '{2'd0, 8'd2, 10'd0, 9'd7}, '{2'd0, 8'd2, 10'd1023, 9'd7}, '{2'd0, 8'd3, 10'd0, 9'd3}, '{2'd0, 8'd3, 10'd1, 9'd3},
                  '{2'd0, 8'd4, 10'd1023, 9'd511}, '{2'd0, 8'd4, 10'd0, 9'd511}};
    start_traffic();

    // Rewrite one group of lane 0's entries while hits use the other entry of each word
    for (int round = 0; round < 4; round++) begin
      group = pixel_group[0];
      wait_crossings(12);
      $display("bench: round %0d, lane 0 hits on pixel group %0d, rewriting the partners of the same calibration words", round, group);
      for (int chip = 0; chip < 2; chip++) begin
        for (int bank = 0; bank < banks; bank++) begin
          for (int i = 0; i < pixel_table[chip][bank].size(); i++) begin
            int pixel = pixel_table[chip][bank][i];
            if (group_of[chip][pixel] != 1 - group) continue;
            write_calibration(0, chip, pixel, random_below(256) - 128, random_below(128));
            check_calibration(0, chip, pixel);
            check_calibration(0, chip, pixel ^ 1);
            check_calibration(3, chip + 2, pixel);
          end
        end
      end
      for (int step = 0; step < 30; step++) begin
        @(strobe_edge);
        forced_hits[1].push_back(edge_hits[edge_index]);
        edge_index = (edge_index + 1) % edge_hits.size();
        if (step % 2 == 0) begin
          for (int i = 0; i < 3; i++) begin
            if (pileup_patterns[pattern][i] >= 0) forced_hits[2].push_back('{2'd0, 8'd0, 10'(pileup_patterns[pattern][i]), 9'(17 * i + 3)});
          end
          pattern = (pattern + 1) % 6;
        end
      end
      pixel_group[0] = 1 - group;
    end
    bank_bursts();
    queue_bursts();
    slot_sweep();
    wait_crossings(16);
    presets_in_stall(10, 8);
  endtask

  // Fill two banks' slots of every lane, one of them past eight hits
  // Each half of a word goes to its own bank, so a bank takes at most one hit per word and
  // its queue never fills. The burst crossing itself is checked exactly. Its long records
  // hold the builder far above the rated load, so the window table fills, the next windows
  // are lost as dropped events, and the records behind the burst can be late.
  task automatic bank_bursts();
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
    wait_crossings(12);
    overload_allowed = 1'b1;
    for (int low_bank = 0; low_bank < banks; low_bank += 2) begin
      int high_bank = (low_bank + 1) % banks;
      @(strobe_edge);
      $display("bench: nine hits to bank %0d and eight to bank %0d of every lane for crossing %0d", low_bank, high_bank, crossing + 1);
      for (int lane = 0; lane < LANES; lane++) begin
        slot_full_allowed[lane] = 1'b1;
        for (int i = 0; i < 9; i++) begin
          int low_pixel = pixel_table[1][low_bank][i % pixel_table[1][low_bank].size()];
          int high_pixel = pixel_table[3][high_bank][i % pixel_table[3][high_bank].size()];
          forced_hits[lane].push_back('{2'd1, 8'(low_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
          if (i < 8) forced_hits[lane].push_back('{2'd3, 8'(high_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
        end
        void'(add_disturbance(lane, crossing + 2, crossing + 26, MODE_SUBSET));
      end
      @(strobe_edge);
      for (int lane = 0; lane < LANES; lane++) begin
        slot_full_allowed[lane] = 1'b0;
        for (int i = 0; i < 3; i++) begin
          int pixel = pixel_table[1][low_bank][i % pixel_table[1][low_bank].size()];
          forced_hits[lane].push_back('{2'd1, 8'(pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
        end
      end
      top_late_allowed = 1'b1;
      wait_crossings(26);
    end
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
  endtask

  // Send four words with both halves for one bank, one lane and bank at a time
  // Two hits a cycle enter the bank's write queue and one leaves, so the queue holds four
  // hits after the third word and the high half of the fourth finds it full.
  task automatic queue_bursts();
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
    wait_crossings(4);
    for (int bank = 0; bank < banks; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        @(strobe_edge);
        $display("bench: four words with both halves for bank %0d of lane %0d, crossing %0d", bank, lane, crossing + 1);
        overflow_word[lane] = 3;
        for (int i = 0; i < 4; i++) begin
          int low_pixel = pixel_table[1][bank][i % pixel_table[1][bank].size()];
          int high_pixel = pixel_table[3][bank][i % pixel_table[3][bank].size()];
          forced_hits[lane].push_back('{2'd1, 8'(low_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
          forced_hits[lane].push_back('{2'd3, 8'(high_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
        end
      end
    end
    wait_crossings(4);
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
  endtask

  // Put four hits into two banks of every slot number, one lane at a time
  // Each slot has its own count and flags, so a burst in one slot leaves the other 31 untried.
  // A burst every fifth crossing stays below the lane rate and reaches all 32 slot numbers
  // in 160 crossings.
  task automatic slot_sweep();
    int high_bank = 1 % banks;
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = 0;
    wait_crossings(24);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("bench: four hits to bank 0 and four to bank %0d of lane %0d in every fifth crossing from %0d", high_bank, lane, crossing + 1);
      for (int step = 0; step < 160; step++) begin
        @(strobe_edge);
        if (step % 5 != 0) continue;
        for (int i = 0; i < 4; i++) begin
          int low_chip = i / 2;
          int high_chip = 2 + i / 2;
          int low_pixel = pixel_table[low_chip][0][i % pixel_table[low_chip][0].size()];
          int high_pixel = pixel_table[high_chip][high_bank][i % pixel_table[high_chip][high_bank].size()];
          forced_hits[lane].push_back('{2'(low_chip), 8'(low_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
          forced_hits[lane].push_back('{2'(high_chip), 8'(high_pixel), 10'(300 + random_below(500)), 9'(random_below(64))});
        end
      end
    end
    wait_crossings(4);
    for (int lane = 0; lane < LANES; lane++) lane_count[lane] = -1;
  endtask

  // Stop one lane clock for a few cycles
  task automatic run_underflow();
    int lane = 3;
    int paused_at;
    int index;
    bit [31:0] value;
    lane_skew[lane] = 1.0;
    bring_up();
    start_traffic();
    wait_crossings(150);
    lane_write(lane, LANE_UNDERFLOWS, 32'h0);
    lane_write(lane, LANE_OVERFLOWS, 32'h0);
    paused_at = crossing;
    index = add_disturbance(lane, paused_at - 18, MAX_CROSSINGS - 1, MODE_FLAGS_FREE);
    $display("bench: rx clock of lane %0d stopped for 12 cycles at crossing %0d", lane, crossing);
    rx_pause_until[lane] = $realtime + 12.0 * period_ns;
    wait_crossings(16);
    end_disturbance(index, paused_at + 14);
    wait_crossings(134);
    lane_read(lane, LANE_UNDERFLOWS, value);
    if (value == 0) report_error("UNDERFLOWS did not count the stopped rx clock");
    else $display("bench: lane %0d UNDERFLOWS %0d", lane, value);
    expect_read(lane_address(lane, LANE_OVERFLOWS), 32'h0, "OVERFLOWS after the stopped rx clock");
    if (flagged_events[lane] == 0) report_error("no event flagged the buffer underflow");
    buffer_overflow(0);
    overflow_meets_hold();
  endtask

  // Run one lane clock fast with no idle words, so that the buffer overflows and restarts
  task automatic buffer_overflow(int lane);
    int index;
    bit [31:0] overflows, restarts;
    lane_write(lane, LANE_OVERFLOWS, 32'h0);
    lane_write(lane, LANE_RESTARTS, 32'h0);
    lane_write(lane, LANE_UNDERFLOWS, 32'h0);
    index = add_disturbance(lane, crossing - 20, MAX_CROSSINGS - 1, MODE_SUBSET);
    account_lane[lane] = 1'b0;
    top_late_allowed = 1'b1;
    $display("bench: lane %0d rx clock 5%% fast with no idle words from crossing %0d", lane, crossing);
    drift_rate[lane] = -0.05;
    no_idle[lane] = 1'b1;
    drift_on = 1'b1;
    wait_crossings(50);
    drift_on = 1'b0;
    no_idle[lane] = 1'b0;
    drift_rate[lane] = 0.0;
    $display("bench: lane %0d back at the core rate from crossing %0d", lane, crossing);
    wait_crossings(30);
    end_disturbance(index, crossing);
    lane_read(lane, LANE_OVERFLOWS, overflows);
    lane_read(lane, LANE_RESTARTS, restarts);
    $display("bench: lane %0d OVERFLOWS %0d RESTARTS %0d", lane, overflows, restarts);
    if (overflows == 0) report_error($sformatf("lane %0d OVERFLOWS is 0 with its rx clock 5%% fast and no idle words", lane));
    if (restarts != overflows) report_error($sformatf("lane %0d RESTARTS %0d after %0d overflows", lane, restarts, overflows));
    expect_read(lane_address(lane, LANE_UNDERFLOWS), 32'h0, $sformatf("lane %0d UNDERFLOWS after overflows", lane));
    report_latency(lane, "after overflows");
    wait_crossings(20);
  endtask

  task automatic run_selected();
    setup_common();
    case (test_name)
      "workload": run_workload();
      "drift": run_drift();
      "skew": run_skew();
      "reset_global": run_reset_global();
      "reset_rx": run_reset_rx();
      "reset_core": run_reset_core();
      "lane_refused": run_lane_refused();
      "preset": run_preset();
      "cores_in_reset": run_cores_in_reset();
      "late_lane": run_late_lane();
      "overload": run_overload();
      "calibration": run_calibration();
      "underflow": run_underflow();
      default: begin
        $display("ERROR: unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  `include "bxa_tb_directed.svh"
