// Maryport-BXA top level
module bxa_top (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        bx_strobe,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        rx0_clk,
  input  logic [63:0] rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_lock,

  input  logic        rx1_clk,
  input  logic [63:0] rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_lock,

  input  logic        rx2_clk,
  input  logic [63:0] rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_lock,

  input  logic        rx3_clk,
  input  logic [63:0] rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_lock,

  output logic [63:0] up0_data,
  output logic        up0_valid,
  output logic [63:0] up1_data,
  output logic        up1_valid,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // Follow the default BANKS of bxa_lane, which the top never overrides
  localparam logic [3:0] LANE_BANKS = 4'(bxa_pkg::LANE_BANKS);

  // Size each record FIFO for one record of the largest size, 8 * LANE_BANKS hits in
  // 1 + 4 * LANE_BANKS words, because a record is passed on only once it is complete.
  // The same 17 words hold the records of four open windows at the lane rate.
  localparam int RECORD_DEPTH = 1 + 4 * LANE_BANKS;

  logic core_clk;
  logic core_rst_n;

  // Port registers
  logic        strobe_pin;
  logic        cfg_req_pin;
  logic        cfg_we_pin;
  logic [15:0] cfg_addr_pin;
  logic [31:0] cfg_wdata_pin;

  // Bunch counter
  logic        lane_bx_strobe;
  logic [11:0] lane_bx_number;
  logic        preset_write;
  logic [11:0] preset_value;

  // Lane register ports
  logic [3:0]  lane_cfg_req;
  logic [3:0]  lane_cfg_ack;
  logic [31:0] lane_cfg_rdata [4];
  logic [3:0]  lane_cfg_rx_reset;
  logic [3:0]  lane_cfg_core_reset;
  logic [3:0]  lane_cfg_rx_in_reset;
  logic [3:0]  lane_cfg_core_in_reset;
  logic [3:0]  lane_ack;
  logic [31:0] lane_read_data [4];
  logic [3:0]  lane_rx_in_reset;
  logic [3:0]  lane_core_in_reset;

  // Slot links and record FIFOs
  logic        slot_valid [4];
  logic        slot_ready [4];
  logic [63:0] slot_data [4];
  logic [7:0]  window_open;
  logic [11:0] window_crossing [8];
  logic        head_available [4];
  logic [63:0] head_data [4];
  logic        head_loading [4];
  logic [3:0]  head_pop;
  logic        offer_pending [4];
  logic [11:0] offer_crossing [4];
  logic [3:0]  late_discard;
  logic [3:0]  stale_discard;
  logic [1:0]  records_late [4];

  // Event queues and uplinks
  logic        queue_write_valid [2];
  logic [63:0] queue_write_data [2];
  logic        queue_write_is_header [2];
  logic        queue_header_valid [2];
  logic [63:0] queue_header_data [2];
  logic        queue_write_ready [2];
  logic [1:0]  window_lost;
  logic [63:0] queue_read_data [2];
  logic        queue_read_valid [2];
  logic [1:0]  events_written;
  logic [1:0]  events_dropped [2];
  logic [63:0] up_data [2];
  logic        up_valid [2];

  // Clock and reset of the top
  bxa_clock_mux u_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  bxa_reset_sync u_reset_sync (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .domain_rst_n (core_rst_n)
  );

  // Register the slow-control inputs at the pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_pin  <= 1'b0;
      cfg_req_pin <= 1'b0;
      cfg_we_pin  <= 1'b0;
    end else begin
      strobe_pin  <= bx_strobe;
      cfg_req_pin <= cfg_req;
      cfg_we_pin  <= cfg_we;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_addr_pin  <= cfg_addr;
    cfg_wdata_pin <= cfg_wdata;
  end

  // Register the lanes' register port outputs at the boundary
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_ack           <= '0;
      lane_rx_in_reset   <= '1;
      lane_core_in_reset <= '1;
    end else begin
      lane_ack           <= lane_cfg_ack;
      lane_rx_in_reset   <= lane_cfg_rx_in_reset;
      lane_core_in_reset <= lane_cfg_core_in_reset;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_read_data[lane] <= lane_cfg_rdata[lane];
    end
  end

  bxa_bunch_counter u_bunch_counter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .strobe_in    (strobe_pin),
    .preset_write (preset_write),
    .preset_value (preset_value),
    .bx_strobe    (lane_bx_strobe),
    .bx_number    (lane_bx_number)
  );

  bxa_reg_decode #(
    .LANE_BANKS (LANE_BANKS)
  ) u_reg_decode (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .request            (cfg_req_pin),
    .write              (cfg_we_pin),
    .address            (cfg_addr_pin),
    .write_data         (cfg_wdata_pin[11:0]),
    .ack                (cfg_ack),
    .read_data          (cfg_rdata),
    .lane_request       (lane_cfg_req),
    .lane_ack_port      (lane_cfg_ack),
    .lane_ack           (lane_ack),
    .lane_read_data     (lane_read_data),
    .lane_rx_reset      (lane_cfg_rx_reset),
    .lane_core_reset    (lane_cfg_core_reset),
    .lane_rx_in_reset   (lane_rx_in_reset),
    .lane_core_in_reset (lane_core_in_reset),
    .preset_write       (preset_write),
    .preset_value       (preset_value),
    .bx_number          (lane_bx_number),
    .events_written     (events_written),
    .events_dropped     (events_dropped),
    .records_late       (records_late)
  );

  // Record FIFOs
  for (genvar lane = 0; lane < 4; lane++) begin : g_record
    bxa_record_fifo #(
      .DEPTH (RECORD_DEPTH)
    ) u_record_fifo (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .core_in_reset   (lane_core_in_reset[lane]),
      .slot_valid      (slot_valid[lane]),
      .slot_data       (slot_data[lane]),
      .slot_ready      (slot_ready[lane]),
      .window_open     (window_open),
      .window_crossing (window_crossing),
      .head_available  (head_available[lane]),
      .head_data       (head_data[lane]),
      .head_loading    (head_loading[lane]),
      .pop             (head_pop[lane]),
      .offer_pending   (offer_pending[lane]),
      .offer_crossing  (offer_crossing[lane]),
      .late_discard    (late_discard[lane])
    );

    assign records_late[lane] = {1'b0, late_discard[lane]} + {1'b0, stale_discard[lane]};
  end

  bxa_event_builder u_event_builder (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .bx_strobe          (lane_bx_strobe),
    .bx_number          (lane_bx_number),
    .lane_core_in_reset (lane_core_in_reset),
    .window_open        (window_open),
    .window_crossing    (window_crossing),
    .head_available     (head_available),
    .head_data          (head_data),
    .head_loading       (head_loading),
    .offer_pending      (offer_pending),
    .offer_crossing     (offer_crossing),
    .pop                (head_pop),
    .stale_discard      (stale_discard),
    .write_valid        (queue_write_valid),
    .write_data         (queue_write_data),
    .write_is_header    (queue_write_is_header),
    .header_valid       (queue_header_valid),
    .header_data        (queue_header_data),
    .write_ready        (queue_write_ready),
    .window_lost        (window_lost)
  );

  // Event queues and uplinks, queue q for crossings with n mod 2 = q
  for (genvar queue = 0; queue < 2; queue++) begin : g_queue
    bxa_event_queue u_event_queue (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .write_valid     (queue_write_valid[queue]),
      .write_data      (queue_write_data[queue]),
      .write_is_header (queue_write_is_header[queue]),
      .header_valid    (queue_header_valid[queue]),
      .header_data     (queue_header_data[queue]),
      .write_ready     (queue_write_ready[queue]),
      .window_lost     (window_lost[queue]),
      .read_data       (queue_read_data[queue]),
      .read_valid      (queue_read_valid[queue]),
      .event_written   (events_written[queue]),
      .events_dropped  (events_dropped[queue])
    );

    bxa_uplink u_uplink (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .read_data  (queue_read_data[queue]),
      .read_valid (queue_read_valid[queue]),
      .up_data    (up_data[queue]),
      .up_valid   (up_valid[queue])
    );
  end

  assign up0_data  = up_data[0];
  assign up0_valid = up_valid[0];
  assign up1_data  = up_data[1];
  assign up1_valid = up_valid[1];

  // Tie the top's chain outputs, because its chains are stitched in layout
  assign scan_out[47:40] = '0;

  bxa_lane u_lane0 (
    .clk_core          (clk_core),
    .rx_clk            (rx0_clk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .rx_data           (rx0_data),
    .rx_valid          (rx0_valid),
    .rx_lock           (rx0_lock),
    .bx_strobe         (lane_bx_strobe),
    .bx_number         (lane_bx_number),
    .cfg_req           (lane_cfg_req[0]),
    .cfg_we            (cfg_we_pin),
    .cfg_addr          (cfg_addr_pin[11:0]),
    .cfg_wdata         (cfg_wdata_pin),
    .cfg_ack           (lane_cfg_ack[0]),
    .cfg_rdata         (lane_cfg_rdata[0]),
    .cfg_rx_reset      (lane_cfg_rx_reset[0]),
    .cfg_core_reset    (lane_cfg_core_reset[0]),
    .cfg_rx_in_reset   (lane_cfg_rx_in_reset[0]),
    .cfg_core_in_reset (lane_cfg_core_in_reset[0]),
    .slot_valid        (slot_valid[0]),
    .slot_ready        (slot_ready[0]),
    .slot_data         (slot_data[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:0]),
    .scan_out          (scan_out[9:0])
  );

  bxa_lane u_lane1 (
    .clk_core          (clk_core),
    .rx_clk            (rx1_clk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .rx_data           (rx1_data),
    .rx_valid          (rx1_valid),
    .rx_lock           (rx1_lock),
    .bx_strobe         (lane_bx_strobe),
    .bx_number         (lane_bx_number),
    .cfg_req           (lane_cfg_req[1]),
    .cfg_we            (cfg_we_pin),
    .cfg_addr          (cfg_addr_pin[11:0]),
    .cfg_wdata         (cfg_wdata_pin),
    .cfg_ack           (lane_cfg_ack[1]),
    .cfg_rdata         (lane_cfg_rdata[1]),
    .cfg_rx_reset      (lane_cfg_rx_reset[1]),
    .cfg_core_reset    (lane_cfg_core_reset[1]),
    .cfg_rx_in_reset   (lane_cfg_rx_in_reset[1]),
    .cfg_core_in_reset (lane_cfg_core_in_reset[1]),
    .slot_valid        (slot_valid[1]),
    .slot_ready        (slot_ready[1]),
    .slot_data         (slot_data[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:10]),
    .scan_out          (scan_out[19:10])
  );

  bxa_lane u_lane2 (
    .clk_core          (clk_core),
    .rx_clk            (rx2_clk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .rx_data           (rx2_data),
    .rx_valid          (rx2_valid),
    .rx_lock           (rx2_lock),
    .bx_strobe         (lane_bx_strobe),
    .bx_number         (lane_bx_number),
    .cfg_req           (lane_cfg_req[2]),
    .cfg_we            (cfg_we_pin),
    .cfg_addr          (cfg_addr_pin[11:0]),
    .cfg_wdata         (cfg_wdata_pin),
    .cfg_ack           (lane_cfg_ack[2]),
    .cfg_rdata         (lane_cfg_rdata[2]),
    .cfg_rx_reset      (lane_cfg_rx_reset[2]),
    .cfg_core_reset    (lane_cfg_core_reset[2]),
    .cfg_rx_in_reset   (lane_cfg_rx_in_reset[2]),
    .cfg_core_in_reset (lane_cfg_core_in_reset[2]),
    .slot_valid        (slot_valid[2]),
    .slot_ready        (slot_ready[2]),
    .slot_data         (slot_data[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[29:20]),
    .scan_out          (scan_out[29:20])
  );

  bxa_lane u_lane3 (
    .clk_core          (clk_core),
    .rx_clk            (rx3_clk),
    .scan_clk          (scan_clk),
    .rst_n             (rst_n),
    .rx_data           (rx3_data),
    .rx_valid          (rx3_valid),
    .rx_lock           (rx3_lock),
    .bx_strobe         (lane_bx_strobe),
    .bx_number         (lane_bx_number),
    .cfg_req           (lane_cfg_req[3]),
    .cfg_we            (cfg_we_pin),
    .cfg_addr          (cfg_addr_pin[11:0]),
    .cfg_wdata         (cfg_wdata_pin),
    .cfg_ack           (lane_cfg_ack[3]),
    .cfg_rdata         (lane_cfg_rdata[3]),
    .cfg_rx_reset      (lane_cfg_rx_reset[3]),
    .cfg_core_reset    (lane_cfg_core_reset[3]),
    .cfg_rx_in_reset   (lane_cfg_rx_in_reset[3]),
    .cfg_core_in_reset (lane_cfg_core_in_reset[3]),
    .slot_valid        (slot_valid[3]),
    .slot_ready        (slot_ready[3]),
    .slot_data         (slot_data[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:30]),
    .scan_out          (scan_out[39:30])
  );

endmodule
