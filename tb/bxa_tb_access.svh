// Register port

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_LANE_RESET = 16'h0001;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_BX_PRESET = 16'h0003;
  localparam bit [15:0] REG_REFUSED = 16'h0004;
  localparam bit [15:0] REG_EVENTS0 = 16'h0008;
  localparam bit [15:0] REG_DROPPED0 = 16'h000A;
  localparam bit [15:0] REG_LATE0 = 16'h000C;

  localparam bit [11:0] LANE_WINDOW = 12'h000;
  localparam bit [11:0] LANE_STATE = 12'h001;
  localparam bit [11:0] LANE_MOVES = 12'h010;
  localparam bit [11:0] LANE_RESTARTS = 12'h011;
  localparam bit [11:0] LANE_OVERFLOWS = 12'h012;
  localparam bit [11:0] LANE_UNDERFLOWS = 12'h013;
  localparam bit [11:0] LANE_UNLOCKED_HITS = 12'h015;
  localparam bit [11:0] LANE_RANGE = 12'h016;
  localparam bit [11:0] LANE_EARLY = 12'h017;
  localparam bit [11:0] LANE_LATE = 12'h018;
  localparam bit [11:0] LANE_SLOT_FULL = 12'h019;
  localparam bit [11:0] LANE_QUEUE_FULL = 12'h01A;
  localparam bit [11:0] LANE_REUSED = 12'h01B;
  localparam bit [11:0] LANE_HITS = 12'h01C;
  localparam bit [11:0] LANE_PILEUP = 12'h01D;

  localparam int TOP_LIMIT = 4;
  localparam int LANE_LIMIT = 8;
  localparam int CAL_LIMIT = 16;
  localparam int HANG_LIMIT = 200;

  int extra_latency = 0;
  int crossing_at_access = 0;
  int last_latency = 0;
  int access_count = 0;

  function automatic bit [15:0] lane_address(int lane, bit [11:0] offset);
    return {4'(lane + 1), offset};
  endfunction

  function automatic int latency_limit(bit [15:0] address);
    if (address[15:12] == 4'h0) return TOP_LIMIT + extra_latency;
    if (address[11:10] == 2'b01 || address[11:9] == 3'b011) return CAL_LIMIT + extra_latency;
    return LANE_LIMIT + extra_latency;
  endfunction

  // Make one access from the next core edge, or the next strobe edge
  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data, input bit at_strobe = 1'b0);
    int start;
    if (at_strobe) @(strobe_edge);
    else @(core_edge);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_pending = 1'b1;
    start = cycle;
    do @(core_edge); while (!sampled_ack && cycle - start < HANG_LIMIT);
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    if (!sampled_ack) begin
      $display("ERROR: register %s of %h not acknowledged within %0d cycles", write ? "write" : "read", address, HANG_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    read_data = sampled_rdata;
    last_latency = cycle - start;
    access_count++;
    if ($isunknown(read_data)) report_error($sformatf("cfg_rdata unknown for address %h", address));
    if (last_latency > latency_limit(address)) report_error($sformatf("access to %h took %0d cycles, limit %0d", address, last_latency, latency_limit(address)));
    if (write && read_data != 32'h0) report_error($sformatf("write to %h returned rdata %h, not 0", address, read_data));
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_read(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) report_error($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic lane_read(int lane, bit [11:0] offset, output bit [31:0] data);
    reg_read(lane_address(lane, offset), data);
  endtask

  task automatic lane_write(int lane, bit [11:0] offset, bit [31:0] data);
    reg_write(lane_address(lane, offset), data);
  endtask

  function automatic bit [11:0] cal_offset_address(int chip, int pixel);
    return (chip >= 2 ? 12'h600 : 12'h400) + 12'((chip & 1) * 256 + pixel);
  endfunction

  function automatic bit [31:0] cal_word(int lane, int chip, int pixel);
    return {13'(cal_spare[lane][chip][pixel]), 8'(cal_slope[lane][chip][pixel]), 11'(cal_offset[lane][chip][pixel])};
  endfunction

  task automatic write_calibration(int lane, int chip, int pixel, int offset, int slope);
    cal_offset[lane][chip][pixel] = offset;
    cal_slope[lane][chip][pixel] = slope;
    cal_spare[lane][chip][pixel] = random_below(8192);
    lane_write(lane, cal_offset_address(chip, pixel), cal_word(lane, chip, pixel));
  endtask

  task automatic check_calibration(int lane, int chip, int pixel);
    expect_read(lane_address(lane, cal_offset_address(chip, pixel)), cal_word(lane, chip, pixel), $sformatf("calibration lane %0d chip %0d pixel %0d", lane, chip, pixel));
  endtask

  task automatic write_window(int lane, int low, int high);
    win_lo[lane] = low;
    win_hi[lane] = high;
    lane_write(lane, LANE_WINDOW, {6'h0, 10'(high), 6'h0, 10'(low)});
  endtask

  function automatic bit [31:0] window_word(int lane);
    return {6'h0, 10'(win_hi[lane]), 6'h0, 10'(win_lo[lane])};
  endfunction

  function automatic bit refused_names_lane(bit [31:0] value, int lane);
    return value[16 + lane];
  endfunction

  // Check that an access to a lane in reset completes, reads 0 and sets REFUSED
  task automatic expect_refused(bit write, int lane, bit [11:0] offset, bit [31:0] data, string what, bit clear_first = 1'b1);
    bit [31:0] value;
    bit [31:0] refused;
    if (clear_first) reg_write(REG_REFUSED, 32'h1);
    cfg_access(write, lane_address(lane, offset), data, value);
    if (!write && value != 32'h0) report_error($sformatf("%s: refused read of lane %0d returned %h", what, lane, value));
    reg_read(REG_REFUSED, refused);
    if (!refused[0]) report_error($sformatf("%s: REFUSED bit 0 clear after an access to lane %0d in reset (%h)", what, lane, refused));
    else if (!refused_names_lane(refused, lane)) report_error($sformatf("%s: REFUSED %h does not name lane %0d", what, refused, lane));
  endtask

  // Preset the bunch counter for the next strobe, then read it back
  task automatic preset_counter(int jump, string what);
    bit [31:0] ignored;
    int value;
    @(strobe_edge);
    value = crossing_number[crossing] + 1 + jump;
    renumber_at = crossing + 1;
    renumber_value = value & 4095;
    crossing_at_access = crossing;
    cfg_access_now(1'b1, REG_BX_PRESET, 32'(value & 4095), ignored);
    $display("bench: %s, BX_PRESET %0d written at crossing %0d", what, value & 4095, crossing_at_access);
    @(strobe_edge);
    @(strobe_edge);
    crossing_at_access = crossing;
    cfg_access_now(1'b0, REG_BX_PRESET, 32'h0, ignored);
    if (int'(ignored[11:0]) != crossing_number[crossing_at_access]) report_error($sformatf("%s: BX_PRESET reads %0d, expected %0d", what, ignored[11:0], crossing_number[crossing_at_access]));
    else $display("bench: %s, crossing number %0d confirmed", what, ignored[11:0]);
  endtask

  // Start an access on the current edge
  task automatic cfg_access_now(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int start;
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_pending = 1'b1;
    start = cycle;
    do @(core_edge); while (!sampled_ack && cycle - start < HANG_LIMIT);
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    if (!sampled_ack) begin
      $display("ERROR: register access to %h not acknowledged within %0d cycles", address, HANG_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    read_data = sampled_rdata;
    last_latency = cycle - start;
    if (last_latency > latency_limit(address)) report_error($sformatf("access to %h took %0d cycles, limit %0d", address, last_latency, latency_limit(address)));
  endtask

  // Start an access so that the pins see cfg_req in a given cycle of the crossing (0 is the strobe cycle)
  task automatic cfg_access_in_phase(input bit write, input bit [15:0] address, input bit [31:0] data, input int phase,
                                     output bit [31:0] read_data, output int seen_crossing);
    int start;
    repeat (3) @(core_edge);
    while (((cycle + 1) & 3) != phase) @(core_edge);
    if (write && address == REG_BX_PRESET) begin
      renumber_at = crossing + 1;
      renumber_value = int'(data[11:0]);
    end
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_pending = 1'b1;
    start = cycle;
    @(core_edge);
    seen_crossing = crossing;
    while (!sampled_ack && cycle - start < HANG_LIMIT) @(core_edge);
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
    if (!sampled_ack) begin
      $display("ERROR: register access to %h not acknowledged within %0d cycles", address, HANG_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    read_data = sampled_rdata;
    access_count++;
    if (cycle - start > latency_limit(address)) report_error($sformatf("access to %h took %0d cycles, limit %0d", address, cycle - start, latency_limit(address)));
  endtask

  // Read BX_PRESET in each cycle of a crossing
  // A read in the strobe cycle may return the crossing before, as that strobe is still being taken.
  task automatic check_bx_preset_phases(string what);
    bit [31:0] value;
    int seen;
    for (int phase = 0; phase < 4; phase++) begin
      cfg_access_in_phase(1'b0, REG_BX_PRESET, 32'h0, phase, value, seen);
      if (value[31:12] != 20'h0) report_error($sformatf("%s: BX_PRESET reads %h, upper bits set", what, value));
      if (int'(value[11:0]) == crossing_number[seen]) continue;
      if (phase == 0 && int'(value[11:0]) == crossing_number[seen - 1]) continue;
      report_error($sformatf("%s: BX_PRESET read in cycle %0d of crossing %0d returned %0d, last crossing started %0d", what, phase, seen, value[11:0], crossing_number[seen]));
    end
    $display("bench: %s, BX_PRESET read in all four cycles of a crossing", what);
  endtask

  // Write BX_PRESET in a chosen cycle of a crossing and check the numbers that follow
  task automatic preset_in_phase(int value, int phase, string what);
    bit [31:0] ignored;
    int seen;
    int first;
    cfg_access_in_phase(1'b1, REG_BX_PRESET, 32'(value & 4095), phase, ignored, seen);
    first = renumber_at;
    $display("bench: %s, BX_PRESET %0d written in cycle %0d of crossing %0d", what, value & 4095, phase, seen);
    wait_until_crossing(first + 1);
    check_bx_preset_phases(what);
    if (crossing_number[first] != (value & 4095)) report_error($sformatf("%s: crossing %0d numbered %0d", what, first, crossing_number[first]));
  endtask

  // Make one access on the scan clock, sampling just after each edge
  // An ack seen after a falling edge means that the port runs on the inverted scan clock.
  task automatic scan_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int edges = 0;
    @(posedge scan_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge scan_clk);
      #1.0;
      if (cfg_ack === 1'b1) report_error($sformatf("scan_mode access to %h: cfg_ack rose on a falling edge of scan_clk", address));
      @(posedge scan_clk);
      #1.0;
      edges++;
    end while (cfg_ack !== 1'b1 && edges < HANG_LIMIT);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    if (cfg_ack !== 1'b1) begin
      $display("ERROR: scan_mode access to %h not acknowledged within %0d scan clock cycles", address, HANG_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    access_count++;
    if (edges > latency_limit(address)) report_error($sformatf("scan_mode access to %h took %0d scan clock cycles, limit %0d", address, edges, latency_limit(address)));

    // Check that the ack lasts one cycle
    @(posedge scan_clk);
    #1.0;
    if (cfg_ack !== 1'b0) report_error($sformatf("scan_mode access to %h: cfg_ack high for more than one cycle", address));
  endtask

  task automatic scan_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    scan_access(1'b0, address, 32'h0, data);
    if (data !== expected) report_error($sformatf("%s: read %h from %h in scan_mode, expected %h", what, data, address, expected));
  endtask
