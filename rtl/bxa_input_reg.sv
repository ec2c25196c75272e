// Lane input register
module bxa_input_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_lock,
  output logic [63:0] word_data,
  output logic        word_valid
);

  logic [63:0] data_reg;
  logic        valid_reg;
  logic        lock_reg;

  // Register the lane pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_reg  <= '0;
      valid_reg <= 1'b0;
      lock_reg  <= 1'b0;
    end else begin
      data_reg  <= rx_data;
      valid_reg <= rx_valid;
      lock_reg  <= rx_lock;
    end
  end

  // Treat every word without lock as idle
  assign word_data  = data_reg;
  assign word_valid = valid_reg & lock_reg;

endmodule
