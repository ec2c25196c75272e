// Walk correction pipeline
module bxa_walk_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,
  input  logic               lookup_valid,
  input  logic [1:0]         lookup_chip,
  input  logic [7:0]         lookup_pixel,
  input  logic [9:0]         lookup_toa,
  input  logic [8:0]         lookup_tot,
  input  logic [11:0]        lookup_crossing,
  input  logic               cal_enable,
  input  logic               cal_write,
  input  logic [7:0]         cal_address,
  input  logic [63:0]        cal_write_data,
  input  logic [63:0]        cal_write_mask,
  output logic [63:0]        sram_read_data,
  output logic               hit_valid,
  output bxa_pkg::lane_hit_t hit,
  output logic               ev_range
);

  typedef struct packed {
    logic [1:0]  chip;
    logic [7:0]  pixel;
    logic [8:0]  tot;
    logic [11:0] crossing;
  } carried_t;

  logic        lookup;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;

  logic [5:1]  valid;
  carried_t    carried [5:1];
  logic [9:0]  toa_1;
  logic [9:0]  toa_2;
  logic [9:0]  toa_3;

  logic [18:0] entry;
  logic [10:0] offset;
  logic [7:0]  slope;
  logic [10:0] offset_3;
  logic [7:0]  slope_3;
  logic [12:0] time_offset_4;
  logic [12:0] time_offset_5;
  logic [7:0]  partial_low_4;
  logic [11:0] partial_high_4;
  logic [10:0] walk_5;
  logic [11:0] crossing_before_5;
  logic [11:0] crossing_after_5;
  logic [12:0] corrected;
  logic        in_range;

  // Share the SRAM between hits and calibration
  // Hits have priority, and a hit is not looked up while the core domain is
  // held, so no SRAM is enabled then.
  assign lookup       = lookup_valid && !hold;
  assign sram_enable  = lookup || cal_enable;
  assign sram_write   = !lookup && cal_write;
  assign sram_address = lookup ? {lookup_chip[0], lookup_pixel[7:1]} : cal_address;

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check that a calibration access never meets a hit
  always @(posedge clk) begin
    if (checks_armed) assert (!(lookup_valid && cal_enable));
  end
`endif

  bxa_sram_256x64 u_calibration (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (cal_write_data),
    .write_mask (cal_write_mask),
    .read_data  (sram_read_data)
  );

  // Carry the hit beside the lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], lookup};
    end
  end

  always_ff @(posedge clk) begin
    carried[1] <= '{chip: lookup_chip, pixel: lookup_pixel, tot: lookup_tot, crossing: lookup_crossing};
    toa_1      <= lookup_toa;
    for (int stage = 2; stage <= 5; stage++) begin
      carried[stage] <= carried[stage - 1];
    end
    toa_2 <= toa_1;
  end

  // Pick the pixel's half of the word
  assign entry  = carried[2].pixel[0] ? sram_read_data[50:32] : sram_read_data[18:0];
  assign offset = entry[10:0];
  assign slope  = entry[18:11];

  always_ff @(posedge clk) begin
    offset_3 <= offset;
    slope_3  <= slope;
    toa_3    <= toa_2;
  end

  // Subtract the offset and multiply slope by TOT in two stages
  // The low partial product keeps only the bits above 5, because the result
  // is shifted right by 6 and the high partial starts at bit 5.
  always_ff @(posedge clk) begin
    time_offset_4  <= {3'b000, toa_3} - {{2{offset_3[10]}}, offset_3};
    partial_low_4  <= 8'(({5'd0, slope_3} * {8'd0, carried[3].tot[4:0]}) >> 5);
    partial_high_4 <= {4'd0, slope_3} * {8'd0, carried[3].tot[8:5]};
  end

  always_ff @(posedge clk) begin
    walk_5            <= 11'(({4'd0, partial_low_4} + partial_high_4) >> 1);
    time_offset_5     <= time_offset_4;
    crossing_before_5 <= carried[4].crossing - 12'd1;
    crossing_after_5  <= carried[4].crossing + 12'd1;
  end

  // Correct the time and carry to the neighbouring crossing
  // Bits 12:10 of the result give the crossing: 111 the one before, 000 this
  // one, 001 the one after. Every other value is out of range.
  assign corrected = time_offset_5 - {2'b00, walk_5};
  assign in_range  = (corrected[12:10] == 3'b111) || (corrected[12:10] == 3'b000) || (corrected[12:10] == 3'b001);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      ev_range  <= 1'b0;
    end else begin
      hit_valid <= valid[5] && in_range;
      ev_range  <= valid[5] && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    hit.chip      <= carried[5].chip;
    hit.pixel     <= carried[5].pixel;
    hit.time_fine <= corrected[9:0];
    hit.tot       <= carried[5].tot;
    case (corrected[12:10])
      3'b111:  hit.crossing <= crossing_before_5;
      3'b001:  hit.crossing <= crossing_after_5;
      default: hit.crossing <= carried[5].crossing;
    endcase
  end

endmodule
