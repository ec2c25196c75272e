// Lane front end
module bxa_lane_front (
  input  logic               clk_core,
  input  logic               rx_clk,
  input  logic               scan_clk,
  input  logic               scan_mode,
  input  logic               rst_n,
  input  logic [63:0]        rx_data,
  input  logic               rx_valid,
  input  logic               rx_lock,
  input  logic               bx_strobe,
  input  logic               cfg_rx_reset,
  input  logic               cfg_core_reset,
  output logic               cfg_rx_in_reset,
  output logic               cfg_core_in_reset,
  output logic               core_clk,
  output logic               core_rst_n,
  output logic               core_hold,
  output logic [1:0]         hit_valid,
  output bxa_pkg::lane_hit_t hit_lo,
  output bxa_pkg::lane_hit_t hit_hi,
  input  logic               cal_req,
  input  logic               cal_we,
  input  logic [9:0]         cal_index,
  input  logic [31:0]        cal_wdata,
  output logic               cal_ack,
  output logic [31:0]        cal_rdata,
  output logic               locked,
  output logic               running,
  output logic [3:0]         depth,
  output logic               ev_move,
  output logic               ev_restart,
  output logic               ev_overflow,
  output logic               ev_underflow,
  output logic               ev_rx_reset,
  output logic               ev_lock_loss,
  output logic [1:0]         ev_unlocked_hits,
  output logic [1:0]         ev_range
);

  logic             rx_domain_clk;
  logic             rx_rst_n;
  logic             rx_hold;
  logic             read_hold;

  logic [63:0]      input_data;
  logic             input_valid;
  logic [63:0]      buffer_data;
  logic             buffer_valid;

  logic [1:0]       aligned_valid;
  logic [1:0][31:0] aligned_record;
  logic [11:0]      aligned_crossing;

  logic [1:0]       cal_enable;
  logic             cal_write;
  logic [7:0]       cal_address;
  logic [63:0]      cal_write_data;
  logic [63:0]      cal_write_mask;
  logic [63:0]      read_data_lo;
  logic [63:0]      read_data_hi;

  // Derive the clocks and resets
  bxa_lane_clocking u_clocking (
    .clk_core          (clk_core),
    .rx_clk            (rx_clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_n             (rst_n),
    .cfg_rx_reset      (cfg_rx_reset),
    .cfg_core_reset    (cfg_core_reset),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_hold         (core_hold),
    .rx_domain_clk     (rx_domain_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_hold           (rx_hold),
    .cfg_rx_in_reset   (cfg_rx_in_reset),
    .cfg_core_in_reset (cfg_core_in_reset)
  );

  // Register the lane pins
  bxa_input_reg u_input_reg (
    .clk        (rx_domain_clk),
    .rst_n      (rx_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_lock    (rx_lock),
    .word_data  (input_data),
    .word_valid (input_valid)
  );

  // Cross into the core domain
  assign read_hold = core_hold || rx_hold;

  bxa_elastic_buffer u_elastic_buffer (
    .rx_clk       (rx_domain_clk),
    .rx_rst_n     (rx_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hold         (read_hold),
    .bx_strobe    (bx_strobe),
    .write_data   (input_data),
    .write_valid  (input_valid),
    .read_data    (buffer_data),
    .read_valid   (buffer_valid),
    .running      (running),
    .depth        (depth),
    .ev_move      (ev_move),
    .ev_restart   (ev_restart),
    .ev_overflow  (ev_overflow),
    .ev_underflow (ev_underflow),
    .ev_rx_reset  (ev_rx_reset)
  );

  // Align the frames
  bxa_frame_aligner u_frame_aligner (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .word_data        (buffer_data),
    .word_valid       (buffer_valid),
    .hit_valid        (aligned_valid),
    .hit_record       (aligned_record),
    .crossing         (aligned_crossing),
    .locked           (locked),
    .ev_lock_loss     (ev_lock_loss),
    .ev_unlocked_hits (ev_unlocked_hits)
  );

  // Arbitrate the calibration port
  bxa_cal_access u_cal_access (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hold            (core_hold),
    .cal_req         (cal_req),
    .cal_we          (cal_we),
    .cal_index       (cal_index),
    .cal_wdata       (cal_wdata),
    .lookup_busy     (aligned_valid),
    .read_data_lo    (read_data_lo),
    .read_data_hi    (read_data_hi),
    .sram_enable     (cal_enable),
    .sram_write      (cal_write),
    .sram_address    (cal_address),
    .sram_write_data (cal_write_data),
    .sram_write_mask (cal_write_mask),
    .cal_ack         (cal_ack),
    .cal_rdata       (cal_rdata)
  );

  // Correct chips 0-1
  bxa_walk_pipe u_walk_lo (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hold            (core_hold),
    .lookup_valid    (aligned_valid[0]),
    .lookup_chip     (aligned_record[0][30:29]),
    .lookup_pixel    (aligned_record[0][28:21]),
    .lookup_toa      (aligned_record[0][20:11]),
    .lookup_tot      (aligned_record[0][10:2]),
    .lookup_crossing (aligned_crossing),
    .cal_enable      (cal_enable[0]),
    .cal_write       (cal_write),
    .cal_address     (cal_address),
    .cal_write_data  (cal_write_data),
    .cal_write_mask  (cal_write_mask),
    .sram_read_data  (read_data_lo),
    .hit_valid       (hit_valid[0]),
    .hit             (hit_lo),
    .ev_range        (ev_range[0])
  );

  // Correct chips 2-3
  bxa_walk_pipe u_walk_hi (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hold            (core_hold),
    .lookup_valid    (aligned_valid[1]),
    .lookup_chip     (aligned_record[1][30:29]),
    .lookup_pixel    (aligned_record[1][28:21]),
    .lookup_toa      (aligned_record[1][20:11]),
    .lookup_tot      (aligned_record[1][10:2]),
    .lookup_crossing (aligned_crossing),
    .cal_enable      (cal_enable[1]),
    .cal_write       (cal_write),
    .cal_address     (cal_address),
    .cal_write_data  (cal_write_data),
    .cal_write_mask  (cal_write_mask),
    .sram_read_data  (read_data_hi),
    .hit_valid       (hit_valid[1]),
    .hit             (hit_hi),
    .ev_range        (ev_range[1])
  );

endmodule
