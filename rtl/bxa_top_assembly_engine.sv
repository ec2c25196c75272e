// Event assembly engine
module bxa_top_assembly_engine (
  input  logic        clk,
  input  logic        rst_n,

  // Window to build, from the window table
  input  logic        start,
  input  logic [2:0]  start_entry,
  input  logic [11:0] start_crossing,
  input  logic        window_ended,
  input  logic [3:0]  window_reset_seen,
  input  logic        window_after_loss,
  input  logic        later_match,
  input  logic        lane_free,

  // Lane record FIFOs
  input  logic        head_available [4],
  input  logic [63:0] head_data [4],
  input  logic        head_loading [4],
  input  logic        offer_pending [4],
  input  logic [11:0] offer_crossing [4],
  output logic        pop,
  output logic        stale_discard,

  // State seen by the window table
  output logic        busy,
  output logic        in_lanes,
  output logic [1:0]  lane,
  output logic [2:0]  entry,
  output logic        finish,
  output logic [2:0]  finish_entry,

  // Event queue, which takes a closing event's last hit word and header together
  output logic        write_valid,
  output logic [63:0] write_data,
  output logic        write_is_header,
  output logic        header_valid,
  output logic [63:0] header_data,
  input  logic        write_ready
);

  import bxa_pkg::*;

  // Window being built
  logic          active;
  logic [11:0]   crossing;
  logic          in_record;
  logic          record_take;
  logic [4:0]    words_left;
  logic          count_even;
  logic [31:0]   first_hit;
  logic          first_hit_valid;
  logic [31:0]   pending_item;
  logic          pending_valid;
  logic [7:0]    hit_count;
  logic [3:0]    late;
  logic [3:0]    flagged;

  // Event waiting for its closing words to enter the queue
  logic          close_valid;
  logic [2:0]    close_entry;
  logic          close_flush;
  logic [31:0]   close_item;
  logic [63:0]   close_word;

  logic [61:0]   head;
  logic [11:0]   record_crossing;
  logic [5:0]    record_count;
  logic [3:0]    record_flags;
  logic          self_match;
  logic          pending_here;
  logic          look;
  logic          take_first;
  logic          discard_first;
  logic          skip_lane;
  logic          next_word;
  logic          consume;
  logic          last_word;
  logic [1:0]    item_count;
  logic [31:0]   item_low;
  logic [31:0]   item_high;
  logic          capture_first;
  logic [1:0]    pack_count;
  logic [31:0]   pack_low;
  logic [31:0]   pack_high;
  logic          emit;
  logic [63:0]   emit_word;
  logic          lane_end;
  logic          closing;
  logic          close_push;

  logic          pending_next;
  logic [31:0]   pending_item_next;
  logic          first_hit_valid_next;
  logic [31:0]   first_hit_next;
  logic [7:0]    hit_count_next;
  logic [3:0]    late_next;
  logic [3:0]    flagged_next;
  event_header_t event_header;

  // Look at the head of the current lane
  assign head            = head_data[lane][61:0];
  assign record_crossing = head[31:20];
  assign record_count    = head[19:14];
  assign record_flags    = head[13:10];
  assign self_match      = (record_crossing == crossing);
  assign pending_here    = offer_pending[lane] && (offer_crossing[lane] == crossing);

  // Decide on the lane: take, discard, skip or wait. The last lane waits while the
  // previous event's closing words are still held.
  assign look          = active && !in_record && lane_free && !(close_valid && (lane == 2'd3));
  assign take_first    = look && head_available[lane] && self_match;
  assign discard_first = look && head_available[lane] && !self_match && !later_match;
  assign skip_lane     = look && (head_available[lane] ? (!self_match && later_match) : (window_ended && !pending_here && !head_loading[lane]));
  assign next_word     = active && in_record && head_available[lane];

  // Unpack the items of this word, with the lane number filled in
  assign last_word = (words_left == 5'd1);
  assign item_low  = take_first ? {lane, head[61:32]} : {lane, head[29:0]};
  assign item_high = {lane, head[61:32]};

  always_comb begin
    item_count = 2'd0;
    if (take_first) begin
      item_count = (record_count != 6'd0) ? 2'd1 : 2'd0;
    end else if (next_word && record_take) begin
      item_count = (last_word && count_even) ? 2'd1 : 2'd2;
    end
  end

  // Keep the first hit of the event apart for the first word, which also holds the header
  assign capture_first = !first_hit_valid && (item_count != 2'd0);
  assign pack_count    = capture_first ? item_count - 2'd1 : item_count;
  assign pack_low      = capture_first ? item_high : item_low;
  assign pack_high     = item_high;

  // Pair items into words
  always_comb begin
    emit      = 1'b0;
    emit_word = {pack_high, pack_low};
    if (pending_valid && (pack_count != 2'd0)) begin
      emit      = 1'b1;
      emit_word = {pack_low, pending_item};
    end else if (pack_count == 2'd2) begin
      emit = 1'b1;
    end
  end

  // Hit words wait behind the previous event's closing words
  assign consume  = take_first || discard_first || next_word;
  assign pop      = consume && (!emit || (write_ready && !close_valid));
  assign lane_end = skip_lane || (pop && take_first && (record_count[5:1] == 5'd0)) || (pop && next_word && record_take && last_word);
  assign closing  = lane_end && (lane == 2'd3);

  assign stale_discard = pop && discard_first;

  // Work out the state after this cycle, which a closing event takes as final
  always_comb begin
    pending_next      = pending_valid;
    pending_item_next = pending_item;
    if (pop && emit) begin
      pending_next      = (pack_count == 2'd2) && pending_valid;
      pending_item_next = pack_high;
    end else if (pop && (pack_count == 2'd1)) begin
      pending_next      = 1'b1;
      pending_item_next = pack_low;
    end
  end

  always_comb begin
    first_hit_valid_next = first_hit_valid;
    first_hit_next       = first_hit;
    hit_count_next       = hit_count;
    late_next            = late;
    flagged_next         = flagged;
    if (pop && capture_first) begin
      first_hit_valid_next = 1'b1;
      first_hit_next       = item_low;
    end
    if (pop && take_first) begin
      hit_count_next       = hit_count + {2'd0, record_count};
      flagged_next[lane]   = |record_flags;
    end
    if (skip_lane) begin
      late_next[lane] = 1'b1;
    end
  end

  // Compose the event header, to which the queue adds its own overload bit
  always_comb begin
    event_header          = '0;
    event_header.crossing = crossing;
    event_header.count    = hit_count_next;
    event_header.late     = late_next;
    event_header.flagged  = flagged_next | window_reset_seen;
    event_header.overload = window_after_loss;
  end

  // Hold the closing words until the queue has room for both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_entry <= '0;
      close_flush <= 1'b0;
    end else if (closing) begin
      close_valid <= 1'b1;
      close_entry <= entry;
      close_flush <= pending_next;
    end else if (close_push) begin
      close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      close_item <= pending_item_next;
      close_word <= {first_hit_valid_next ? first_hit_next : 32'd0, event_header};
    end
  end

  // Drive the queue: a hit word, a closing hit word and header, or a header alone
  assign close_push      = close_valid && write_ready;
  assign write_valid     = (pop && emit) || close_push;
  assign write_is_header = close_valid && !close_flush;
  assign header_valid    = close_push && close_flush;
  assign header_data     = close_word;

  always_comb begin
    write_data = emit_word;
    if (close_valid) begin
      write_data = close_flush ? {32'd0, close_item} : close_word;
    end
  end

  assign finish       = close_push;
  assign finish_entry = close_entry;

  // Step through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      entry           <= '0;
      crossing        <= '0;
      lane            <= '0;
      in_record       <= 1'b0;
      record_take     <= 1'b0;
      words_left      <= '0;
      count_even      <= 1'b0;
      first_hit_valid <= 1'b0;
      pending_valid   <= 1'b0;
      hit_count       <= '0;
      late            <= '0;
      flagged         <= '0;
    end else if (start) begin
      active          <= 1'b1;
      entry           <= start_entry;
      crossing        <= start_crossing;
      lane            <= '0;
      in_record       <= 1'b0;
      first_hit_valid <= 1'b0;
      pending_valid   <= 1'b0;
      hit_count       <= '0;
      late            <= '0;
      flagged         <= '0;
    end else if (active) begin
      pending_valid   <= pending_next;
      first_hit_valid <= first_hit_valid_next;
      hit_count       <= hit_count_next;
      late            <= late_next;
      flagged         <= flagged_next;
      if (pop && (take_first || discard_first)) begin
        in_record   <= (record_count[5:1] != 5'd0);
        record_take <= take_first;
        words_left  <= record_count[5:1];
        count_even  <= !record_count[0];
      end else if (pop && next_word) begin
        in_record  <= !last_word;
        words_left <= words_left - 5'd1;
      end
      if (lane_end) begin
        lane <= lane + 2'd1;
      end
      if (closing) begin
        active <= 1'b0;
      end
    end
  end

  // Hold the first hit and an unpaired item
  always_ff @(posedge clk) begin
    if (active) begin
      first_hit    <= first_hit_next;
      pending_item <= pending_item_next;
    end
  end

  // Take the next window in the cycle the last lane ends
  assign busy     = active && !closing;
  assign in_lanes = active;

endmodule
