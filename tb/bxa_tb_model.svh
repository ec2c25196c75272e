// Stimulus and expected events

  // Count cycles and crossings
  int cycle = 0;
  int crossing = -1;
  int cycle_limit = 20000;
  event core_edge;
  event strobe_edge;

  // Sample the register port
  bit cfg_pending = 1'b0;
  bit sampled_ack = 1'b0;
  bit [31:0] sampled_rdata = '0;

  // Set the lane clocks
  real rx_phase [LANES] = '{0.0, 0.0, 0.0, 0.0};
  real drift_rate [LANES] = '{0.0, 0.0, 0.0, 0.0};
  real rx_pause_until [LANES] = '{0.0, 0.0, 0.0, 0.0};
  bit drift_on = 1'b0;
  bit clocks_stopped = 1'b0;
  bit lane_lock [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit no_idle [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit scan_phase = 1'b0;

  class Frame;
    int crossing;
    real due;
    bit [63:0] words [$];
  endclass

  Frame lane_frames [LANES][$];

  // Generate repeatable random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_chance(real probability);
    return real'(random_word() % 1000000) < probability * 1000000.0;
  endfunction

  function automatic void seed_from_name(string name);
    for (int i = 0; i < name.len(); i++) begin
      random_state = random_state * 64'd1099511628211 + 64'(name[i]);
    end
    if (random_state == 0) random_state = 1;
    void'(random_word());
  endfunction

  // Read BANKS from the ID register
  int banks = 4;

  // Number the crossings as the lanes send them
  int crossing_number [MAX_CROSSINGS];
  int number_next = 0;
  int renumber_at = -1;
  int renumber_value = 0;

  // Set the traffic of each lane
  bit lane_sending [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  real lane_rate [LANES] = '{0.0, 0.0, 0.0, 0.0};
  real lane_skew [LANES] = '{1.0, 1.0, 1.0, 1.0};
  int full_from [LANES] = '{-1, -1, -1, -1};
  int full_until [LANES] = '{-1, -1, -1, -1};
  int pixel_group [LANES] = '{-1, -1, -1, -1};
  int group_of [4][256];
  int random_half [LANES] = '{-1, -1, -1, -1};
  int lane_count [LANES] = '{-1, -1, -1, -1};
  real filler_chance = 0.1;
  int hits_from = MAX_CROSSINGS;
  int hits_until = MAX_CROSSINGS;

  typedef struct {
    bit [1:0] chip;
    bit [7:0] pixel;
    bit [9:0] toa;
    bit [8:0] tot;
  } raw_hit_t;

  raw_hit_t forced_hits [LANES][$];

  // Keep the calibration and windows written to the design
  int cal_offset [LANES][4][256];
  int cal_slope [LANES][4][256];
  int cal_spare [LANES][4][256];
  int win_lo [LANES] = '{384, 384, 384, 384};
  int win_hi [LANES] = '{639, 639, 639, 639};

  // List the pixels in use by chip and bank
  int pixel_table [4][8][$];
  localparam int PIXELS_PER_BANK = 2;

  // Keep the expected hits of one lane and crossing in write order
  typedef struct {
    bit [1:0] chip;
    bit [7:0] pixel;
    bit [9:0] hit_time;
    bit [8:0] tot;
    int bank;
    bit full_rate;
  } hit_t;

  class Slot;
    hit_t hits [$];
    int per_bank [16];
  endclass

  Slot slots [int];

  int generated [LANES] = '{0, 0, 0, 0};
  int range_expected [LANES] = '{0, 0, 0, 0};
  int slot_full_expected [LANES] = '{0, 0, 0, 0};
  int queue_full_expected [LANES] = '{0, 0, 0, 0};
  int overflow_word [LANES] = '{-1, -1, -1, -1};
  bit slot_full_allowed [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int flag_drops [LANES][$];

  function automatic Slot slot_of(int k, int lane);
    int key = k * LANES + lane;
    if (!slots.exists(key)) slots[key] = new();
    return slots[key];
  endfunction

  function automatic int bank_of(bit [1:0] chip, bit [7:0] pixel);
    return (int'(chip) * 256 + int'(pixel)) % banks;
  endfunction

  function automatic void build_pixel_table();
    int count [4][8];
    for (int chip = 0; chip < 4; chip++) begin
      for (int bank = 0; bank < 8; bank++) begin
        pixel_table[chip][bank].delete();
        count[chip][bank] = 0;
      end
      for (int pixel = 0; pixel < 256; pixel++) begin
        int bank = bank_of(2'(chip), 8'(pixel));
        if (count[chip][bank] < PIXELS_PER_BANK) begin
          pixel_table[chip][bank].push_back(pixel);
          count[chip][bank]++;
        end
      end
    end

    // Split each pixel pair of one calibration word into two groups
    for (int chip = 0; chip < 4; chip++) begin
      int in_group [8];
      for (int bank = 0; bank < 8; bank++) in_group[bank] = 0;
      for (int pixel = 0; pixel < 256; pixel++) group_of[chip][pixel] = -1;
      for (int pair = 0; pair < 128; pair++) begin
        int even_bank = bank_of(2'(chip), 8'(2 * pair));
        int odd_bank = bank_of(2'(chip), 8'(2 * pair + 1));
        bit even_used = 1'b0;
        bit odd_used = 1'b0;
        for (int i = 0; i < pixel_table[chip][even_bank].size(); i++) if (pixel_table[chip][even_bank][i] == 2 * pair) even_used = 1'b1;
        for (int i = 0; i < pixel_table[chip][odd_bank].size(); i++) if (pixel_table[chip][odd_bank][i] == 2 * pair + 1) odd_used = 1'b1;
        if (!even_used || !odd_used) continue;
        if (in_group[even_bank] <= in_group[odd_bank]) begin
          group_of[chip][2 * pair] = 0;
          group_of[chip][2 * pair + 1] = 1;
          in_group[even_bank]++;
        end else begin
          group_of[chip][2 * pair] = 1;
          group_of[chip][2 * pair + 1] = 0;
          in_group[odd_bank]++;
        end
      end
    end
  endfunction

  // Correct the time of arrival
  function automatic int corrected_time(int lane, raw_hit_t hit);
    int offset = cal_offset[lane][hit.chip][hit.pixel];
    int slope = cal_slope[lane][hit.chip][hit.pixel];
    return int'(hit.toa) - offset - ((slope * int'(hit.tot)) >>> 6);
  endfunction

  function automatic bit [31:0] lane_record(raw_hit_t hit);
    return {1'b1, hit.chip, hit.pixel, hit.toa, hit.tot, 2'b00};
  endfunction

  function automatic int next_number(int k);
    int number;
    if (k == renumber_at) number = renumber_value;
    else number = number_next;
    number_next = (number + 1) & 4095;
    return number;
  endfunction

  function automatic int expected_destination(int lane, int k, raw_hit_t hit);
    int t = corrected_time(lane, hit);
    if (t < -1024 || t > 2047) return -1;
    if (t < 0) return k - 1;
    if (t > 1023) return k + 1;
    return k;
  endfunction

  // Pick one hit for a bank and half word
  function automatic raw_hit_t pick_hit(int lane, int bank, int half);
    raw_hit_t hit;
    int chip;
    int choices [$];
    chip = 2 * half + random_below(2);
    for (int attempt = 0; attempt <= banks && choices.size() == 0; attempt++) begin
      int candidate_bank = (bank + attempt) % banks;
      for (int i = 0; i < pixel_table[chip][candidate_bank].size(); i++) begin
        int pixel = pixel_table[chip][candidate_bank][i];
        if (pixel_group[lane] < 0 || group_of[chip][pixel] == pixel_group[lane]) choices.push_back(pixel);
      end
    end
    hit.chip = 2'(chip);
    hit.pixel = 8'(choices[random_below(choices.size())]);
    hit.toa = 10'(random_below(1024));
    hit.tot = 9'(random_below(512));
    return hit;
  endfunction

  function automatic bit in_full_phase(int lane, int k);
    return k >= full_from[lane] && k < full_until[lane];
  endfunction

  function automatic void plan_crossing(int k);
    crossing_number[k] = next_number(k);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sending[lane]) plan_frame(lane, k);
    end
  endfunction

  function automatic void plan_frame(int lane, int k);
    Frame frame = new();
    raw_hit_t chosen [$];
    raw_hit_t low [$];
    raw_hit_t high [$];
    bit low_refused [$];
    bit high_refused [$];
    int count;
    int order [$];
    int words;
    bit full;

    frame.crossing = k;
    frame.due = $realtime + lane_skew[lane] * 4.0 * period_ns;
    frame.words.push_back({1'b0, 15'h5C3A, 16'h0000, 1'b0, 19'h00000, 12'(crossing_number[k])});

    // Choose the hits of this crossing
    full = in_full_phase(lane, k);
    if (k >= hits_from && k < hits_until) begin
      if (full) begin
        count = banks;
      end else if (lane_count[lane] >= 0) begin
        count = lane_count[lane];
      end else begin
        count = 0;
        for (int trial = 0; trial < 4; trial++) if (random_chance(lane_rate[lane])) count++;
      end
      for (int bank = 0; bank < banks; bank++) order.push_back(bank);
      order.shuffle();
      for (int i = 0; i < count; i++) begin
        int half = (random_half[lane] >= 0) ? random_half[lane] : (i % 2);
        int bank = order[i % banks];
        chosen.push_back(pick_hit(lane, bank, half));
      end
    end
    while (forced_hits[lane].size() > 0) chosen.push_back(forced_hits[lane].pop_front());

    // Keep every slot within eight hits per bank, unless a refused hit is wanted
    foreach (chosen[i]) begin
      int destination = expected_destination(lane, k, chosen[i]);
      bit refused = 1'b0;
      if (destination >= 0) begin
        Slot slot = slot_of(destination, lane);
        int bank = bank_of(chosen[i].chip, chosen[i].pixel);
        if (slot.per_bank[bank] >= 8) begin
          if (!slot_full_allowed[lane]) continue;
          refused = 1'b1;
        end else begin
          slot.per_bank[bank]++;
        end
      end
      if (chosen[i].chip[1]) begin
        high.push_back(chosen[i]);
        high_refused.push_back(refused);
      end else begin
        low.push_back(chosen[i]);
        low_refused.push_back(refused);
      end
    end

    // Pack two records to a word
    words = (low.size() > high.size()) ? low.size() : high.size();
    for (int word = 0; word < words; word++) begin
      bit [31:0] low_record = (word < low.size()) ? lane_record(low[word]) : 32'h0;
      bit [31:0] high_record = (word < high.size()) ? lane_record(high[word]) : 32'h0;
      frame.words.push_back({high_record, low_record});
      if (word < low.size()) begin
        if (low_refused[word]) expect_slot_full(lane, k, low[word]);
        else expect_hit(lane, k, low[word], full);
      end
      if (word < high.size()) begin
        if (high_refused[word]) expect_slot_full(lane, k, high[word]);
        else if (word == overflow_word[lane]) expect_queue_full(lane, k);
        else expect_hit(lane, k, high[word], full);
      end
    end
    overflow_word[lane] = -1;
    if (words < 2 && random_chance(filler_chance)) frame.words.push_back({1'b0, 31'(random_word() & 32'h3FFF_FFFF), 1'b0, 31'(random_word())});
    lane_frames[lane].push_back(frame);
  endfunction

  // Count a hit that finds its slot's bank full, and flag the record of that slot
  bit full_slot [int];

  function automatic void expect_slot_full(int lane, int k, raw_hit_t hit);
    generated[lane]++;
    slot_full_expected[lane]++;
    full_slot[expected_destination(lane, k, hit) * LANES + lane] = 1'b1;
  endfunction

  // Count a hit that finds its bank's write queue full, and flag the next record
  function automatic void expect_queue_full(int lane, int k);
    generated[lane]++;
    queue_full_expected[lane]++;
    flag_drops[lane].push_back(k);
  endfunction

  function automatic void expect_hit(int lane, int k, raw_hit_t hit, bit full);
    int t = corrected_time(lane, hit);
    int destination = expected_destination(lane, k, hit);
    hit_t entry;
    Slot slot;
    if (destination < 0) begin
      range_expected[lane]++;
      flag_drops[lane].push_back(k);
      return;
    end
    entry.chip = hit.chip;
    entry.pixel = hit.pixel;
    entry.hit_time = 10'(t - 1024 * (destination - k));
    entry.tot = hit.tot;
    entry.bank = bank_of(hit.chip, hit.pixel);
    entry.full_rate = full;
    slot = slot_of(destination, lane);
    slot.hits.push_back(entry);
    generated[lane]++;
  endfunction

  // Order the record by bank and tag pileup
  function automatic int window_distance(int lane, int hit_time);
    if (hit_time < win_lo[lane]) return win_lo[lane] - hit_time;
    if (hit_time > win_hi[lane]) return hit_time - win_hi[lane];
    return 0;
  endfunction

  typedef struct {
    bit [31:0] item;
    int bank;
    bit full_rate;
  } expected_item_t;

  function automatic void expected_items(int k, int lane, output expected_item_t items [$]);
    Slot slot = slot_of(k, lane);
    items.delete();
    for (int bank = 0; bank < banks; bank++) begin
      foreach (slot.hits[i]) begin
        hit_t hit = slot.hits[i];
        bit pileup_tag = 1'b0;
        expected_item_t entry;
        if (hit.bank != bank) continue;
        foreach (slot.hits[j]) begin
          hit_t other = slot.hits[j];
          int mine = window_distance(lane, int'(hit.hit_time));
          int theirs = window_distance(lane, int'(other.hit_time));
          if (j == i || other.bank != bank || other.chip != hit.chip || other.pixel != hit.pixel) continue;
          if (theirs < mine || (theirs == mine && j < i)) pileup_tag = 1'b1;
        end
        entry.item = {2'(lane), hit.chip, hit.pixel, hit.hit_time, hit.tot, pileup_tag};
        entry.bank = bank;
        entry.full_rate = hit.full_rate;
        items.push_back(entry);
      end
    end
  endfunction
