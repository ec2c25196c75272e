// Four-state reset testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 6.237;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 1'b0;
  logic rx_clk [4];
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bx_strobe = 1'b0;
  logic [11:0] bx_number = 12'd0;
  bit released = 1'b0;
  int cycle = 0;

  // Control outputs by name, and each data bus with the valid that qualifies it
  string control_names [$];
  logic control_values [$];
  int unknown_in_reset [string];
  int unknown_after [string];
  int data_unknown = 0;
  int samples_in_reset = 0;
  int samples_after = 0;

`ifdef XCHECK_TOP
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire up0_valid;
  wire up1_valid;
  wire [63:0] up0_data;
  wire [63:0] up1_data;
  wire [47:0] scan_out;
  int words [2];

  bxa_top dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .bx_strobe (bx_strobe),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'h0),
    .cfg_wdata (32'h0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .rx0_clk   (rx_clk[0]),
    .rx0_data  (64'h0),
    .rx0_valid (1'b0),
    .rx0_lock  (1'b1),
    .rx1_clk   (rx_clk[1]),
    .rx1_data  (64'h0),
    .rx1_valid (1'b0),
    .rx1_lock  (1'b1),
    .rx2_clk   (rx_clk[2]),
    .rx2_data  (64'h0),
    .rx2_valid (1'b0),
    .rx2_lock  (1'b1),
    .rx3_clk   (rx_clk[3]),
    .rx3_data  (64'h0),
    .rx3_valid (1'b0),
    .rx3_lock  (1'b1),
    .up0_data  (up0_data),
    .up0_valid (up0_valid),
    .up1_data  (up1_data),
    .up1_valid (up1_valid),
    .scan_clk  (scan_clk),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (48'h0),
    .scan_out  (scan_out)
  );

  // Collect the control outputs of the top. scan_out is left out, because in func it shows the
  // chains' last flops, data registers that no reset clears.
  function automatic void sample_controls();
    control_names = {"cfg_ack", "up0_valid", "up1_valid"};
    control_values = {cfg_ack, up0_valid, up1_valid};
  endfunction

  // Count the data words whose bus holds X or Z while its valid is high
  function automatic void check_data();
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) data_unknown++;
    if (up0_valid === 1'b1 && $isunknown(up0_data)) data_unknown++;
    if (up1_valid === 1'b1 && $isunknown(up1_data)) data_unknown++;
    if (up0_valid === 1'b1) words[0]++;
    if (up1_valid === 1'b1) words[1]++;
  endfunction

  function automatic void report_traffic();
    $display("xcheck: %0d words on up0 and %0d on up1 after reset", words[0], words[1]);
  endfunction
`else
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_rx_in_reset;
  wire cfg_core_in_reset;
  wire slot_valid;
  wire [63:0] slot_data;
  wire [9:0] scan_out;
  int words = 0;

  bxa_lane dut (
    .clk_core          (clk_core),
    .rx_clk            (rx_clk[0]),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .rx_data           (64'h0),
    .rx_valid          (1'b0),
    .rx_lock           (1'b1),
    .bx_strobe         (bx_strobe),
    .bx_number         (bx_number),
    .cfg_req           (1'b0),
    .cfg_we            (1'b0),
    .cfg_addr          (12'h0),
    .cfg_wdata         (32'h0),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_rx_reset      (1'b0),
    .cfg_core_reset    (1'b0),
    .cfg_rx_in_reset   (cfg_rx_in_reset),
    .cfg_core_in_reset (cfg_core_in_reset),
    .slot_valid        (slot_valid),
    .slot_ready        (1'b1),
    .slot_data         (slot_data),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'h0),
    .scan_out          (scan_out)
  );

  // Collect the control outputs of the lane, scan_out left out as at the top
  function automatic void sample_controls();
    control_names = {"cfg_ack", "slot_valid", "cfg_rx_in_reset", "cfg_core_in_reset"};
    control_values = {cfg_ack, slot_valid, cfg_rx_in_reset, cfg_core_in_reset};
  endfunction

  // Count the data words whose bus holds X or Z while its valid is high
  function automatic void check_data();
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) data_unknown++;
    if (slot_valid === 1'b1 && $isunknown(slot_data)) data_unknown++;
    if (slot_valid === 1'b1) words++;
  endfunction

  // Count the rising edges of clk_core from the release to the fall of each in-reset output
  int edges_since_release = 0;
  int core_free = -1;
  int rx_free = -1;
  always @(posedge clk_core) if (released) edges_since_release++;
  always @(negedge clk_core) begin
    if (released && core_free < 0 && cfg_core_in_reset === 1'b0) core_free = edges_since_release;
    if (released && rx_free < 0 && cfg_rx_in_reset === 1'b0) rx_free = edges_since_release;
  end

  function automatic void report_traffic();
    $display("xcheck: %0d slot link words after reset", words);
    $display("xcheck: cfg_core_in_reset fell at rising edge %0d and cfg_rx_in_reset at %0d of clk_core after rst_n rose",
             core_free, rx_free);
  endfunction
`endif

`ifdef XCHECK_FORCE
  `include "xcheck_force.svh"
`endif

  // Run every clock from the start, the rx clocks at other rates and phases
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #20.0 scan_clk = ~scan_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    initial begin
      rx_clk[lane] = 1'b0;
      #(0.4 + 1.3 * lane);
      forever #(CORE_PERIOD / 2.0 * (1.0 + 0.01 * (lane + 1))) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Drive the strobe one cycle in four
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    bx_strobe <= (cycle % 4) == 3;
    if (bx_strobe) bx_number <= bx_number + 12'd1;
  end

  // Check the outputs in the middle of each core cycle
  always @(negedge clk_core) begin
    if (cycle >= 2) begin
      sample_controls();
      if (released) samples_after++;
      else samples_in_reset++;
      foreach (control_values[index]) begin
        string name;
        name = control_names[index];
        if (!unknown_in_reset.exists(name)) begin
          unknown_in_reset[name] = 0;
          unknown_after[name] = 0;
        end
        if ($isunknown(control_values[index])) begin
          if (released) unknown_after[name]++;
          else unknown_in_reset[name]++;
        end
      end
      if (released) check_data();
    end
  end

  initial begin
    bit leave_unknown;
    int failures;
    leave_unknown = $test$plusargs("rst_unknown");
    if (leave_unknown) begin
      $display("xcheck: negative case, rst_n is left unknown");
      rst_n = 1'bx;
    end
    $display("xcheck: reset phase of %0d core cycles with every clock running", RESET_CYCLES);
    #(CORE_PERIOD * (RESET_CYCLES + 0.37));
    if (!leave_unknown) rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: rst_n released, running %0d core cycles", RUN_CYCLES);
    #(CORE_PERIOD * RUN_CYCLES);

    // Report every control output that was ever unknown
    report_traffic();
    failures = data_unknown;
    foreach (unknown_after[name]) begin
      if (unknown_in_reset[name] + unknown_after[name] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles in reset and %0d of %0d after release",
                 name, unknown_in_reset[name], samples_in_reset, unknown_after[name], samples_after);
        failures++;
      end
    end
    $display("xcheck: %0d control outputs checked, %0d ever unknown, %0d data words unknown with their valid high",
             unknown_after.num(), failures - data_unknown, data_unknown);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("xcheck: unknown outputs");
    end
    $finish;
  end

endmodule
