// Saturating event counter
module bxa_top_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, increment};

  // Clear to the event of the clearing cycle, so that this event is still counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {14'd0, increment};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
