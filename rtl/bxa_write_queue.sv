// Bank write queue
module bxa_write_queue (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push_lo,
  input  logic               push_hi,
  input  bxa_pkg::lane_hit_t data_lo,
  input  bxa_pkg::lane_hit_t data_hi,
  input  logic               pop,
  output bxa_pkg::lane_hit_t head,
  output logic [2:0]         count,
  output logic [1:0]         dropped
);

  localparam int DEPTH = 4;

  bxa_pkg::lane_hit_t entries [DEPTH];

  logic [2:0] base;
  logic       accept_lo;
  logic       accept_hi;
  logic [2:0] hi_position;

  // Place pushes behind the entries left after the pop
  assign base        = count - {2'b00, pop};
  assign accept_lo   = push_lo && (base < 3'(DEPTH));
  assign hi_position = base + {2'b00, accept_lo};
  assign accept_hi   = push_hi && (hi_position < 3'(DEPTH));
  assign dropped     = {1'b0, push_lo && !accept_lo} + {1'b0, push_hi && !accept_hi};

  assign head = entries[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + {2'b00, accept_lo} + {2'b00, accept_hi};
    end
  end

  // Shift on pop, then append
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    bxa_pkg::lane_hit_t shifted;

    if (index < DEPTH - 1) begin : g_shift
      assign shifted = pop ? entries[index + 1] : entries[index];
    end else begin : g_last
      assign shifted = entries[index];
    end

    always_ff @(posedge clk) begin
      if (accept_lo && base == 3'(index)) begin
        entries[index] <= data_lo;
      end else if (accept_hi && hi_position == 3'(index)) begin
        entries[index] <= data_hi;
      end else begin
        entries[index] <= shifted;
      end
    end
  end

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check the queue bounds
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (count <= 3'(DEPTH));
      assert (!pop || count != 3'd0);
    end
  end
`endif

endmodule
