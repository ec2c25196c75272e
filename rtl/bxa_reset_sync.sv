// Reset synchronizer with scan bypass
module bxa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic domain_rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan_mode the pin drives the domain reset, so shifting through the
  // synchronizer never pulses it.
  assign domain_rst_n = scan_mode ? rst_n : stage2;

endmodule
