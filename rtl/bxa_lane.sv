// Lane partition
module bxa_lane #(
  parameter int BANKS = bxa_pkg::LANE_BANKS
) (
  input  logic        clk_core,
  input  logic        rx_clk,
  input  logic        scan_clk,
  input  logic        rst_n,

  // Lane words
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_lock,

  // Crossing strobe
  input  logic        bx_strobe,
  input  logic [11:0] bx_number,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_rx_reset,
  input  logic        cfg_core_reset,
  output logic        cfg_rx_in_reset,
  output logic        cfg_core_in_reset,

  // Slot link
  output logic        slot_valid,
  input  logic        slot_ready,
  output logic [63:0] slot_data,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Front end
  logic               core_clk;
  logic               core_rst_n;
  logic               core_hold;
  logic [1:0]         hit_valid;
  bxa_pkg::lane_hit_t hit_lo;
  bxa_pkg::lane_hit_t hit_hi;
  logic               cal_req;
  logic               cal_we;
  logic [9:0]         cal_index;
  logic [31:0]        cal_wdata;
  logic               cal_ack;
  logic [31:0]        cal_rdata;
  logic               locked;
  logic               running;
  logic [3:0]         depth;
  logic               ev_move;
  logic               ev_restart;
  logic               ev_overflow;
  logic               ev_underflow;
  logic               ev_rx_reset;
  logic               ev_lock_loss;
  logic [1:0]         ev_unlocked_hits;
  logic [1:0]         ev_range;

  bxa_lane_front u_front (
    .clk_core          (clk_core),
    .rx_clk            (rx_clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_n             (rst_n),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_lock           (rx_lock),
    .bx_strobe         (bx_strobe),
    .cfg_rx_reset      (cfg_rx_reset),
    .cfg_core_reset    (cfg_core_reset),
    .cfg_rx_in_reset   (cfg_rx_in_reset),
    .cfg_core_in_reset (cfg_core_in_reset),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_hold         (core_hold),
    .hit_valid         (hit_valid),
    .hit_lo            (hit_lo),
    .hit_hi            (hit_hi),
    .cal_req           (cal_req),
    .cal_we            (cal_we),
    .cal_index         (cal_index),
    .cal_wdata         (cal_wdata),
    .cal_ack           (cal_ack),
    .cal_rdata         (cal_rdata),
    .locked            (locked),
    .running           (running),
    .depth             (depth),
    .ev_move           (ev_move),
    .ev_restart        (ev_restart),
    .ev_overflow       (ev_overflow),
    .ev_underflow      (ev_underflow),
    .ev_rx_reset       (ev_rx_reset),
    .ev_lock_loss      (ev_lock_loss),
    .ev_unlocked_hits  (ev_unlocked_hits),
    .ev_range          (ev_range)
  );

  // Register the strobe with the crossings whose slots it closes and opens
  logic        strobe;
  logic [11:0] crossing_close;
  logic [11:0] crossing_open;
  logic [11:0] crossing_now;

  // The back end stops on a registered copy of core_hold, because core_hold
  // follows cfg_core_reset within the cycle. The stop lags by one cycle, well
  // inside the four cycles before the core reset. slot_valid and cfg_ack are
  // still gated by core_hold itself.
  logic        back_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe         <= 1'b0;
      crossing_close <= '0;
      crossing_open  <= '0;
      crossing_now   <= '0;
      back_hold      <= 1'b0;
    end else begin
      strobe         <= bx_strobe;
      crossing_close <= bx_number - 12'd16;
      crossing_open  <= bx_number + 12'd8;
      back_hold      <= core_hold;
      if (strobe) begin
        crossing_now <= crossing_close + 12'd16;
      end
    end
  end

  // Bank router
  logic [BANKS-1:0]   bank_valid_lo;
  logic [BANKS-1:0]   bank_valid_hi;
  bxa_pkg::lane_hit_t routed_lo;
  bxa_pkg::lane_hit_t routed_hi;

  bxa_bank_router #(
    .BANKS (BANKS)
  ) u_router (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .hit_valid     (hit_valid),
    .hit_lo        (hit_lo),
    .hit_hi        (hit_hi),
    .bank_valid_lo (bank_valid_lo),
    .bank_valid_hi (bank_valid_hi),
    .routed_lo     (routed_lo),
    .routed_hi     (routed_hi)
  );

  // Register settings
  logic [9:0] window_low;
  logic [9:0] window_high;

  // Read-out control
  logic        load_start;
  logic [11:0] load_crossing;
  logic        record_release;

  // Per-bank signals
  logic [BANKS-1:0]        bank_ready;
  logic [BANKS-1:0]        record_valid;
  logic [BANKS-1:0][3:0]   record_remaining;
  logic [BANKS-1:0]        record_lost;
  logic [BANKS-1:0][29:0]  item_first;
  logic [BANKS-1:0][29:0]  item_second;
  logic [BANKS-1:0][1:0]   pop;
  logic [BANKS-1:0]        ev_early;
  logic [BANKS-1:0]        ev_late;
  logic [BANKS-1:0]        ev_slot_full;
  logic [BANKS-1:0][1:0]   ev_queue_full;
  logic [BANKS-1:0][4:0]   ev_reused;
  logic [BANKS-1:0]        ev_written;
  logic [BANKS-1:0][2:0]   ev_pileup;
  logic [BANKS-1:0]        bank_drop_seen;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bxa_pkg::lane_hit_t queue_head;
    logic [2:0]         queue_count;
    logic               queue_pop;
    logic               stream_ready;
    logic               stream_start;
    logic               entry_valid;
    logic [28:0]        entry_item;
    logic               record_done;
    logic               record_dropped;

    bxa_write_queue u_queue (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .push_lo (bank_valid_lo[bank]),
      .push_hi (bank_valid_hi[bank]),
      .data_lo (routed_lo),
      .data_hi (routed_hi),
      .pop     (queue_pop),
      .head    (queue_head),
      .count   (queue_count),
      .dropped (ev_queue_full[bank])
    );

    bxa_slot_bank u_slot_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .hold           (back_hold),
      .strobe         (strobe),
      .crossing_close (crossing_close),
      .crossing_open  (crossing_open),
      .crossing_now   (crossing_now),
      .queue_count    (queue_count),
      .queue_head     (queue_head),
      .queue_pop      (queue_pop),
      .load_start     (load_start),
      .load_crossing  (load_crossing),
      .load_ready     (bank_ready[bank]),
      .stream_ready   (stream_ready),
      .stream_start   (stream_start),
      .entry_valid    (entry_valid),
      .entry_item     (entry_item),
      .record_done    (record_done),
      .record_dropped (record_dropped),
      .hit_written    (ev_written[bank]),
      .hit_early      (ev_early[bank]),
      .hit_late       (ev_late[bank]),
      .hit_slot_full  (ev_slot_full[bank]),
      .hits_reused    (ev_reused[bank]),
      .drop_seen      (bank_drop_seen[bank])
    );

    bxa_adjudicator u_adjudicator (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .window_low       (window_low),
      .window_high      (window_high),
      .stream_start     (stream_start),
      .stream_ready     (stream_ready),
      .entry_valid      (entry_valid),
      .entry_item       (entry_item),
      .record_done      (record_done),
      .record_dropped   (record_dropped),
      .record_valid     (record_valid[bank]),
      .record_remaining (record_remaining[bank]),
      .record_lost      (record_lost[bank]),
      .item_first       (item_first[bank]),
      .item_second      (item_second[bank]),
      .pop              (pop[bank]),
      .record_release   (record_release),
      .hits_tagged      (ev_pileup[bank])
    );
  end

  // Any hit lost in the lane marks the next record sent
  logic drop_event;

  assign drop_event = (|ev_queue_full) || (|ev_early) || (|ev_late) || (|bank_drop_seen)
                   || ev_range != 2'd0 || ev_unlocked_hits != 2'd0;

  bxa_lane_merge #(
    .BANKS (BANKS)
  ) u_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hold             (back_hold),
    .link_hold        (core_hold),
    .strobe           (strobe),
    .crossing_close   (crossing_close),
    .reset_event      (ev_rx_reset),
    .buffer_event     (ev_restart || ev_overflow || ev_underflow),
    .unlocked         (!locked),
    .drop_event       (drop_event),
    .bank_ready       (bank_ready),
    .load_start       (load_start),
    .load_crossing    (load_crossing),
    .record_valid     (record_valid),
    .record_remaining (record_remaining),
    .record_lost      (record_lost),
    .item_first       (item_first),
    .item_second      (item_second),
    .pop              (pop),
    .record_release   (record_release),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_ready),
    .slot_data        (slot_data)
  );

  bxa_lane_regs #(
    .BANKS (BANKS)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .hold             (back_hold),
    .ack_hold         (core_hold),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cal_req          (cal_req),
    .cal_we           (cal_we),
    .cal_index        (cal_index),
    .cal_wdata        (cal_wdata),
    .cal_ack          (cal_ack),
    .cal_rdata        (cal_rdata),
    .window_low       (window_low),
    .window_high      (window_high),
    .locked           (locked),
    .running          (running),
    .depth            (depth),
    .ev_move          (ev_move),
    .ev_restart       (ev_restart),
    .ev_overflow      (ev_overflow),
    .ev_underflow     (ev_underflow),
    .ev_lock_loss     (ev_lock_loss),
    .ev_unlocked_hits (ev_unlocked_hits),
    .ev_range         (ev_range),
    .ev_early         (ev_early),
    .ev_late          (ev_late),
    .ev_slot_full     (ev_slot_full),
    .ev_queue_full    (ev_queue_full),
    .ev_reused        (ev_reused),
    .ev_written       (ev_written),
    .ev_pileup        (ev_pileup)
  );

endmodule
