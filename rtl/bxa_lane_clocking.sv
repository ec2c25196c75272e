// Lane clocks and resets
module bxa_lane_clocking (
  input  logic clk_core,
  input  logic rx_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic cfg_rx_reset,
  input  logic cfg_core_reset,
  output logic core_clk,
  output logic core_rst_n,
  output logic core_hold,
  output logic rx_domain_clk,
  output logic rx_rst_n,
  output logic rx_hold,
  output logic cfg_rx_in_reset,
  output logic cfg_core_in_reset
);

  localparam int StopCycles   = 4;
  localparam int SyncCycles   = 2;
  localparam int SettleCycles = 4;
  localparam logic [2:0] StopLast    = 3'(StopCycles - 1);
  localparam logic [2:0] ReleaseLast = 3'(SyncCycles + SettleCycles - 1);
  localparam logic [2:0] ReleaseFrom = 3'(SyncCycles);

  typedef enum logic [1:0] {
    SEQ_RUN,
    SEQ_STOP,
    SEQ_RESET,
    SEQ_RELEASE
  } sequence_state_t;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_ENTER,
    RX_HELD
  } handshake_state_t;

  logic core_base_rst_n;
  logic rx_base_rst_n;
  logic core_request;
  logic rx_request;

  sequence_state_t core_state;
  logic [2:0]      core_count;
  logic            core_soft_reset;
  logic            core_reset_in_n;

  handshake_state_t rx_handshake;
  logic             rx_reset_request;
  logic             rx_ready_sync;
  logic             rx_echo_sync;

  sequence_state_t rx_state;
  logic [2:0]      rx_count;
  logic            rx_soft_reset;
  logic            rx_reset_in_n;
  logic            rx_request_seen;
  logic            rx_ready;

  // Select the test clocks
  bxa_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  bxa_clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_domain_clk)
  );

  // Synchronize rst_n for the sequencers
  bxa_reset_sync u_core_base_reset (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .domain_rst_n (core_base_rst_n)
  );

  bxa_reset_sync u_rx_base_reset (
    .clk          (rx_domain_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .domain_rst_n (rx_base_rst_n)
  );

  // Mask the soft requests in scan_mode
  assign core_request = cfg_core_reset & ~scan_mode;
  assign rx_request   = cfg_rx_reset & ~scan_mode;

  // Sequence the core soft reset
  // The sequencer leaves rst_n as if a soft reset had just been released, so
  // the hold outputs also cover the first cycles after power-on reset.
  always_ff @(posedge core_clk or negedge core_base_rst_n) begin
    if (!core_base_rst_n) begin
      core_state      <= SEQ_RELEASE;
      core_count      <= ReleaseFrom;
      core_soft_reset <= 1'b0;
    end else begin
      case (core_state)
        SEQ_RUN: begin
          if (core_request) begin
            core_state <= SEQ_STOP;
            core_count <= 3'd0;
          end
        end
        SEQ_STOP: begin
          if (core_count == StopLast) begin
            core_state      <= SEQ_RESET;
            core_soft_reset <= 1'b1;
          end else begin
            core_count <= core_count + 3'd1;
          end
        end
        SEQ_RESET: begin
          if (!core_request) begin
            core_state      <= SEQ_RELEASE;
            core_count      <= 3'd0;
            core_soft_reset <= 1'b0;
          end
        end
        default: begin
          if (core_request) begin
            core_state <= SEQ_STOP;
            core_count <= 3'd0;
          end else if (core_count == ReleaseLast) begin
            core_state <= SEQ_RUN;
          end else begin
            core_count <= core_count + 3'd1;
          end
        end
      endcase
    end
  end

  // Drive the hold from the state register alone, so that no path runs from
  // the request pin through the partition to its outputs.
  assign core_hold         = core_state != SEQ_RUN;
  assign cfg_core_in_reset = core_hold;

  // Release the core domain through its own synchronizer
  // The soft reset term is masked again here because its flop shifts in
  // scan_mode, and the domain reset must then follow rst_n alone.
  assign core_reset_in_n = rst_n & ~(core_soft_reset & ~scan_mode);

  bxa_reset_sync u_core_domain_reset (
    .clk          (core_clk),
    .rst_n        (core_reset_in_n),
    .scan_mode    (scan_mode),
    .domain_rst_n (core_rst_n)
  );

  // Hand the rx request across and wait for the rx domain
  // This is a four-phase handshake: a request that has been raised is held
  // until the rx domain echoes it back, and the hold ends only once the echo
  // has fallen and the rx domain shows ready again. A short request after
  // rst_n can then never leave the read side running while the rx domain
  // resets itself.
  always_ff @(posedge core_clk or negedge core_base_rst_n) begin
    if (!core_base_rst_n) begin
      rx_handshake     <= RX_HELD;
      rx_reset_request <= 1'b0;
    end else begin
      case (rx_handshake)
        RX_ENTER: begin
          if (rx_echo_sync) begin
            rx_handshake <= RX_HELD;
          end
        end
        RX_HELD: begin
          if (rx_request && !rx_reset_request && !rx_echo_sync) begin
            rx_handshake     <= RX_ENTER;
            rx_reset_request <= 1'b1;
          end else if (!rx_request) begin
            rx_reset_request <= 1'b0;
            if (!rx_reset_request && !rx_echo_sync && rx_ready_sync) begin
              rx_handshake <= RX_IDLE;
            end
          end
        end
        default: begin
          if (rx_request) begin
            rx_handshake     <= RX_ENTER;
            rx_reset_request <= 1'b1;
          end
        end
      endcase
    end
  end

  assign rx_hold         = rx_handshake != RX_IDLE;
  assign cfg_rx_in_reset = rx_hold;

  bxa_sync #(.WIDTH(1)) u_rx_request_sync (
    .clk      (rx_domain_clk),
    .rst_n    (rx_base_rst_n),
    .async_in (rx_reset_request),
    .sync_out (rx_request_seen)
  );

  bxa_sync #(.WIDTH(1)) u_rx_echo_sync (
    .clk      (core_clk),
    .rst_n    (core_base_rst_n),
    .async_in (rx_request_seen),
    .sync_out (rx_echo_sync)
  );

  bxa_sync #(.WIDTH(1)) u_rx_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_base_rst_n),
    .async_in (rx_ready),
    .sync_out (rx_ready_sync)
  );

  // Sequence the rx soft reset
  always_ff @(posedge rx_domain_clk or negedge rx_base_rst_n) begin
    if (!rx_base_rst_n) begin
      rx_state      <= SEQ_RELEASE;
      rx_count      <= ReleaseFrom;
      rx_soft_reset <= 1'b0;
      rx_ready      <= 1'b0;
    end else begin
      case (rx_state)
        SEQ_RUN: begin
          if (rx_request_seen) begin
            rx_state <= SEQ_STOP;
            rx_count <= 3'd1;
            rx_ready <= 1'b0;
          end
        end
        SEQ_STOP: begin
          if (rx_count == StopLast) begin
            rx_state      <= SEQ_RESET;
            rx_soft_reset <= 1'b1;
          end else begin
            rx_count <= rx_count + 3'd1;
          end
        end
        SEQ_RESET: begin
          if (!rx_request_seen) begin
            rx_state      <= SEQ_RELEASE;
            rx_count      <= 3'd0;
            rx_soft_reset <= 1'b0;
          end
        end
        default: begin
          if (rx_request_seen) begin
            rx_state <= SEQ_STOP;
            rx_count <= 3'd1;
          end else if (rx_count == ReleaseLast) begin
            rx_state <= SEQ_RUN;
            rx_ready <= 1'b1;
          end else begin
            rx_count <= rx_count + 3'd1;
          end
        end
      endcase
    end
  end

  // Release the rx domain through its own synchronizer
  assign rx_reset_in_n = rst_n & ~(rx_soft_reset & ~scan_mode);

  bxa_reset_sync u_rx_domain_reset (
    .clk          (rx_domain_clk),
    .rst_n        (rx_reset_in_n),
    .scan_mode    (scan_mode),
    .domain_rst_n (rx_rst_n)
  );

endmodule
