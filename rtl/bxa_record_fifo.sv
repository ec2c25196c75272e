// Lane record FIFO
module bxa_record_fifo #(
  parameter int DEPTH = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // Slot link of the lane
  input  logic        slot_valid,
  input  logic [63:0] slot_data,
  output logic        slot_ready,

  // Windows that were open in the previous cycle
  input  logic [7:0]  window_open,
  input  logic [11:0] window_crossing [8],

  // Complete records for the event builder
  output logic        head_available,
  output logic [63:0] head_data,
  output logic        head_loading,
  input  logic        pop,

  // Record still arriving that was judged on time
  output logic        offer_pending,
  output logic [11:0] offer_crossing,

  // Record discarded as late
  output logic        late_discard
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Link sample, taken every cycle at the boundary
  logic        sample_valid;
  logic        sample_taken;
  logic [63:0] sample_data;

  // Record framing at the write side
  logic        record_open;
  logic        record_keep;
  logic [4:0]  words_left;
  logic        judged;
  logic        offer_on_time;

  // Storage
  logic [63:0]            storage [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] record_start;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] visible;
  logic [COUNT_WIDTH-1:0] open_words;
  logic                   load_head;

  logic        word_taken;
  logic        first_word;
  logic [11:0] sample_crossing;
  logic [4:0]  record_words;
  logic        record_fits;
  logic [7:0]  window_match;
  logic        on_time_now;
  logic        verdict;
  logic        push;
  logic        record_end;
  logic        complete;
  logic        abort;
  logic [COUNT_WIDTH-1:0] reserved;

  // Sample the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_taken <= 1'b0;
    end else begin
      sample_valid <= slot_valid;
      sample_taken <= slot_valid && slot_ready;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= slot_data;
  end

  // Judge the first word against the windows of the cycle it was offered in
  assign first_word      = !record_open;
  assign sample_crossing = sample_data[31:20];
  // Count the words after the first, half the hit count rounded down
  assign record_words    = sample_data[19:15];

  for (genvar entry = 0; entry < 8; entry++) begin : g_match
    assign window_match[entry] = window_open[entry] && (window_crossing[entry] == sample_crossing);
  end

  // A record longer than the storage could never complete, so it is refused as late
  // rather than left to block the lane.
  assign record_fits = ({1'b0, record_words} < 6'(DEPTH));
  assign on_time_now = |window_match;
  assign verdict     = (judged ? offer_on_time : on_time_now) && record_fits;

  // Store or discard the words of the link
  assign word_taken   = sample_taken && !core_in_reset;
  assign push         = word_taken && (first_word ? verdict : record_keep);
  assign record_end   = first_word ? (record_words == 5'd0) : (words_left == 5'd1);
  assign complete     = push && record_end;
  assign late_discard = word_taken && first_word && !verdict;
  assign abort        = core_in_reset && record_open && record_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open    <= 1'b0;
      record_keep    <= 1'b0;
      words_left     <= '0;
      judged         <= 1'b0;
      offer_on_time  <= 1'b0;
      offer_crossing <= '0;
    end else if (core_in_reset) begin
      record_open <= 1'b0;
      record_keep <= 1'b0;
      judged      <= 1'b0;
    end else begin
      if (sample_valid && first_word && !judged) begin
        offer_on_time  <= on_time_now;
        offer_crossing <= sample_crossing;
      end
      if (word_taken && first_word) begin
        judged      <= 1'b0;
        record_open <= (record_words != 5'd0);
        record_keep <= verdict;
        words_left  <= record_words;
      end else if (word_taken) begin
        record_open <= (words_left != 5'd1);
        words_left  <= words_left - 5'd1;
      end else if (sample_valid && first_word) begin
        judged <= 1'b1;
      end
    end
  end

  assign offer_pending = (judged && offer_on_time) || (record_open && record_keep);

  // Write every word taken from the link, and move the write index only for a kept word.
  // The place is free because the link is granted only with room, and this keeps the
  // late verdict off the storage enables.
  always_ff @(posedge clk) begin
    if (word_taken) begin
      storage[write_index] <= sample_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= '0;
      read_index   <= '0;
      record_start <= '0;
    end else begin
      if (abort) begin
        write_index <= record_start;
      end else if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (push && first_word) begin
        record_start <= write_index;
      end
      if (load_head) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  // Count stored words, words of complete records and words of the open record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored     <= '0;
      visible    <= '0;
      open_words <= '0;
    end else begin
      stored  <= stored + COUNT_WIDTH'(push) - COUNT_WIDTH'(load_head) - (abort ? open_words : '0);
      visible <= visible + (complete ? open_words + 1'b1 : '0) - COUNT_WIDTH'(load_head);
      if (abort || complete) begin
        open_words <= '0;
      end else if (push) begin
        open_words <= open_words + 1'b1;
      end
    end
  end

  // Move the next word of a complete record into the head register, so that the
  // builder's decisions start from a register and not from the storage read mux
  assign load_head    = (visible != '0) && (!head_available || pop);
  assign head_loading = (visible != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_available <= 1'b0;
    end else if (load_head) begin
      head_available <= 1'b1;
    end else if (pop) begin
      head_available <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data <= storage[read_index];
    end
  end

  // Grant the link only if a word taken now and one taken next cycle both find room
  assign reserved = stored + COUNT_WIDTH'(sample_taken) + COUNT_WIDTH'(slot_ready) + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= (reserved <= COUNT_WIDTH'(DEPTH));
    end
  end

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check the framing invariants
  always_comb begin
    if (rst_n && checks_armed) begin
      assert (!pop || head_available);
      assert (!word_taken || (stored != COUNT_WIDTH'(DEPTH)));
      assert (!abort || (visible + open_words <= stored));
    end
  end
`endif

endmodule
