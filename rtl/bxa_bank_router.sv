// Bank router
module bxa_bank_router #(
  parameter int BANKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         hit_valid,
  input  bxa_pkg::lane_hit_t hit_lo,
  input  bxa_pkg::lane_hit_t hit_hi,
  output logic [BANKS-1:0]   bank_valid_lo,
  output logic [BANKS-1:0]   bank_valid_hi,
  output bxa_pkg::lane_hit_t routed_lo,
  output bxa_pkg::lane_hit_t routed_hi
);

  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  typedef logic [1023:0][BANK_BITS-1:0] bank_table_t;

  // Tabulate (chip*256 + pixel) mod BANKS
  function automatic bank_table_t build_bank_table();
    bank_table_t table_value;
    for (int address = 0; address < 1024; address++) begin
      table_value[address] = BANK_BITS'(address % BANKS);
    end
    return table_value;
  endfunction

  localparam bank_table_t BANK_OF = build_bank_table();

  logic [BANK_BITS-1:0] bank_lo;
  logic [BANK_BITS-1:0] bank_hi;

  assign bank_lo = BANK_OF[{hit_lo.chip, hit_lo.pixel}];
  assign bank_hi = BANK_OF[{hit_hi.chip, hit_hi.pixel}];

  // Decode the bank of each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid_lo <= '0;
      bank_valid_hi <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_valid_lo[bank] <= hit_valid[0] && (bank_lo == BANK_BITS'(bank));
        bank_valid_hi[bank] <= hit_valid[1] && (bank_hi == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    routed_lo <= hit_lo;
    routed_hi <= hit_hi;
  end

endmodule
