// Synchronizer model for formal checks
module bxa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  (* anyseq *) logic [WIDTH-1:0] take_old_free;

  logic [WIDTH-1:0] input_last = '0;
  logic [WIDTH-1:0] before_last = '0;
  logic             fresh_last = 1'b0;
  logic             clk_last = 1'b0;

  logic             clock_edge;
  logic             changed;
  logic [WIDTH-1:0] before;
  logic             fresh;
  logic [WIDTH-1:0] captured;
  logic [WIDTH-1:0] stage1;

  // Track the value before the latest change
  // The first stage may take any mix of that value and the present one until
  // its clock has sampled the change once. Bus bits arrive up to 1.0 ns apart.
  assign clock_edge = clk && !clk_last;
  assign changed    = (async_in != input_last);
  assign before     = changed ? input_last : before_last;
  assign fresh      = changed || (fresh_last && !clock_edge);

  always @($global_clock) begin
    input_last  <= async_in;
    before_last <= before;
    fresh_last  <= fresh;
    clk_last    <= clk;
  end

  // Choose old or new per bit
  assign captured = fresh ? ((async_in & ~take_old_free) | (before & take_old_free)) : async_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1   <= '0;
      sync_out <= '0;
    end else begin
      stage1   <= captured;
      sync_out <= stage1;
    end
  end

endmodule
