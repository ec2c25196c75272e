// Elastic buffer pointer checks
module buffer_harness (
  input logic rx_clk,
  input logic core_clk,
  input logic rst_n,
  input logic rx_reset_free,
  input logic core_reset_free,
  input logic strobe_free,
  input logic valid_free,
  input logic pick_free
);

  localparam logic [2:0] ReadRestart = 3'd0;
  localparam logic [2:0] ReadPrime   = 3'd1;

  // Probe the read and write sides (connected after flattening)
  logic [2:0] probe_read_state;
  logic [3:0] probe_read_pointer;
  logic       probe_read_enable;
  logic       probe_overflow;
  logic       probe_stopped;
  logic [3:0] probe_write_pointer;

  logic rx_tick;
  logic core_tick;

  clock_bounds u_clocks (
    .rx_clk    (rx_clk),
    .core_clk  (core_clk),
    .rx_tick   (rx_tick),
    .core_tick (core_tick)
  );

  // Start in reset
  initial assume (!rst_n);

  // Drive the lane clocking
  logic core_domain_clk;
  logic core_rst_n;
  logic core_hold;
  logic rx_domain_clk;
  logic rx_rst_n;
  logic rx_hold;

  // Drive the requests and the strobe on core ticks
  // Raise an rx soft reset request only while rx_hold is low. The handshake
  // has a check of its own, and a request raised again during the hold can
  // end the hold while the rx domain is still in reset.
  logic       cfg_rx_reset   = 1'b0;
  logic       cfg_core_reset = 1'b0;
  logic       bx_strobe      = 1'b0;
  logic [1:0] strobe_wait    = '0;

  always @($global_clock) begin
    if (core_tick) begin
      cfg_core_reset <= core_reset_free;
      cfg_rx_reset   <= rx_reset_free && (cfg_rx_reset || !rx_hold);
      bx_strobe      <= strobe_free && (strobe_wait == 2'd3);
      if (strobe_free && strobe_wait == 2'd3) begin
        strobe_wait <= 2'd0;
      end else if (strobe_wait != 2'd3) begin
        strobe_wait <= strobe_wait + 2'd1;
      end
    end
  end

  bxa_lane_clocking u_clocking (
    .clk_core          (core_clk),
    .rx_clk            (rx_clk),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .rst_n             (rst_n),
    .cfg_rx_reset      (cfg_rx_reset),
    .cfg_core_reset    (cfg_core_reset),
    .core_clk          (core_domain_clk),
    .core_rst_n        (core_rst_n),
    .core_hold         (core_hold),
    .rx_domain_clk     (rx_domain_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_hold           (rx_hold),
    .cfg_rx_in_reset   (),
    .cfg_core_in_reset ()
  );

  // Present one word per rx cycle and mark at most one of them
  typedef enum logic [2:0] {
    TRACK_IDLE,
    TRACK_LIVE,
    TRACK_PASSED,
    TRACK_DELIVERED,
    TRACK_DROPPED
  } track_t;

  track_t track = TRACK_IDLE;

  logic present_valid = 1'b0;
  logic present_mark  = 1'b0;

  always @($global_clock) begin
    if (rx_tick) begin
      present_valid <= valid_free;
      present_mark  <= valid_free && pick_free && (track == TRACK_IDLE) && !present_mark;
    end
  end

  // Connect the write and read sides as the buffer does
  logic [3:0]       write_pointer_gray;
  logic             write_running;
  logic [7:0][63:0] entry_data;
  logic [7:0]       entry_valid;
  logic [63:0]      read_data;
  logic             read_valid;
  logic             running;
  logic [3:0]       depth;

  bxa_elastic_write u_write (
    .clk                (rx_domain_clk),
    .rst_n              (rx_rst_n),
    .word_data          ({63'd0, present_mark}),
    .word_valid         (present_valid),
    .write_pointer_gray (write_pointer_gray),
    .write_running      (write_running),
    .entry_data         (entry_data),
    .entry_valid        (entry_valid)
  );

  bxa_elastic_read u_read (
    .clk                (core_domain_clk),
    .rst_n              (core_rst_n),
    .hold               (core_hold || rx_hold),
    .bx_strobe          (bx_strobe),
    .write_pointer_gray (write_pointer_gray),
    .write_running      (write_running),
    .entry_data         (entry_data),
    .entry_valid        (entry_valid),
    .word_data          (read_data),
    .word_valid         (read_valid),
    .running            (running),
    .depth              (depth),
    .ev_move            (),
    .ev_restart         (),
    .ev_overflow        (),
    .ev_underflow       (),
    .ev_rx_reset        ()
  );

  // Keep last step's values of both sides
  logic [3:0] write_pointer_last = '0;
  logic [3:0] read_pointer_last  = '0;
  logic       read_enable_last   = 1'b0;

  always @($global_clock) begin
    read_pointer_last  <= probe_read_pointer;
    read_enable_last   <= probe_read_enable;
    write_pointer_last <= probe_write_pointer;
  end

  // Find this step's writes, deliveries, restarts and drops
  logic       write_event;
  logic [2:0] write_index;
  logic       deliver_event;
  logic       read_event;
  logic [2:0] read_index;
  logic       restart_point;
  logic       may_drop;

  assign write_event   = rx_tick && rx_rst_n;
  assign write_index   = write_pointer_last[2:0];
  assign deliver_event = core_tick && core_rst_n && read_valid && read_data[0];
  assign read_event    = core_tick && core_rst_n && read_enable_last;
  assign read_index    = read_pointer_last[2:0];
  assign restart_point = !rx_rst_n || !core_rst_n || (probe_read_state == ReadRestart)
                      || probe_overflow;

  // Let a stopped read side drop its unread words
  // A hold or a write side in reset sends the read side to its restart at the
  // next core edge without a read, even from READ_FAULT with the overflow
  // masked, so the word at its pointer is never delivered.
  assign may_drop = restart_point || (probe_read_state == ReadPrime) || probe_stopped;

  // Follow the marked word
  logic [2:0] track_index  = '0;
  logic       track_stale  = 1'b0;
  logic       track_exempt = 1'b0;
  logic       overwrite_event;

  assign overwrite_event = (track == TRACK_LIVE) && write_event && (write_index == track_index)
                        && !deliver_event;

  always @($global_clock) begin
    case (track)
      TRACK_IDLE: begin
        if (rx_tick && present_mark) begin
          if (write_event) begin
            track         <= TRACK_LIVE;
            track_index   <= write_index;
          end else begin
            track <= TRACK_DROPPED;
          end
        end
      end
      // A read that does not deliver the word is the one a hold drops
      TRACK_LIVE: begin
        if (deliver_event) begin
          track <= TRACK_DELIVERED;
        end else if (read_event && read_index == track_index) begin
          track <= TRACK_PASSED;
        end
      end
      default: begin
      end
    endcase

    if ((track == TRACK_LIVE || track == TRACK_PASSED) && restart_point) begin
      track_stale <= 1'b1;
    end
    if ((track == TRACK_LIVE || track == TRACK_PASSED) && may_drop) begin
      track_exempt <= 1'b1;
    end
  end

`ifdef CHECK_OVERFLOW_ALARM
  // Check that an overflow is declared only with five or more words unread
  always_comb begin
    if (core_rst_n && probe_overflow) begin
      assert (4'(probe_write_pointer - probe_read_pointer) >= 4'd5);
    end
  end
`endif

`ifdef CHECK_OVERWRITE
  // Check that no live word is overwritten unless a restart drops it
  always_comb begin
    if (overwrite_event) begin
      assert (track_exempt || may_drop);
    end
  end
`endif

`ifdef CHECK_DUPLICATE
  // Check that the marked word is delivered at most once
  always_comb begin
    if (deliver_event) begin
      assert (track != TRACK_DELIVERED && track != TRACK_PASSED);
    end
  end
`endif

`ifdef CHECK_STALE
  // Check that no word older than a restart is delivered
  always_comb begin
    if (deliver_event) begin
      assert (!track_stale && !((track == TRACK_LIVE || track == TRACK_PASSED) && restart_point));
    end
  end
`endif

`ifdef CHECK_REACH
  // Show that a marked word can be delivered
  always_comb begin
    cover (deliver_event);
  end
`endif

endmodule
