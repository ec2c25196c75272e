// Skew and drift run

  localparam bit [11:0] SKEW_LOCK_LOSSES = 12'h014;

  // Counting window, in crossings of the frames at the pins
  int skew_first = MAX_CROSSINGS;
  int skew_last = -1;
  string skew_fault = "";
  bit skew_fault_done = 1'b0;

  // Words that entered each buffer
  int skew_frame [LANES] = '{-1, -1, -1, -1};
  int skew_headers_in [LANES] = '{0, 0, 0, 0};
  int skew_headers_out [LANES] = '{0, 0, 0, 0};
  int skew_hit_words_in [LANES] = '{0, 0, 0, 0};
  int skew_untraced [LANES] = '{0, 0, 0, 0};
  int skew_unknown [LANES] = '{0, 0, 0, 0};

  // Hit words and the hits that trace them
  int skew_word_lane [$];
  int skew_word_hits [$];
  int skew_word_taken [$];
  int skew_word_extra [$];
  bit skew_word_counted [$];
  int skew_owner [longint][$];
  int skew_last_owner [longint];

  // Find the newest crossing that carried a number
  function automatic int skew_crossing_of(int number);
    int oldest = (crossing - 700 > 0) ? crossing - 700 : 0;
    for (int k = crossing; k >= oldest; k--) begin
      if (crossing_number[k] == number) return k;
    end
    return -1;
  endfunction

  function automatic longint skew_key(int k, int lane, bit [28:0] fields);
    return (longint'(k * LANES + lane) << 32) | longint'(fields);
  endfunction

  function automatic bit skew_counted(int k);
    return k >= skew_first && k <= skew_last;
  endfunction

  // Take one word that the buffer's write side stores
  function automatic void skew_take_word(int lane, bit [63:0] word);
    int k = skew_frame[lane];
    int id;
    int hits = 0;
    if (word[63] == 1'b0 && word[62:48] == 15'h5C3A && word[47:12] == 36'h0) begin
      k = skew_crossing_of(int'(word[11:0]));
      skew_frame[lane] = k;
      if (skew_counted(k)) skew_headers_in[lane]++;
      return;
    end
    if (k < 0) return;

    // Register each hit under the slot and item that it will reach
    id = skew_word_hits.size();
    for (int half = 0; half < 2; half++) begin
      bit [31:0] record = half ? word[63:32] : word[31:0];
      raw_hit_t hit;
      int destination;
      int hit_time;
      if (!record[31]) continue;
      hit.chip = record[30:29];
      hit.pixel = record[28:21];
      hit.toa = record[20:11];
      hit.tot = record[10:2];
      destination = expected_destination(lane, k, hit);
      if (destination < 0) continue;
      hit_time = corrected_time(lane, hit) - 1024 * (destination - k);
      skew_owner[skew_key(destination, lane, {hit.chip, hit.pixel, 10'(hit_time), hit.tot})].push_back(id);
      hits++;
    end
    skew_word_lane.push_back(lane);
    skew_word_hits.push_back(hits);
    skew_word_taken.push_back(0);
    skew_word_extra.push_back(0);
    skew_word_counted.push_back(skew_counted(k));
    if (!skew_counted(k)) return;
    skew_hit_words_in[lane]++;
    if (hits == 0) skew_untraced[lane]++;
  endfunction

  // Trace one delivered hit back to its word
  function automatic void skew_take_hit(int k, int lane, bit [31:0] item);
    longint key = skew_key(k, lane, item[29:1]);
    int id;
    if (skew_owner.exists(key) && skew_owner[key].size() > 0) begin
      id = skew_owner[key].pop_front();
      skew_word_taken[id]++;
      skew_last_owner[key] = id;
    end else if (skew_last_owner.exists(key)) begin
      id = skew_last_owner[key];
      skew_word_extra[id]++;
    end else begin
      if (skew_counted(k)) skew_unknown[lane]++;
      return;
    end
    if (skew_word_counted[id] && skew_fault == "repeat" && lane == 2 && !skew_fault_done) begin
      skew_fault_done = 1'b1;
      skew_word_extra[id]++;
    end
  endfunction

  // Take one event from the uplinks
  function automatic void skew_take_event(input bit [63:0] words [$]);
    bit [31:0] items [$];
    int k;
    foreach (words[i]) begin
      items.push_back(words[i][31:0]);
      items.push_back(words[i][63:32]);
    end
    k = skew_crossing_of(int'(items[0][31:20]));
    if (k < 0) return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (skew_counted(k) && !items[0][8 + lane] && !items[0][4 + lane]) skew_headers_out[lane]++;
    end
    for (int i = 1; i <= int'(items[0][19:12]); i++) begin
      int lane = int'(items[i][31:30]);
      if (skew_fault == "lose" && lane == 1 && skew_counted(k) && !skew_fault_done) begin
        skew_fault_done = 1'b1;
        continue;
      end
      skew_take_hit(k, lane, items[i]);
    end
  endfunction

  // Watch the lane pins
  for (genvar lane = 0; lane < LANES; lane++) begin : g_skew_pins
    always @(posedge rx_clk[lane]) begin
      if (rst_n && !scan_phase && rx_valid[lane] === 1'b1 && rx_lock[lane] === 1'b1) skew_take_word(lane, rx_data[lane]);
    end
  end

  // Watch the uplinks
  bit [63:0] skew_collected [2][$];
  int skew_words_needed [2] = '{0, 0};

  always @(posedge clk_core) begin
    for (int queue = 0; queue < 2; queue++) begin
      if (!rst_n || scan_phase || up_valid[queue] !== 1'b1) continue;
      if (skew_words_needed[queue] == 0) skew_words_needed[queue] = (int'(up_data[queue][19:12]) + 2) / 2;
      skew_collected[queue].push_back(up_data[queue]);
      skew_words_needed[queue]--;
      if (skew_words_needed[queue] == 0) begin
        skew_take_event(skew_collected[queue]);
        skew_collected[queue].delete();
      end
    end
  end

  // Skew the lanes by up to eight crossings and drift every rx clock a full period
  task automatic run_skew();
    int crossings = 800;
    int seed = 1;
    int drift_from;
    real skews [4] = '{5.5, 8.0, 0.0, 2.75};

    // Reseed and set the lanes
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew_fault=%s", skew_fault));
    seed_from_name($sformatf("skew seed %0d", seed));
    setup_common();
    filler_chance = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = skews[lane];
      drift_rate[lane] = ((lane % 2) ? 1.0 : -1.0) / (4.0 * real'(crossings));
    end
    $display("bench: skew run, seed %0d, skews %0.2f %0.2f %0.2f %0.2f crossings%s", seed, skews[0], skews[1], skews[2], skews[3],
             skew_fault == "" ? "" : {", fault ", skew_fault});

    bring_up();
    start_traffic();
    wait_crossings(16);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write(lane, LANE_MOVES, 32'h0);
      lane_write(lane, LANE_RESTARTS, 32'h0);
      lane_write(lane, LANE_OVERFLOWS, 32'h0);
      lane_write(lane, LANE_UNDERFLOWS, 32'h0);
      lane_write(lane, SKEW_LOCK_LOSSES, 32'h0);
      report_latency(lane, "before drift");
    end

    // Drift, counting the frames that reach the pins meanwhile
    drift_from = crossing;
    skew_first = drift_from + 1;
    skew_last = drift_from + crossings - 9;
    $display("bench: drifting lanes 0 and 2 a period early and lanes 1 and 3 a period late over %0d crossings, counting frames %0d to %0d",
             crossings, skew_first, skew_last);
    drift_on = 1'b1;
    wait_crossings(crossings);
    for (int lane = 0; lane < LANES; lane++) report_latency(lane, "after drift");

    // Hold the final phase so that the buffers settle and the last events leave
    wait_crossings(4);
    drift_on = 1'b0;
    wait_until_crossing(skew_last + 48);
    for (int lane = 0; lane < LANES; lane++) report_latency(lane, "settled");
    skew_balance();
  endtask

  // Balance the words of each lane and check the counters that must stay zero
  task automatic skew_balance();
    bit [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      int words_in = skew_headers_in[lane] + skew_hit_words_in[lane];
      int words_out = skew_headers_out[lane];
      int lost = skew_headers_in[lane] - skew_headers_out[lane];
      int repeated = 0;
      int moves;
      foreach (skew_word_hits[id]) begin
        if (skew_word_lane[id] != lane || !skew_word_counted[id]) continue;
        if (skew_word_hits[id] > 0 && skew_word_taken[id] == skew_word_hits[id]) words_out++;
        else lost++;
        if (skew_word_extra[id] > 0) repeated++;
      end
      lane_read(lane, LANE_MOVES, value);
      moves = int'(value);

      $display("bench: lane %0d words in %0d (%0d headers, %0d hit words), out %0d, lost %0d, repeated %0d, moves %0d",
               lane, words_in, skew_headers_in[lane], skew_hit_words_in[lane], words_out, lost, repeated, moves);
      $display("FIGURE skew_lane%0d_words_in %0d", lane, words_in);
      $display("FIGURE skew_lane%0d_words_out %0d", lane, words_out);
      $display("FIGURE skew_lane%0d_lost %0d", lane, lost);
      $display("FIGURE skew_lane%0d_repeated %0d", lane, repeated);
      $display("FIGURE skew_lane%0d_moves %0d", lane, moves);

      if (skew_headers_in[lane] < skew_last - skew_first + 1) report_error($sformatf("lane %0d: %0d headers at the pins for %0d crossings", lane, skew_headers_in[lane], skew_last - skew_first + 1));
      if (skew_hit_words_in[lane] == 0) report_error($sformatf("lane %0d: no hit word counted", lane));
      if (lost != 0) report_error($sformatf("lane %0d: %0d words lost", lane, lost));
      if (repeated != 0) report_error($sformatf("lane %0d: %0d words repeated", lane, repeated));
      if (skew_untraced[lane] != 0) report_error($sformatf("lane %0d: %0d words with no hit to trace", lane, skew_untraced[lane]));
      if (skew_unknown[lane] != 0) report_error($sformatf("lane %0d: %0d delivered hits that no word carried", lane, skew_unknown[lane]));
      if (moves == 0) report_error($sformatf("lane %0d: no buffer move in a full period of drift", lane));

      // Check the buffer and aligner counters
      expect_read(lane_address(lane, LANE_RESTARTS), 32'h0, $sformatf("lane %0d RESTARTS during skew and drift", lane));
      expect_read(lane_address(lane, LANE_OVERFLOWS), 32'h0, $sformatf("lane %0d OVERFLOWS during skew and drift", lane));
      expect_read(lane_address(lane, LANE_UNDERFLOWS), 32'h0, $sformatf("lane %0d UNDERFLOWS during skew and drift", lane));
      expect_read(lane_address(lane, SKEW_LOCK_LOSSES), 32'h0, $sformatf("lane %0d LOCK_LOSSES during skew and drift", lane));

      // Check the hit counters since reset
      expect_read(lane_address(lane, LANE_UNLOCKED_HITS), 32'h0, $sformatf("lane %0d UNLOCKED_HITS", lane));
      expect_read(lane_address(lane, LANE_RANGE), 32'h0, $sformatf("lane %0d RANGE", lane));
      expect_read(lane_address(lane, LANE_EARLY), 32'h0, $sformatf("lane %0d EARLY", lane));
      expect_read(lane_address(lane, LANE_LATE), 32'h0, $sformatf("lane %0d LATE", lane));
      expect_read(lane_address(lane, LANE_SLOT_FULL), 32'h0, $sformatf("lane %0d SLOT_FULL", lane));
      expect_read(lane_address(lane, LANE_QUEUE_FULL), 32'h0, $sformatf("lane %0d QUEUE_FULL", lane));
      expect_read(lane_address(lane, LANE_REUSED), 32'h0, $sformatf("lane %0d REUSED", lane));
      expect_read(REG_LATE0 + 16'(lane), 32'h0, $sformatf("top LATE%0d", lane));
    end
  endtask
