// Register decode
module bxa_reg_decode #(
  parameter logic [3:0] LANE_BANKS = 4'd4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Registered register port
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [11:0] write_data,
  output logic        ack,
  output logic [31:0] read_data,

  // Lane register ports and soft resets. lane_ack_port comes straight from the lanes and
  // the other lane outputs come through the boundary registers.
  output logic [3:0]  lane_request,
  input  logic [3:0]  lane_ack_port,
  input  logic [3:0]  lane_ack,
  input  logic [31:0] lane_read_data [4],
  output logic [3:0]  lane_rx_reset,
  output logic [3:0]  lane_core_reset,
  input  logic [3:0]  lane_rx_in_reset,
  input  logic [3:0]  lane_core_in_reset,

  // Bunch counter
  output logic        preset_write,
  output logic [11:0] preset_value,
  input  logic [11:0] bx_number,

  // Events to count
  input  logic [1:0]  events_written,
  input  logic [1:0]  events_dropped [2],
  input  logic [1:0]  records_late [4]
);

  import bxa_pkg::*;

  typedef enum logic {
    IDLE,
    LANE_WAIT
  } state_t;

  state_t      state;
  logic        ack_delayed;
  logic [1:0]  active_lane;
  logic        refused;
  logic [3:0]  refused_lanes;

  logic        access_start;
  logic [3:0]  target;
  logic        top_select;
  logic        lane_select;
  logic [1:0]  lane_index;
  logic        top_write;
  logic [31:0] top_value;
  logic        lane_done;
  logic        lane_refused;
  logic        refuse;
  logic [1:0]  refuse_lane;

  logic [15:0] counter_value [8];
  logic [7:0]  counter_clear;
  logic [1:0]  counter_increment [8];

  // Decode the access
  assign target       = address[15:12];
  assign top_select   = (target == 4'd0);
  assign lane_select  = (target >= 4'd1) && (target <= 4'd4);
  assign lane_index   = 2'(target - 4'd1);

  // The port holds the previous access for two cycles after its ack, so wait them out
  assign access_start = request && !ack && !ack_delayed && (state == IDLE);
  assign top_write    = access_start && top_select && write;

  // Complete lane accesses
  assign lane_done    = (state == LANE_WAIT) && lane_ack[active_lane];
  assign lane_refused = (state == LANE_WAIT) && !lane_ack[active_lane] && lane_core_in_reset[active_lane];
  assign refuse       = lane_refused || (access_start && lane_select && lane_core_in_reset[lane_index]);
  assign refuse_lane  = lane_refused ? active_lane : lane_index;

  // Bunch counter preset
  assign preset_write = top_write && (address[11:0] == 12'h003);
  assign preset_value = write_data;

  // Read the top registers
  always_comb begin
    top_value = '0;
    case (address[11:0])
      12'h000: top_value = {BLOCK_CODE, LANE_BANKS};
      12'h001: top_value = {20'd0, lane_core_reset, 4'd0, lane_rx_reset};
      12'h002: top_value = {20'd0, lane_core_in_reset, 4'd0, lane_rx_in_reset};
      12'h003: top_value = {20'd0, bx_number};
      12'h004: top_value = {12'd0, refused_lanes, 15'd0, refused};
      12'h008: top_value = {16'd0, counter_value[0]};
      12'h009: top_value = {16'd0, counter_value[1]};
      12'h00A: top_value = {16'd0, counter_value[2]};
      12'h00B: top_value = {16'd0, counter_value[3]};
      12'h00C: top_value = {16'd0, counter_value[4]};
      12'h00D: top_value = {16'd0, counter_value[5]};
      12'h00E: top_value = {16'd0, counter_value[6]};
      12'h00F: top_value = {16'd0, counter_value[7]};
      default: top_value = '0;
    endcase
  end

  // Sequence the accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ack          <= 1'b0;
      ack_delayed  <= 1'b0;
      read_data    <= '0;
      active_lane  <= '0;
      lane_request <= '0;
    end else begin
      ack         <= 1'b0;
      ack_delayed <= ack;
      read_data   <= '0;

      // Drop a lane request in the cycle after the lane's ack, as its port expects. The
      // registered ack completes the access one cycle later.
      lane_request <= lane_request & ~lane_ack_port;

      if (access_start) begin
        if (top_select) begin
          ack <= 1'b1;
          if (!write) begin
            read_data <= top_value;
          end
        end else if (lane_select && !lane_core_in_reset[lane_index]) begin
          state                    <= LANE_WAIT;
          active_lane              <= lane_index;
          lane_request[lane_index] <= 1'b1;
        end else begin
          ack <= 1'b1;
        end
      end
      if (lane_done) begin
        state        <= IDLE;
        lane_request <= '0;
        ack          <= 1'b1;
        if (!write) begin
          read_data <= lane_read_data[active_lane];
        end
      end
      if (lane_refused) begin
        state        <= IDLE;
        lane_request <= '0;
        ack          <= 1'b1;
      end
    end
  end

  // Writable top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rx_reset   <= '0;
      lane_core_reset <= '0;
      refused         <= 1'b0;
      refused_lanes   <= '0;
    end else begin
      if (top_write && (address[11:0] == 12'h001)) begin
        lane_rx_reset   <= write_data[3:0];
        lane_core_reset <= write_data[11:8];
      end
      if (top_write && (address[11:0] == 12'h004) && write_data[0]) begin
        refused       <= 1'b0;
        refused_lanes <= '0;
      end
      if (refuse) begin
        refused                    <= 1'b1;
        refused_lanes[refuse_lane] <= 1'b1;
      end
    end
  end

  // Event counters, EVENTS0 at 0x008 to LATE3 at 0x00F. The events are registered
  // first and counted one cycle late, which keeps the queue and FIFO decisions out of the
  // counters' adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        counter_increment[index] <= '0;
      end
    end else begin
      counter_increment[0] <= {1'b0, events_written[0]};
      counter_increment[1] <= {1'b0, events_written[1]};
      counter_increment[2] <= events_dropped[0];
      counter_increment[3] <= events_dropped[1];
      counter_increment[4] <= records_late[0];
      counter_increment[5] <= records_late[1];
      counter_increment[6] <= records_late[2];
      counter_increment[7] <= records_late[3];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter
    assign counter_clear[index] = top_write && (address[11:0] == 12'(12'h008 + index));

    bxa_top_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (counter_clear[index]),
      .increment (counter_increment[index]),
      .count     (counter_value[index])
    );
  end

endmodule
