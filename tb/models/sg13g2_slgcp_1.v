// Clock gate cell model

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

  reg enable_latched;

  // Hold the enable while the clock is high so that GCLK never glitches
  always @(*) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
