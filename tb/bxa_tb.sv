// Maryport-BXA top-level testbench

`timescale 1ns / 1ps

module bxa_tb;

  localparam int LANES = 4;
  localparam int MAX_CROSSINGS = 16384;

  // Drive the pins
  real period_ns = 6.237;
  string test_name = "workload";

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bx_strobe = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic rx_clk [LANES];
  logic [63:0] rx_data [LANES];
  logic rx_valid [LANES];
  logic rx_lock [LANES];
  wire [63:0] up_data [2];
  wire up_valid [2];
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  bxa_top dut (
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .bx_strobe  (bx_strobe),
      .cfg_req    (cfg_req),
      .cfg_we     (cfg_we),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_ack    (cfg_ack),
      .cfg_rdata  (cfg_rdata),
      .rx0_clk    (rx_clk[0]),
      .rx0_data   (rx_data[0]),
      .rx0_valid  (rx_valid[0]),
      .rx0_lock   (rx_lock[0]),
      .rx1_clk    (rx_clk[1]),
      .rx1_data   (rx_data[1]),
      .rx1_valid  (rx_valid[1]),
      .rx1_lock   (rx_lock[1]),
      .rx2_clk    (rx_clk[2]),
      .rx2_data   (rx_data[2]),
      .rx2_valid  (rx_valid[2]),
      .rx2_lock   (rx_lock[2]),
      .rx3_clk    (rx_clk[3]),
      .rx3_data   (rx_data[3]),
      .rx3_valid  (rx_valid[3]),
      .rx3_lock   (rx_lock[3]),
      .up0_data   (up_data[0]),
      .up0_valid  (up_valid[0]),
      .up1_data   (up_data[1]),
      .up1_valid  (up_valid[1]),
      .scan_clk   (scan_clk),
      .scan_mode  (scan_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  `include "bxa_tb_model.svh"
  `include "bxa_tb_checker.svh"
  `include "bxa_tb_access.svh"
  `include "bxa_tb_runs.svh"
  `include "bxa_tb_skew.svh"

  // Generate the core clock
  // Wait for each edge at its exact time. A fixed half period of 3.1185 ns rounds to the
  // 1 ps precision, and the 1 ps longer period shifted each rx clock's drift by 0.6 period.
  initial begin
    real next_edge;
    void'($value$plusargs("period_ns=%f", period_ns));
    next_edge = period_ns / 2.0;
    while (!clocks_stopped) begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += period_ns / 2.0;
    end
  end

  // Toggle the scan clock
  initial while (!clocks_stopped) #20.0 scan_clk = ~scan_clk;

  // Count strobes, watch the uplinks and the register port
  always @(posedge clk_core) begin
    cycle++;
    sampled_ack = cfg_ack;
    sampled_rdata = cfg_rdata;
    if (sampled_ack && !cfg_pending && rst_n && cycle > 20 && !scan_phase) report_error($sformatf("cfg_ack high with no access pending (cycle %0d)", cycle));
    if (sampled_ack) cfg_pending = 1'b0;
    if (bx_strobe) begin
      crossing++;
      plan_crossing(crossing);
      progress_report();
    end
    for (int queue = 0; queue < 2 && !scan_phase; queue++) begin
      if (up_valid[queue] === 1'b1 && rst_n) take_uplink_word(queue, up_data[queue]);
      else if (up_valid[queue] !== 1'b0 && rst_n && cycle > 40) report_error($sformatf("up%0d_valid is unknown", queue));
    end
    check_uplink_silence();
    if (cycle > cycle_limit) begin
      $display("ERROR: watchdog, run did not finish within %0d core cycles", cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    bx_strobe <= ((cycle & 3) == 3);
    ->core_edge;
    if (bx_strobe) ->strobe_edge;
  end

  // Drive each lane's clock and words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    Frame current;
    int word_index = 0;
    logic [63:0] junk = 64'h9E37_79B9_7F4A_7C15 + 64'(lane);

    initial begin
      real next_rise;
      real step;
      rx_clk[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_valid[lane] = 1'b0;
      rx_lock[lane] = 1'b0;
      #(0.1);
      next_rise = 0.2 + rx_phase[lane];
      while (!clocks_stopped) begin
        step = period_ns * (1.0 + (drift_on ? drift_rate[lane] : 0.0));
        while (next_rise < rx_pause_until[lane] || next_rise <= $realtime) next_rise += step;
        #(next_rise - $realtime);
        rx_clk[lane] = 1'b1;
        #(next_rise + step / 2.0 - $realtime);
        rx_clk[lane] = 1'b0;
        next_rise += step;
      end
    end

    always @(posedge rx_clk[lane]) begin
      junk = {junk[62:0], junk[63] ^ junk[62] ^ junk[60] ^ junk[59]};
      if (current == null && lane_frames[lane].size() > 0 && $realtime >= lane_frames[lane][0].due) begin
        current = lane_frames[lane].pop_front();
        word_index = 0;
      end
      if (current != null && lane_lock[lane]) begin
        rx_data[lane] <= current.words[word_index];
        rx_valid[lane] <= 1'b1;
        word_index++;
        if (word_index == current.words.size()) current = null;
      end else if (no_idle[lane] && lane_lock[lane]) begin
        rx_data[lane] <= {1'b0, junk[62:41], 1'b1, junk[39:32], 1'b0, junk[30:0]};
        rx_valid[lane] <= 1'b1;
      end else begin
        rx_data[lane] <= junk;
        rx_valid[lane] <= junk[7] & ~lane_lock[lane];
        current = null;
      end
      rx_lock[lane] <= lane_lock[lane];
    end
  end

  // Start the selected run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed_from_name(test_name);
    $display("bench: run %s, core period %0.4f ns", test_name, period_ns);
    run_selected();
    finish_run();
  end

endmodule
