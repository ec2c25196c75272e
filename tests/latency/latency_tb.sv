// Pin-to-bank latency monitor

`timescale 1ns / 1ps

module latency_tb;

  localparam int LANES = 4;
  localparam int BANKS = bxa_pkg::LANE_BANKS;
  localparam int PHASES = 3;
  localparam real STALE_CYCLES = 40.0;

  bxa_tb u_bench ();

  // Launch times of hits at the pins, by lane and hit fields, and queue entry times by bank
  real pending [bit [20:0]][$];
  real queued [LANES][BANKS][$];
  real last_rise [LANES];
  int phase = 0;
  string phase_names [PHASES] = '{"before drift", "during drift", "after drift"};

  int clean_hits [LANES][PHASES];
  real clean_low [LANES][PHASES];
  real clean_high [LANES][PHASES];
  int busy_hits [LANES][PHASES];
  real busy_high [LANES][PHASES];
  int unmatched [LANES];
  int stale [LANES];

  // Edges of each clock while the drift is on
  int core_edges = 0;
  int rx_edges [LANES];
  real rx_first [LANES];
  real rx_last [LANES];
  real drift_start = 0.0;
  real drift_end = 0.0;

  // Follow the bench's drift
  always @(posedge u_bench.clk_core) begin
    if (phase == 0 && u_bench.drift_on) begin
      phase = 1;
      drift_start = $realtime;
    end
    if (phase == 1 && !u_bench.drift_on) begin
      phase = 2;
      drift_end = $realtime;
    end
    if (phase == 1) core_edges++;
  end

  // Record each hit of a stored word by the rx edge that launched it
  function automatic void take_word(int lane, logic [63:0] data, logic valid, logic lock);
    real launch = last_rise[lane];
    last_rise[lane] = $realtime;
    if (phase == 1) begin
      if (rx_edges[lane] == 0) rx_first[lane] = $realtime;
      rx_last[lane] = $realtime;
      rx_edges[lane]++;
    end
    if (valid !== 1'b1 || lock !== 1'b1) return;
    if (data[63] == 1'b0 && data[62:48] == 15'h5C3A) return;
    for (int half = 0; half < 2; half++) begin
      logic [31:0] record = half ? data[63:32] : data[31:0];
      if (record[31]) pending[{2'(lane), record[30:29], record[28:21], record[10:2]}].push_back(launch);
    end
  endfunction

  // Match a bank write to its hit and sort it by the time it spent in the write queue
  function automatic void take_write(int lane, int bank, logic [47:0] word, real entered);
    bit [20:0] key = {2'(lane), word[28:27], word[26:19], word[8:0]};
    real period = u_bench.period_ns;
    real cycles;
    while (pending.exists(key) && pending[key].size() > 0 && ($realtime - pending[key][0]) / period > STALE_CYCLES) begin
      void'(pending[key].pop_front());
      stale[lane]++;
    end
    if (!pending.exists(key) || pending[key].size() == 0) begin
      unmatched[lane]++;
      return;
    end
    cycles = ($realtime - pending[key].pop_front()) / period;
    if ($realtime - entered < 1.5 * period) begin
      if (clean_hits[lane][phase] == 0 || cycles < clean_low[lane][phase]) clean_low[lane][phase] = cycles;
      if (clean_hits[lane][phase] == 0 || cycles > clean_high[lane][phase]) clean_high[lane][phase] = cycles;
      clean_hits[lane][phase]++;
    end else begin
      if (busy_hits[lane][phase] == 0 || cycles > busy_high[lane][phase]) busy_high[lane][phase] = cycles;
      busy_hits[lane][phase]++;
    end
  endfunction

  // Keep a bank's queue entry times in step with its pops and pushes
  function automatic void take_bank(int lane, int bank, logic pop, logic accepted, logic accept_lo,
                                    logic accept_hi, logic [47:0] word);
    real entered = 0.0;
    if (pop === 1'b1) begin
      if (queued[lane][bank].size() == 0) $error("latency: lane %0d bank %0d pops an empty queue", lane, bank);
      else entered = queued[lane][bank].pop_front();
      if (accepted === 1'b1) take_write(lane, bank, word, entered);
    end
    if (accept_lo === 1'b1) queued[lane][bank].push_back($realtime);
    if (accept_hi === 1'b1) queued[lane][bank].push_back($realtime);
  endfunction

  // Watch one lane's pins and banks
`define LATENCY_PROBE(LANE) \
  always @(posedge u_bench.rx_clk[LANE]) \
    take_word(LANE, u_bench.rx_data[LANE], u_bench.rx_valid[LANE], u_bench.rx_lock[LANE]); \
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe_``LANE \
    always @(posedge u_bench.clk_core) \
      if (u_bench.rst_n === 1'b1 && u_bench.dut.u_lane``LANE.core_rst_n === 1'b1) \
        take_bank(LANE, bank, \
          u_bench.dut.u_lane``LANE.g_bank[bank].u_queue.pop, \
          u_bench.dut.u_lane``LANE.g_bank[bank].u_slot_bank.write_accept, \
          u_bench.dut.u_lane``LANE.g_bank[bank].u_queue.accept_lo, \
          u_bench.dut.u_lane``LANE.g_bank[bank].u_queue.accept_hi, \
          u_bench.dut.u_lane``LANE.g_bank[bank].u_slot_bank.sram_write_data); \
      else \
        queued[LANE][bank].delete(); \
  end

  `LATENCY_PROBE(0)
  `LATENCY_PROBE(1)
  `LATENCY_PROBE(2)
  `LATENCY_PROBE(3)

  // Report each lane and phase when the bench finishes
  final begin
    foreach (pending[key]) stale[key[20:19]] += pending[key].size();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < PHASES; index++) begin
        string waited;
        waited = busy_hits[lane][index] == 0 ? "no hit waited"
               : $sformatf("%0d hits that waited, up to %0.2f cycles", busy_hits[lane][index], busy_high[lane][index]);
        if (clean_hits[lane][index] == 0) begin
          $display("latency: lane %0d %s: no hit with an empty queue; %s", lane, phase_names[index], waited);
        end else begin
          $display("latency: lane %0d %s: %0d hits with an empty queue, %0.2f to %0.2f cycles; %s",
                   lane, phase_names[index], clean_hits[lane][index], clean_low[lane][index],
                   clean_high[lane][index], waited);
        end
      end
      if (core_edges > 1 && rx_edges[lane] > 1) begin
        real core_period;
        real rx_period;
        core_period = (drift_end - drift_start) / real'(core_edges);
        rx_period = (rx_last[lane] - rx_first[lane]) / real'(rx_edges[lane] - 1);
        $display("latency: lane %0d: rx_clk %0.5f ns against clk_core %0.5f ns over %0d core cycles, so it moved %0.2f periods",
                 lane, rx_period, core_period, core_edges,
                 (drift_end - drift_start) * (1.0 / rx_period - 1.0 / core_period));
      end
      $display("latency: lane %0d: %0d bank writes not matched to a hit at the pins, %0d hits at the pins never written",
               lane, unmatched[lane], stale[lane]);
    end
  end

endmodule
