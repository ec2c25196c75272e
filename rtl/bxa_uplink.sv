// Uplink output path
module bxa_uplink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] read_data,
  input  logic        read_valid,
  output logic [63:0] up_data,
  output logic        up_valid
);

  logic        strip_valid;
  logic [63:0] strip_data;
  logic        corridor_valid [2];
  logic [63:0] corridor_data [2];

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_valid       <= 1'b0;
      corridor_valid[0] <= 1'b0;
      corridor_valid[1] <= 1'b0;
      up_valid          <= 1'b0;
    end else begin
      strip_valid       <= read_valid;
      corridor_valid[0] <= strip_valid;
      corridor_valid[1] <= corridor_valid[0];
      up_valid          <= corridor_valid[1];
    end
  end

  // Data stages in the strip and down the corridor
  always_ff @(posedge clk) begin
    strip_data       <= read_data;
    corridor_data[0] <= strip_data;
    corridor_data[1] <= corridor_data[0];
  end

  // Drive 0 between words, so the pins never show unwritten stage data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_data <= '0;
    end else if (corridor_valid[1]) begin
      up_data <= corridor_data[1];
    end else begin
      up_data <= '0;
    end
  end

endmodule
