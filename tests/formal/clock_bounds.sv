// Clock model for formal checks
module clock_bounds (
  input  logic rx_clk,
  input  logic core_clk,
  output logic rx_tick,
  output logic core_tick
);

  localparam int RunLimit = `RUN_LIMIT;

  // Make each clock a one-step pulse
  logic rx_clk_last   = 1'b0;
  logic core_clk_last = 1'b0;

  assign rx_tick   = rx_clk && !rx_clk_last;
  assign core_tick = core_clk && !core_clk_last;

  always @($global_clock) begin
    rx_clk_last   <= rx_clk;
    core_clk_last <= core_clk;
  end

  always_comb begin
    assume (!(rx_clk && rx_clk_last));
    assume (!(core_clk && core_clk_last));
    assume (rx_tick || core_tick || rx_clk_last || core_clk_last);
  end

  // Bound the ticks of one clock within a period of the other
  logic       rx_tick_last   = 1'b0;
  logic       core_tick_last = 1'b0;
  logic [2:0] rx_run_last    = '0;
  logic [2:0] core_run_last  = '0;
  logic [2:0] rx_run;
  logic [2:0] core_run;

  assign rx_run   = (core_tick_last ? 3'd0 : rx_run_last) + 3'(rx_tick);
  assign core_run = (rx_tick_last ? 3'd0 : core_run_last) + 3'(core_tick);

  always @($global_clock) begin
    rx_tick_last   <= rx_tick;
    core_tick_last <= core_tick;
    rx_run_last    <= rx_run;
    core_run_last  <= core_run;
  end

  always_comb begin
    assume (rx_run <= 3'(RunLimit));
    assume (core_run <= 3'(RunLimit));
  end

`ifdef SLIP_GAP
  // Keep the clocks nominally equal
  // A slip (two ticks of one clock within a period of the other) may follow
  // another only after SLIP_GAP core cycles, which stands for phase drift.
  logic [5:0] since_slip_last = '0;
  logic       slip;
  logic [5:0] since_slip;

  assign slip       = (rx_run >= 3'd2 && rx_tick) || (core_run >= 3'd2 && core_tick);
  assign since_slip = slip ? 6'd0 : (core_tick && since_slip_last != 6'h3f) ? since_slip_last + 6'd1 : since_slip_last;

  always @($global_clock) since_slip_last <= since_slip;

  always_comb assume (!slip || since_slip_last >= 6'(`SLIP_GAP));
`endif

endmodule
