// Lane merge
module bxa_lane_merge #(
  parameter int BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hold,
  input  logic                       link_hold,

  // Crossing strobe
  input  logic                       strobe,
  input  logic [11:0]                crossing_close,

  // Lane flags
  input  logic                       reset_event,
  input  logic                       buffer_event,
  input  logic                       unlocked,
  input  logic                       drop_event,

  // Read-out requests
  input  logic [BANKS-1:0]           bank_ready,
  output logic                       load_start,
  output logic [11:0]                load_crossing,

  // Bank records
  input  logic [BANKS-1:0]           record_valid,
  input  logic [BANKS-1:0][3:0]      record_remaining,
  input  logic [BANKS-1:0]           record_lost,
  input  logic [BANKS-1:0][29:0]     item_first,
  input  logic [BANKS-1:0][29:0]     item_second,
  output logic [BANKS-1:0][1:0]      pop,
  output logic                       record_release,

  // Slot link
  output logic                       slot_valid,
  input  logic                       slot_ready,
  output logic [63:0]                slot_data
);

  localparam int RUNS = 8;

  // Owed records, kept as runs of consecutive crossings so that a long stall
  // of the slot link costs no storage per crossing
  logic [11:0] run_start  [RUNS];
  logic [11:0] run_length [RUNS];
  logic [2:0]  run_head;
  logic [3:0]  run_count;
  logic [11:0] head_used;

  logic [2:0]  run_tail;
  logic [2:0]  run_free;
  logic        extend;
  logic        append;
  logic        missed;
  logic        head_last;

  assign run_tail        = run_head + run_count[2:0] - 3'd1;
  assign run_free        = run_head + run_count[2:0];
  assign extend          = strobe && run_count != 4'd0
                        && (run_start[run_tail] + run_length[run_tail] == crossing_close)
                        && run_length[run_tail] != 12'hFFF;
  assign append          = strobe && !extend && run_count != 4'(RUNS);
  assign missed          = strobe && !extend && run_count == 4'(RUNS);

  // Records started and not yet sent
  localparam int INFLIGHT = 8;

  logic [11:0] inflight_crossing [INFLIGHT];
  logic [2:0]  inflight_head;
  logic [3:0]  inflight_count;

  assign load_crossing = run_start[run_head] + head_used;
  assign load_start    = run_count != 4'd0 && (&bank_ready) && !hold && inflight_count != 4'(INFLIGHT);
  assign head_last     = load_start && (head_used + 12'd1 == run_length[run_head])
                      && !(extend && run_tail == run_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_head  <= '0;
      run_count <= '0;
      head_used <= '0;
      for (int run = 0; run < RUNS; run++) begin
        run_start[run]  <= '0;
        run_length[run] <= '0;
      end
    end else begin
      if (extend) begin
        run_length[run_tail] <= run_length[run_tail] + 12'd1;
      end

      if (append) begin
        run_start[run_free]  <= crossing_close;
        run_length[run_free] <= 12'd1;
      end

      if (head_last) begin
        run_head  <= run_head + 3'd1;
        head_used <= '0;
      end else if (load_start) begin
        head_used <= head_used + 12'd1;
      end

      run_count <= run_count + {3'b000, append} - {3'b000, head_last};
    end
  end

  // Find the first two banks that still hold items
  logic [BANKS-1:0] nonempty;
  logic             has_first;
  logic             has_second_bank;
  int unsigned      first_bank;
  int unsigned      second_bank;

  always_comb begin
    has_first       = 1'b0;
    has_second_bank = 1'b0;
    first_bank      = 0;
    second_bank     = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      nonempty[bank] = record_remaining[bank] != 4'd0;
    end
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (nonempty[bank]) begin
        second_bank     = first_bank;
        has_second_bank = has_first;
        first_bank      = bank;
        has_first       = 1'b1;
      end
    end
  end

  logic        first_two;
  logic        has_second;
  logic [29:0] first_item;
  logic [29:0] second_item;

  assign first_two   = record_remaining[first_bank] >= 4'd2;
  assign has_second  = first_two || has_second_bank;
  assign first_item  = item_first[first_bank];
  assign second_item = first_two ? item_second[first_bank] : item_first[second_bank];

  // Total the record for its header
  logic [5:0] record_total;
  logic [5:0] remaining_total;

  always_comb begin
    record_total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      record_total = record_total + {2'b00, record_remaining[bank]};
    end
  end

  // Lane flags held until the next header
  logic header_pending;
  logic reset_seen;
  logic buffer_seen;
  logic unlocked_seen;
  logic drop_seen;

  bxa_pkg::lane_header_t header;

  always_comb begin
    header              = '0;
    header.crossing     = inflight_crossing[inflight_head];
    header.count        = record_total;
    header.reset_seen   = reset_seen;
    header.buffer_fault = buffer_seen;
    header.unlocked     = unlocked_seen;
    header.dropped      = drop_seen || (|record_lost);
  end

  // Form the next word
  logic [1:0]  out_count;
  logic        word_push;
  logic        word_last;
  logic [63:0] word;
  logic [5:0]  word_taken;

  assign word_push = (&record_valid) && out_count != 2'd2;

  always_comb begin
    pop = '0;
    if (header_pending) begin
      word       = {has_first ? {2'b00, first_item} : 32'd0, header};
      word_last  = record_total <= 6'd1;
      word_taken = {5'd0, has_first};
      if (word_push && has_first) begin
        pop[first_bank] = 2'd1;
      end
    end else begin
      word       = {has_second ? {2'b00, second_item} : 32'd0, 2'b00, first_item};
      word_last  = remaining_total <= 6'd2;
      word_taken = has_second ? 6'd2 : 6'd1;
      if (word_push) begin
        if (first_two) begin
          pop[first_bank] = 2'd2;
        end else begin
          pop[first_bank] = 2'd1;
          if (has_second_bank) begin
            pop[second_bank] = 2'd1;
          end
        end
      end
    end
  end

  assign record_release = word_push && word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending  <= 1'b1;
      remaining_total <= '0;
      reset_seen      <= 1'b1;
      buffer_seen     <= 1'b0;
      unlocked_seen   <= 1'b0;
      drop_seen       <= 1'b0;
    end else begin
      if (word_push) begin
        header_pending  <= word_last;
        remaining_total <= (header_pending ? record_total : remaining_total) - word_taken;
      end

      // Capture the flags into the header, keeping any new event
      reset_seen    <= reset_event   || (reset_seen    && !(word_push && header_pending));
      buffer_seen   <= buffer_event  || (buffer_seen   && !(word_push && header_pending));
      unlocked_seen <= unlocked      || (unlocked_seen && !(word_push && header_pending));
      drop_seen     <= drop_event || missed || (drop_seen && !(word_push && header_pending));
    end
  end

  // Track the crossings of started records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_head  <= '0;
      inflight_count <= '0;
      for (int entry = 0; entry < INFLIGHT; entry++) begin
        inflight_crossing[entry] <= '0;
      end
    end else begin
      if (load_start) begin
        inflight_crossing[inflight_head + inflight_count[2:0]] <= load_crossing;
      end
      if (record_release) begin
        inflight_head <= inflight_head + 3'd1;
      end
      inflight_count <= inflight_count + {3'd0, load_start} - {3'd0, record_release};
    end
  end

  // Hold two words toward the slot link, so that slot_ready reaches no further
  logic [63:0] link_word;
  logic [63:0] spare_word;
  logic        out_pop;

  assign out_pop    = slot_valid && slot_ready;
  assign slot_valid = out_count != 2'd0 && !link_hold;
  assign slot_data  = link_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + {1'b0, word_push} - {1'b0, out_pop};
    end
  end

  // Reset the word on the port, which is seen before any record is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_word <= '0;
    end else if (out_pop) begin
      link_word <= (out_count == 2'd2) ? spare_word : word;
    end else if (word_push && out_count == 2'd0) begin
      link_word <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (word_push && out_count == 2'd1 && !out_pop) begin
      spare_word <= word;
    end
  end

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check the record order
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!record_release || inflight_count != 4'd0);
      assert (!word_push || inflight_count != 4'd0);
    end
  end
`endif

endmodule
