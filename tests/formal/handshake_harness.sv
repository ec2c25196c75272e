// Rx soft reset handshake check
module handshake_harness (
  input logic rx_clk,
  input logic core_clk,
  input logic rst_n,
  input logic rx_reset_free,
  input logic core_reset_free
);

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

  // Drive the requests on core ticks
  logic cfg_rx_reset   = 1'b0;
  logic cfg_core_reset = 1'b0;

  always @($global_clock) begin
    if (core_tick) begin
      cfg_rx_reset   <= rx_reset_free;
      cfg_core_reset <= core_reset_free;
    end
  end

  logic rx_rst_n;
  logic rx_hold;

  bxa_lane_clocking u_clocking (
    .clk_core          (core_clk),
    .rx_clk            (rx_clk),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .rst_n             (rst_n),
    .cfg_rx_reset      (cfg_rx_reset),
    .cfg_core_reset    (cfg_core_reset),
    .core_clk          (),
    .core_rst_n        (),
    .core_hold         (),
    .rx_domain_clk     (),
    .rx_rst_n          (rx_rst_n),
    .rx_hold           (rx_hold),
    .cfg_rx_in_reset   (),
    .cfg_core_in_reset ()
  );

  // Probe the rx soft reset (connected after flattening)
  logic probe_rx_soft_reset;

  // Note a soft reset since rst_n
  logic soft_reset_seen = 1'b0;

  always @($global_clock) soft_reset_seen <= rst_n && (soft_reset_seen || probe_rx_soft_reset);

`ifdef CHECK_HANDSHAKE
  // Check that the rx domain is never in reset without the hold
  always_comb begin
    assert (rx_rst_n || rx_hold);
  end
`endif

`ifdef CHECK_HANDSHAKE_REACH
  // Show that a soft reset can run to its end and release the hold
  always_comb begin
    cover (soft_reset_seen && !probe_rx_soft_reset && rx_rst_n && !rx_hold);
  end
`endif

endmodule
