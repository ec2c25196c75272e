// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 10;
`endif
  localparam int MAX_CYCLES = 4096;

  logic scan_clk = 1'b0;
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int chains_given;
  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int unknown [CHAINS];

`ifdef SCAN_TOP
  bxa_top dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .bx_strobe (1'b0),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'h0),
    .cfg_wdata (32'h0),
    .cfg_ack   (),
    .cfg_rdata (),
    .rx0_clk   (rx_clk),
    .rx0_data  (64'h0),
    .rx0_valid (1'b0),
    .rx0_lock  (1'b0),
    .rx1_clk   (rx_clk),
    .rx1_data  (64'h0),
    .rx1_valid (1'b0),
    .rx1_lock  (1'b0),
    .rx2_clk   (rx_clk),
    .rx2_data  (64'h0),
    .rx2_valid (1'b0),
    .rx2_lock  (1'b0),
    .rx3_clk   (rx_clk),
    .rx3_data  (64'h0),
    .rx3_valid (1'b0),
    .rx3_lock  (1'b0),
    .up0_data  (),
    .up0_valid (),
    .up1_data  (),
    .up1_valid (),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  bxa_lane dut (
    .clk_core          (clk_core),
    .rx_clk            (rx_clk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .rx_data           (64'h0),
    .rx_valid          (1'b0),
    .rx_lock           (1'b0),
    .bx_strobe         (1'b0),
    .bx_number         (12'h0),
    .cfg_req           (1'b0),
    .cfg_we            (1'b0),
    .cfg_addr          (12'h0),
    .cfg_wdata         (32'h0),
    .cfg_ack           (),
    .cfg_rdata         (),
    .cfg_rx_reset      (1'b0),
    .cfg_core_reset    (1'b0),
    .cfg_rx_in_reset   (),
    .cfg_core_in_reset (),
    .slot_valid        (),
    .slot_ready        (1'b0),
    .slot_data         (),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // Run the functional clocks too, so a test clock mux that leaks shows up as a failure
  always #3.1185 clk_core = ~clk_core;
  always #3.3 rx_clk = ~rx_clk;

  // Read the traced chain lengths
  function automatic void read_lengths();
    int extra;
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $fatal(1, "scan: expected +chains=%0d from the tracer", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag = 0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      void'($value$plusargs($sformatf("invert_%0d=%%d", chain), flag));
      invert[chain] = flag != 0;
    end
    if ($value$plusargs("length_offset=%d", extra)) begin
      $display("scan: negative case, chain 0 taken as %0d flops instead of %0d", length[0] + extra, length[0]);
      length[0] += extra;
    end
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    int seed;
    bit [31:0] lfsr [CHAINS];

    read_lengths();
    longest = 0;
    failed = 0;
    seed = 32'h5EED_0001;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) $fatal(1, "scan: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
    void'($value$plusargs("seed=%d", seed));
    foreach (lfsr[chain]) lfsr[chain] = 32'(seed) ^ (32'h9E37_79B9 * (chain + 1));
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles of scan_clk", CHAINS, longest, cycles);

    // Shift on the rising edge, drive and sample on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (cycle >= length[chain] && cycle < length[chain] + longest) begin
          checked[chain]++;
          if (seen !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (seen !== 1'b0 && seen !== 1'b1) unknown[chain]++;
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'h0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #20.0;
      scan_clk = 1'b1;
      #20.0;
      scan_clk = 1'b0;
      if (cycle % 256 == 255) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = mismatches[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL";
      if (verdict == "FAIL") failed++;
      $display("scan: chain %2d  %4d flops  %4d bits compared  %4d wrong (%0d unknown)  %s",
               chain, length[chain], checked[chain], mismatches[chain], unknown[chain], verdict);
    end
    if (failed == 0) $display("SCAN PASS");
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan: chains failed");
    end
    $finish;
  end

endmodule
