// Elastic buffer read side
module bxa_elastic_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             bx_strobe,
  input  logic [3:0]       write_pointer_gray,
  input  logic             write_running,
  input  logic [7:0][63:0] entry_data,
  input  logic [7:0]       entry_valid,
  output logic [63:0]      word_data,
  output logic             word_valid,
  output logic             running,
  output logic [3:0]       depth,
  output logic             ev_move,
  output logic             ev_restart,
  output logic             ev_overflow,
  output logic             ev_underflow,
  output logic             ev_rx_reset
);


  localparam logic [3:0] Centre       = 4'd2;
  localparam logic [3:0] PullInterval = 4'd15;

  typedef enum logic [2:0] {
    READ_RESTART,
    READ_PRIME,
    READ_RUN,
    READ_FAULT,
    READ_REFILL
  } read_state_t;

  typedef enum logic [1:0] {
    STEP_NONE,
    STEP_ONE,
    STEP_TWO,
    STEP_LOAD
  } step_t;

  read_state_t state;
  read_state_t state_next;
  step_t       step;

  logic [3:0] write_pointer_sync;
  logic [3:0] write_pointer;
  logic       write_running_sync;
  logic       write_running_before;

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] load_pointer;
  logic [4:1][3:0] ahead_gray;
  logic [4:1] at;
  logic       in_window;
  logic       above;
  logic       below;
  logic [3:0] difference;
  logic       depth_full;
  logic       hold_seen;
  logic       stopped;
  logic       current_valid;
  logic       following_valid;
  logic [2:0] following_index;

  logic [2:0] prime_count;
  logic       prime_done;

  logic       read_enable;
  logic       move;
  logic       restart;
  logic       overflow;
  logic       underflow;

  logic       compare;
  logic [3:0] comparison_count;
  logic [1:0] agree_count;
  logic [1:0] agree_next;
  logic       agree_above;
  logic       skip_pending;
  logic       hold_pending;
  logic       skip_pending_next;
  logic       hold_pending_next;
  logic [1:0] agree_count_next;

  // Bring the write pointer and running flag across
  bxa_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_sync)
  );

  bxa_sync #(.WIDTH(1)) u_write_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_running),
    .sync_out (write_running_sync)
  );

  // Match the write pointer against the next four read positions
  // The match is made in Gray code to keep the conversion and subtraction
  // off the path from the synchronizer to the pointer.
  always_comb begin
    for (int offset = 1; offset <= 4; offset++) begin
      logic [3:0] position;
      position           = read_pointer + 4'(offset);
      ahead_gray[offset] = position ^ (position >> 1);
      at[offset]         = (write_pointer_sync == ahead_gray[offset]);
    end
  end

  assign in_window = |at;
  assign below     = at[1];
  assign above     = at[3] || at[4];

  // Keep the difference for the depth and the fault cause
  assign write_pointer = {write_pointer_sync[3], ^write_pointer_sync[3:2], ^write_pointer_sync[3:1], ^write_pointer_sync[3:0]};
  assign difference    = write_pointer - read_pointer;
  assign load_pointer  = write_pointer - Centre;
  assign depth_full    = (depth >= 4'd5) && (depth[3:2] != 2'b11);

  // Stop the pointer a cycle after the hold
  // The hold gates the output valid at once and the pointer a cycle later,
  // and the restart drops that cycle's word.
  assign stopped         = hold_seen || !write_running_sync;
  assign following_index = read_pointer[2:0] + 3'd1;
  assign current_valid   = entry_valid[read_pointer[2:0]];
  assign following_valid = entry_valid[following_index];

  // Decide this cycle's read and pointer step
  always_comb begin
    state_next  = state;
    step        = STEP_NONE;
    read_enable = 1'b0;
    move        = 1'b0;
    restart     = 1'b0;
    overflow    = 1'b0;
    underflow   = 1'b0;
    case (state)
      READ_RESTART: begin
        state_next = READ_PRIME;
        step       = STEP_LOAD;
        restart    = 1'b1;
      end
      // Follow the write pointer for eight cycles after the reload
      // Only a step of the write pointer after that starts the read, so no
      // word written before the restart is read. The two words before the
      // centre are dropped then.
      READ_PRIME: begin
        if (!(at[2] || above)) begin
          state_next = READ_RESTART;
        end else if (!prime_done) begin
          step = STEP_LOAD;
        end else if (above) begin
          state_next = READ_RUN;
          step       = STEP_TWO;
        end
      end
      READ_RUN: begin
        if (!in_window) begin
          state_next = READ_FAULT;
        end else if (hold_pending && !current_valid) begin
          // Hold the pointer on an idle word
          move = 1'b1;
        end else if (skip_pending && !following_valid && !below) begin
          // Read this word and skip the idle word behind it
          move        = 1'b1;
          read_enable = 1'b1;
          step        = STEP_TWO;
        end else begin
          read_enable = 1'b1;
          step        = STEP_ONE;
        end
      end
      // Tell overflow from underflow by the registered difference
      READ_FAULT: begin
        if (depth_full) begin
          state_next = READ_RESTART;
          overflow   = 1'b1;
        end else begin
          state_next = READ_REFILL;
          underflow  = 1'b1;
        end
      end
      // Hold the pointer after an underflow until the centre is back
      default: begin
        if (depth_full) begin
          state_next = READ_RESTART;
          overflow   = 1'b1;
        end else if (at[2] || above) begin
          state_next  = READ_RUN;
          read_enable = 1'b1;
          step        = STEP_ONE;
        end
      end
    endcase

    // Stop on a hold or a write side in reset
    // A fault that the running side found just before the stop is still
    // classified and counted, so an overflow that meets a hold reaches
    // OVERFLOWS as well as RESTARTS.
    if (stopped) begin
      if (state_next != READ_FAULT) begin
        state_next = READ_RESTART;
      end
      step        = STEP_NONE;
      read_enable = 1'b0;
      move        = 1'b0;
      restart     = 1'b0;
    end
  end

  // Step the pointer
  always_comb begin
    case (step)
      STEP_ONE: begin
        read_pointer_next = read_pointer + 4'd1;
      end
      STEP_TWO: begin
        read_pointer_next = read_pointer + 4'd2;
      end
      STEP_LOAD: begin
        read_pointer_next = load_pointer;
      end
      default: begin
        read_pointer_next = read_pointer;
      end
    endcase
  end

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check that only entries known to be written are read
  always @(posedge clk) begin
    if (checks_armed) assert (!read_enable || in_window);
  end
`endif

  // Count the cycles since the reload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count <= '0;
    end else if (state != READ_PRIME) begin
      prime_count <= '0;
    end else if (!prime_done) begin
      prime_count <= prime_count + 3'd1;
    end
  end

  assign prime_done = (prime_count == 3'd7);

  // Update the pointer and the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= READ_RESTART;
      hold_seen            <= 1'b0;
      read_pointer         <= '0;
      word_valid           <= 1'b0;
      write_running_before <= 1'b0;
      depth                <= '0;
      ev_move              <= 1'b0;
      ev_restart           <= 1'b0;
      ev_overflow          <= 1'b0;
      ev_underflow         <= 1'b0;
      ev_rx_reset          <= 1'b0;
    end else begin
      state                <= state_next;
      hold_seen            <= hold;
      read_pointer         <= read_pointer_next;
      word_valid           <= read_enable && current_valid && !hold;
      write_running_before <= write_running_sync;
      depth                <= difference;
      ev_move              <= move;
      ev_restart           <= restart;
      ev_overflow          <= overflow;
      ev_underflow         <= underflow;
      ev_rx_reset          <= write_running_before && !write_running_sync;
    end
  end

  // Register the word at the read pointer
  always_ff @(posedge clk) begin
    word_data <= entry_data[read_pointer[2:0]];
  end

  assign running = (state == READ_RUN);

  // Compare once per crossing
  assign compare = bx_strobe && (state == READ_RUN);

  always_comb begin
    if ((agree_count != 2'd0) && (agree_above == above)) begin
      agree_next = agree_count + 2'd1;
    end else begin
      agree_next = 2'd1;
    end
  end

  // Request a move after three agreeing comparisons
  // Every 16th comparison pulls toward the centre on its own instead. A
  // pending move survives later comparisons in its own direction only.
  always_comb begin
    skip_pending_next = skip_pending && !move;
    hold_pending_next = hold_pending && !move;
    agree_count_next  = agree_count;
    if (state != READ_RUN) begin
      skip_pending_next = 1'b0;
      hold_pending_next = 1'b0;
      agree_count_next  = '0;
    end else if (compare) begin
      if (comparison_count == PullInterval || ((above || below) && agree_next == 2'd3)) begin
        skip_pending_next = above;
        hold_pending_next = below;
        agree_count_next  = '0;
      end else begin
        skip_pending_next = skip_pending_next && above;
        hold_pending_next = hold_pending_next && below;
        agree_count_next  = (above || below) ? agree_next : 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comparison_count <= '0;
      agree_count      <= '0;
      agree_above      <= 1'b0;
      skip_pending     <= 1'b0;
      hold_pending     <= 1'b0;
    end else begin
      agree_count  <= agree_count_next;
      skip_pending <= skip_pending_next;
      hold_pending <= hold_pending_next;
      if (compare) begin
        comparison_count <= comparison_count + 4'd1;
        agree_above      <= above;
      end
    end
  end

endmodule
