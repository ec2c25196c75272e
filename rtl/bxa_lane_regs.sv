// Lane registers
module bxa_lane_regs #(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  ack_hold,

  // Register port
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Calibration access
  output logic                  cal_req,
  output logic                  cal_we,
  output logic [9:0]            cal_index,
  output logic [31:0]           cal_wdata,
  input  logic                  cal_ack,
  input  logic [31:0]           cal_rdata,

  // Settings and state
  output logic [9:0]            window_low,
  output logic [9:0]            window_high,
  input  logic                  locked,
  input  logic                  running,
  input  logic [3:0]            depth,

  // Front-end events
  input  logic                  ev_move,
  input  logic                  ev_restart,
  input  logic                  ev_overflow,
  input  logic                  ev_underflow,
  input  logic                  ev_lock_loss,
  input  logic [1:0]            ev_unlocked_hits,
  input  logic [1:0]            ev_range,

  // Back-end events
  input  logic [BANKS-1:0]      ev_early,
  input  logic [BANKS-1:0]      ev_late,
  input  logic [BANKS-1:0]      ev_slot_full,
  input  logic [BANKS-1:0][1:0] ev_queue_full,
  input  logic [BANKS-1:0][4:0] ev_reused,
  input  logic [BANKS-1:0]      ev_written,
  input  logic [BANKS-1:0][2:0] ev_pileup
);

  localparam int COUNTERS = 14;

  // Counter order follows the address map from 0x010
  localparam int MOVES         = 0;
  localparam int RESTARTS      = 1;
  localparam int OVERFLOWS     = 2;
  localparam int UNDERFLOWS    = 3;
  localparam int LOCK_LOSSES   = 4;
  localparam int UNLOCKED_HITS = 5;
  localparam int RANGE         = 6;
  localparam int EARLY         = 7;
  localparam int LATE          = 8;
  localparam int SLOT_FULL     = 9;
  localparam int QUEUE_FULL    = 10;
  localparam int REUSED        = 11;
  localparam int HITS          = 12;
  localparam int PILEUP        = 13;

  localparam int STEP_WIDTH = 7;

  // Sum the bank events and register them
  logic [COUNTERS-1:0][STEP_WIDTH-1:0] step;
  logic [COUNTERS-1:0][STEP_WIDTH-1:0] step_sum;

  always_comb begin
    step_sum                = '0;
    step_sum[MOVES]         = STEP_WIDTH'(ev_move);
    step_sum[RESTARTS]      = STEP_WIDTH'(ev_restart);
    step_sum[OVERFLOWS]     = STEP_WIDTH'(ev_overflow);
    step_sum[UNDERFLOWS]    = STEP_WIDTH'(ev_underflow);
    step_sum[LOCK_LOSSES]   = STEP_WIDTH'(ev_lock_loss);

    // Add the mask bits one at a time, because each bit is one hit
    step_sum[UNLOCKED_HITS] = STEP_WIDTH'(ev_unlocked_hits[0]) + STEP_WIDTH'(ev_unlocked_hits[1]);
    step_sum[RANGE]         = STEP_WIDTH'(ev_range[0]) + STEP_WIDTH'(ev_range[1]);

    for (int bank = 0; bank < BANKS; bank++) begin
      step_sum[EARLY]      = step_sum[EARLY] + STEP_WIDTH'(ev_early[bank]);
      step_sum[LATE]       = step_sum[LATE] + STEP_WIDTH'(ev_late[bank]);
      step_sum[SLOT_FULL]  = step_sum[SLOT_FULL] + STEP_WIDTH'(ev_slot_full[bank]);
      step_sum[QUEUE_FULL] = step_sum[QUEUE_FULL] + STEP_WIDTH'(ev_queue_full[bank]);
      step_sum[REUSED]     = step_sum[REUSED] + STEP_WIDTH'(ev_reused[bank]);
      step_sum[HITS]       = step_sum[HITS] + STEP_WIDTH'(ev_written[bank]);
      step_sum[PILEUP]     = step_sum[PILEUP] + STEP_WIDTH'(ev_pileup[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_sum;
    end
  end

  // Register the port inputs
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request         <= cfg_req;
      request_write   <= cfg_we;
      request_address <= cfg_addr;
      request_data    <= cfg_wdata;
    end
  end

  // Decode the lane address map
  logic calibration_address;
  logic window_address;
  logic state_address;
  logic counter_address;
  logic [3:0] counter_index;

  assign calibration_address = request_address[11:10] == 2'b01;
  assign window_address      = request_address == 12'h000;
  assign state_address       = request_address == 12'h001;
  assign counter_index       = request_address[3:0];
  assign counter_address     = request_address[11:4] == 8'h01 && counter_index < 4'(COUNTERS);

  // Skip two cycles after an acknowledge, because the registered request
  // still shows the access just completed until then
  typedef enum logic [1:0] {
    IDLE,
    CALIBRATION,
    SETTLE,
    SETTLE_LAST
  } access_state_t;

  access_state_t state;
  logic          acknowledge;
  logic          write_done;
  logic          accept;
  logic          register_write;
  logic [15:0]   counter_value [COUNTERS];
  logic [31:0]   read_value;

  assign accept         = state == IDLE && request && !hold;
  assign register_write = accept && request_write && !calibration_address;

  always_comb begin
    read_value = '0;
    if (window_address) begin
      read_value = {6'd0, window_high, 6'd0, window_low};
    end else if (state_address) begin
      read_value = {24'd0, depth, 2'b00, running, locked};
    end else if (counter_address) begin
      read_value = {16'd0, counter_value[counter_index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      cfg_rdata   <= '0;
      cal_req     <= 1'b0;
      cal_we      <= 1'b0;
      cal_index   <= '0;
      cal_wdata   <= '0;
      window_low  <= 10'd384;
      window_high <= 10'd639;
    end else begin
      acknowledge <= 1'b0;
      cfg_rdata   <= '0;
      case (state)
        IDLE: begin
          if (accept && calibration_address) begin
            cal_req   <= 1'b1;
            cal_we    <= request_write;
            cal_index <= request_address[9:0];
            cal_wdata <= request_data;
            state     <= CALIBRATION;
          end else if (accept) begin
            acknowledge <= 1'b1;
            cfg_rdata   <= request_write ? 32'd0 : read_value;
            state     <= SETTLE;
          end
          if (register_write && window_address) begin
            window_low  <= request_data[9:0];
            window_high <= request_data[25:16];
          end
        end
        CALIBRATION: begin
          if (cal_ack && cal_we) begin
            cal_req <= 1'b0;
            state   <= SETTLE;
          end else if (hold) begin
            cal_req <= 1'b0;
            state   <= IDLE;
          end else if (cal_ack) begin
            cal_req   <= 1'b0;
            acknowledge <= 1'b1;
            cfg_rdata   <= cal_we ? 32'd0 : cal_rdata;
            state     <= SETTLE;
          end
        end
        SETTLE: begin
          state <= SETTLE_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Withhold the acknowledge once the core is being stopped, because the
  // top then completes the access itself
  // A calibration write is acknowledged straight from the calibration port in
  // the cycle after it reached the SRAM, even while the core is being stopped,
  // because the entry has changed and the top must report the access as done.
  assign write_done = state == CALIBRATION && cal_we && cal_ack;
  assign cfg_ack    = (acknowledge && !ack_hold) || write_done;

  // Event counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    bxa_event_counter #(
      .STEP_WIDTH (STEP_WIDTH)
    ) u_counter (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (register_write && counter_address && counter_index == 4'(index)),
      .step  (step[index]),
      .value (counter_value[index])
    );
  end

endmodule
