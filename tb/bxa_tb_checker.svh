// Event checker

  localparam int MODE_STRICT = 0;
  localparam int MODE_FLAGS_FREE = 1;
  localparam int MODE_LOOSE = 2;
  localparam int MODE_SUBSET = 3;

  // Count errors
  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) $display("ERROR: %s", message);
    if (errors == 60) begin
      $display("bench: stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Relax lane checks over ranges of crossings
  typedef struct {
    int lane;
    int first;
    int last;
    int mode;
  } disturbance_t;

  disturbance_t disturbances [$];
  int default_mode = MODE_STRICT;
  int first_strict = MAX_CROSSINGS;
  bit overload_allowed = 1'b0;
  bit records_may_be_late = 1'b0;

  // Open the range before the disturbance ends, because its events can be checked before the end is known.
  function automatic int add_disturbance(int lane, int first, int last, int mode);
    disturbance_t entry;
    entry.lane = lane;
    entry.first = first;
    entry.last = last;
    entry.mode = mode;
    disturbances.push_back(entry);
    return disturbances.size() - 1;
  endfunction

  function automatic void end_disturbance(int index, int last);
    disturbances[index].last = last;
    $display("bench: lane %0d crossings %0d to %0d checked as %s", disturbances[index].lane, disturbances[index].first, last, mode_name(disturbances[index].mode));
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      MODE_FLAGS_FREE: return "exact hits, flags free";
      MODE_LOOSE: return "exact unless flagged";
      MODE_SUBSET: return "subset of the hits sent";
      default: return "strict";
    endcase
  endfunction

  function automatic int lane_mode(int k, int lane);
    int mode = default_mode;
    if (k < first_strict) mode = MODE_SUBSET;
    foreach (disturbances[i]) begin
      if (disturbances[i].lane == lane && k >= disturbances[i].first && k <= disturbances[i].last && disturbances[i].mode > mode) mode = disturbances[i].mode;
    end
    return mode;
  endfunction

  // Excuse crossings passed by a preset or a reset
  typedef struct {
    int first;
    int last;
  } range_t;

  range_t excused [$];
  range_t unmatched_allowed [$];

  function automatic bit is_required(int k);
    if (k < first_strict) return 1'b0;
    foreach (excused[i]) if (k >= excused[i].first && k <= excused[i].last) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit unmatched_ok();
    if (crossing < first_strict + 24) return 1'b1;
    foreach (unmatched_allowed[i]) if (crossing >= unmatched_allowed[i].first && crossing <= unmatched_allowed[i].last) return 1'b1;
    return 1'b0;
  endfunction

  // Track events and hits
  bit event_seen [int];
  bit event_dropped [int];
  bit [63:0] collected [2][$];
  int words_needed [2] = '{0, 0};
  int last_event [2] = '{-1, -1};
  int last_event_cycle [2] = '{0, 0};
  int events_seen [2] = '{0, 0};
  int events_counted [2] = '{0, 0};
  int dropped_seen [2] = '{0, 0};
  int events_checked = 0;
  int items_carried = 0;
  int hits_checked = 0;
  bit silence_check = 1'b0;
  bit silence_reported [2] = '{1'b0, 1'b0};

  int delivered [LANES] = '{0, 0, 0, 0};
  int delivered_full [LANES][8];
  int delivered_tagged [LANES] = '{0, 0, 0, 0};
  int lost_in_dropped [LANES] = '{0, 0, 0, 0};
  int flagged_events [LANES] = '{0, 0, 0, 0};
  bit event_late [int];
  bit [3:0] late_by_number [int];
  bit event_flagged [int];
  int event_hits [int];

  function automatic void restart_parser();
    for (int queue = 0; queue < 2; queue++) begin
      if (collected[queue].size() > 0) $display("bench: up%0d partial event of %0d words discarded at reset", queue, collected[queue].size());
      collected[queue].delete();
      words_needed[queue] = 0;
      last_event[queue] = -1;
      last_event_cycle[queue] = cycle;
    end
  endfunction

  function automatic void take_uplink_word(int queue, bit [63:0] word);
    if ($isunknown(word)) report_error($sformatf("up%0d_data has unknown bits while valid (%h)", queue, word));
    if (words_needed[queue] == 0) words_needed[queue] = (int'(word[19:12]) + 2) / 2;
    collected[queue].push_back(word);
    words_needed[queue]--;
    if (words_needed[queue] == 0) begin
      check_event(queue, collected[queue]);
      collected[queue].delete();
    end
  endfunction

  function automatic void check_uplink_silence();
    for (int queue = 0; queue < 2; queue++) begin
      if (!silence_check || silence_reported[queue]) continue;
      if (cycle - last_event_cycle[queue] > 400) begin
        report_error($sformatf("up%0d sent no event for 400 cycles (crossing %0d)", queue, crossing));
        silence_reported[queue] = 1'b1;
      end
    end
  endfunction

  // Find the latest crossing with this number whose window can have opened
  function automatic int find_crossing(int number);
    int newest = crossing - 16;
    int oldest = (crossing - 600 > 0) ? crossing - 600 : 0;
    for (int k = newest; k >= oldest; k--) begin
      if (crossing_number[k] == number) return k;
    end
    return -1;
  endfunction

  function automatic void check_event(int queue, input bit [63:0] words [$]);
    bit [31:0] items [$];
    bit [31:0] header;
    bit [31:0] lane_hits [LANES][$];
    int number;
    int count;
    bit [3:0] late;
    bit [3:0] flagged;
    bit overload;
    int k;
    int missing;
    int previous_lane;

    foreach (words[i]) begin
      items.push_back(words[i][31:0]);
      items.push_back(words[i][63:32]);
    end
    header = items[0];
    number = int'(header[31:20]);
    count = int'(header[19:12]);
    late = header[11:8];
    flagged = header[7:4];
    overload = header[3];
    late_by_number[number] = late;
    events_seen[queue]++;
    items_carried += 1 + count;
    events_counted[queue]++;
    last_event_cycle[queue] = cycle;
    silence_reported[queue] = 1'b0;

    // Check the format
    if (header[2:0] != 3'b000) report_error($sformatf("up%0d event %0d: header bits 2:0 are %b", queue, number, header[2:0]));
    if ((number & 1) != queue) report_error($sformatf("up%0d carries event of crossing %0d", queue, number));
    if (count > 32 * banks) report_error($sformatf("up%0d event %0d: count %0d above 32 x BANKS", queue, number, count));
    if (items.size() > count + 1 && items[items.size() - 1] != 32'h0) report_error($sformatf("up%0d event %0d: last word's upper item is %h, not 0", queue, number, items[items.size() - 1]));
    previous_lane = 0;
    for (int i = 1; i <= count; i++) begin
      int lane = int'(items[i][31:30]);
      if (lane < previous_lane) report_error($sformatf("up%0d event %0d: lane %0d hit after lane %0d", queue, number, lane, previous_lane));
      previous_lane = lane;
      lane_hits[lane].push_back(items[i]);
    end

    k = find_crossing(number);
    if (k < 0) begin
      if (!unmatched_ok()) report_error($sformatf("up%0d event for crossing %0d matches no crossing in flight (at crossing %0d)", queue, number, crossing));
      if (count != 0) report_error($sformatf("up%0d event %0d carries %0d hits but no lane sent that crossing", queue, number, count));
      return;
    end

    // Check order, repeats and dropped events
    if (event_seen.exists(k)) begin
      report_error($sformatf("up%0d event for crossing %0d sent twice", queue, number));
      return;
    end
    event_seen[k] = 1'b1;
    if (last_event[queue] >= 0 && k <= last_event[queue]) report_error($sformatf("up%0d event %0d after event %0d, out of crossing order", queue, number, crossing_number[last_event[queue]]));
    missing = 0;
    if (last_event[queue] >= 0) begin
      for (int other = last_event[queue] + 1; other < k; other++) begin
        if ((crossing_number[other] & 1) == queue && is_required(other) && !event_seen.exists(other)) begin
          missing++;
          event_dropped[other] = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            Slot slot = slot_of(other, lane);
            lost_in_dropped[lane] += slot.hits.size();
          end
          if (!overload_allowed) report_error($sformatf("up%0d event of crossing %0d missing before event %0d", queue, crossing_number[other], number));
        end
      end
    end
    dropped_seen[queue] += missing;
    if (overload_allowed) begin
      if (overload != (missing > 0)) report_error($sformatf("up%0d event %0d: overload %0d after %0d dropped events", queue, number, overload, missing));
    end else if (overload) begin
      report_error($sformatf("up%0d event %0d: overload set with no event dropped", queue, number));
    end
    last_event[queue] = k;

    // Check each lane
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane(queue, k, lane, late[lane], flagged[lane], lane_hits[lane]);
    end
    events_checked++;
  endfunction

  function automatic void check_lane(int queue, int k, int lane, bit late, bit flagged, input bit [31:0] got [$]);
    expected_item_t expected [$];
    int mode = lane_mode(k, lane);
    int number = crossing_number[k];
    bit exact;
    expected_items(k, lane, expected);
    if (flagged) flagged_events[lane]++;
    hits_checked += got.size();
    event_late[k * LANES + lane] = late;
    event_flagged[k * LANES + lane] = flagged;
    event_hits[k * LANES + lane] = got.size();

    case (mode)
      MODE_SUBSET: begin
        if (late && got.size() != 0) report_error($sformatf("event %0d: lane %0d late but carries %0d hits", number, lane, got.size()));
        match_subset(number, lane, expected, got);
        return;
      end
      MODE_LOOSE: begin
        if (late) begin
          if (!records_may_be_late) report_error($sformatf("event %0d: lane %0d flagged late", number, lane));
          if (got.size() != 0) report_error($sformatf("event %0d: lane %0d late but carries %0d hits", number, lane, got.size()));
          return;
        end
        exact = !flagged;
      end
      MODE_FLAGS_FREE: begin
        if (late) report_error($sformatf("event %0d: lane %0d flagged late", number, lane));
        exact = 1'b1;
      end
      default: begin
        if (late) report_error($sformatf("event %0d: lane %0d flagged late", number, lane));
        if (flagged && !drop_flag_near(k, lane) && !full_slot.exists(k * LANES + lane)) report_error($sformatf("event %0d: lane %0d flagged", number, lane));
        if (!flagged && full_slot.exists(k * LANES + lane)) report_error($sformatf("event %0d: lane %0d not flagged after a hit was refused at a full slot", number, lane));
        exact = 1'b1;
      end
    endcase

    if (!exact) begin
      match_subset(number, lane, expected, got);
      return;
    end
    if (got.size() != expected.size()) begin
      report_error($sformatf("event %0d: lane %0d has %0d hits, expected %0d", number, lane, got.size(), expected.size()));
      show_difference(lane, expected, got);
    end else begin
      foreach (got[i]) begin
        if (got[i] != expected[i].item) begin
          report_error($sformatf("event %0d: lane %0d hit %0d is %h, expected %h", number, lane, i, got[i], expected[i].item));
          show_difference(lane, expected, got);
          break;
        end
      end
    end
    count_delivered(lane, expected, got);
  endfunction

  // Find the records that can carry the dropped flag of an out-of-range hit in a frame.
  // The flag goes on the next record sent after the drop, which closed about 16 crossings
  // after a crossing that began when the frame reached the walk pipeline.
  function automatic int flag_first(int frame, int lane);
    return frame + int'($floor(lane_skew[lane])) - 17;
  endfunction

  function automatic int flag_last(int frame, int lane);
    return frame + int'($ceil(lane_skew[lane])) - 10;
  endfunction

  function automatic bit drop_flag_near(int k, int lane);
    for (int i = 0; i < flag_drops[lane].size(); i++) begin
      if (k >= flag_first(flag_drops[lane][i], lane) && k <= flag_last(flag_drops[lane][i], lane)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check that every out-of-range hit flagged a record
  function automatic void check_range_flags();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < flag_drops[lane].size(); i++) begin
        bit found = 1'b0;
        for (int k = flag_first(flag_drops[lane][i], lane); k <= flag_last(flag_drops[lane][i], lane); k++) begin
          if (event_flagged.exists(k * LANES + lane) && event_flagged[k * LANES + lane]) found = 1'b1;
        end
        if (!found && lane_mode(flag_drops[lane][i], lane) == MODE_STRICT) report_error($sformatf("lane %0d: no record flagged the out-of-range hit of crossing %0d", lane, crossing_number[flag_drops[lane][i]]));
      end
    end
  endfunction

  // Match delivered hits as a subsequence of those sent, pileup tags aside
  function automatic void match_subset(int number, int lane, input expected_item_t expected [$], input bit [31:0] got [$]);
    int position = 0;
    foreach (got[i]) begin
      while (position < expected.size() && expected[position].item[31:1] != got[i][31:1]) position++;
      if (position == expected.size()) begin
        report_error($sformatf("event %0d: lane %0d hit %h not expected here (repeated, misplaced or out of order)", number, lane, got[i]));
        show_difference(lane, expected, got);
        return;
      end
      delivered[lane]++;
      if (expected[position].full_rate) delivered_full[lane][expected[position].bank]++;
      if (got[i][0]) delivered_tagged[lane]++;
      position++;
    end
  endfunction

  function automatic void count_delivered(int lane, input expected_item_t expected [$], input bit [31:0] got [$]);
    foreach (got[i]) begin
      delivered[lane]++;
      if (got[i][0]) delivered_tagged[lane]++;
      foreach (expected[j]) begin
        if (expected[j].item == got[i]) begin
          if (expected[j].full_rate) delivered_full[lane][expected[j].bank]++;
          break;
        end
      end
    end
  endfunction

  function automatic void show_difference(int lane, input expected_item_t expected [$], input bit [31:0] got [$]);
    if (errors > 20) return;
    foreach (expected[i]) $display("  expected lane %0d bank %0d chip %0d pixel %0d time %0d tot %0d pileup %0d", lane, expected[i].bank, expected[i].item[29:28], expected[i].item[27:20], expected[i].item[19:10], expected[i].item[9:1], expected[i].item[0]);
    foreach (got[i]) $display("  received lane %0d chip %0d pixel %0d time %0d tot %0d pileup %0d", got[i][31:30], got[i][29:28], got[i][27:20], got[i][19:10], got[i][9:1], got[i][0]);
  endfunction

  // Check that every required event has left
  function automatic void check_all_events_left(int last);
    int absent = 0;
    for (int k = first_strict; k <= last; k++) begin
      if (!is_required(k) || event_seen.exists(k) || event_dropped.exists(k)) continue;
      absent++;
      if (absent <= 5) report_error($sformatf("no event for crossing %0d", crossing_number[k]));
    end
    if (absent > 5) report_error($sformatf("%0d events missing in all", absent));
  endfunction

  // Check events whose whole window lay inside a core reset
  typedef struct {
    int lane;
    int first;
    int last;
  } in_reset_t;

  in_reset_t in_reset_checks [$];

  function automatic void check_in_reset_events();
    foreach (in_reset_checks[i]) begin
      int lane = in_reset_checks[i].lane;
      int checked = 0;
      for (int k = in_reset_checks[i].first; k <= in_reset_checks[i].last; k++) begin
        int key = k * LANES + lane;
        if (!event_late.exists(key)) continue;
        checked++;
        if (!event_late[key] || !event_flagged[key] || event_hits[key] != 0) report_error($sformatf("event %0d: lane %0d in core reset for the whole window, but late %0d flagged %0d hits %0d", crossing_number[k], lane, event_late[key], event_flagged[key], event_hits[key]));
      end
      $display("bench: lane %0d, %0d events with the whole window in core reset checked", lane, checked);
      if (checked == 0) report_error($sformatf("lane %0d: no event had its window inside the core reset", lane));
    end
  endfunction

  int last_progress = 0;

  function automatic void progress_report();
    if (crossing - last_progress >= 250) begin
      last_progress = crossing;
      $display("bench: crossing %0d (number %0d), %0d events and %0d hits checked, %0d errors", crossing, crossing_number[crossing], events_checked, hits_checked, errors);
    end
  endfunction
