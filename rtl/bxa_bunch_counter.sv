// Bunch counter
module bxa_bunch_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_in,
  input  logic        preset_write,
  input  logic [11:0] preset_value,
  output logic        bx_strobe,
  output logic [11:0] bx_number
);

  logic [11:0] next_number;

  // Count the crossings. A preset written in the cycle of a strobe applies to that strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= '0;
      bx_strobe   <= 1'b0;
      bx_number   <= '0;
    end else begin
      bx_strobe <= strobe_in;
      if (strobe_in && preset_write) begin
        bx_number   <= preset_value;
        next_number <= preset_value + 12'd1;
      end else if (strobe_in) begin
        bx_number   <= next_number;
        next_number <= next_number + 12'd1;
      end else if (preset_write) begin
        next_number <= preset_value;
      end
    end
  end

endmodule
