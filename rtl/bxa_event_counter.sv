// Saturating event counter
module bxa_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           value
);

  logic [16:0] sum;

  assign sum = {1'b0, value} + 17'(step);

  // A clearing write still counts the event of its own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= 16'(step);
    end else if (sum[16]) begin
      value <= 16'hFFFF;
    end else begin
      value <= sum[15:0];
    end
  end

endmodule
