// Calibration access
module bxa_cal_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        cal_req,
  input  logic        cal_we,
  input  logic [9:0]  cal_index,
  input  logic [31:0] cal_wdata,
  input  logic [1:0]  lookup_busy,
  input  logic [63:0] read_data_lo,
  input  logic [63:0] read_data_hi,
  output logic [1:0]  sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_write_mask,
  output logic        cal_ack,
  output logic [31:0] cal_rdata
);

  logic        request;
  logic        write;
  logic [9:0]  index;
  logic [31:0] write_data;
  logic        ack_before;
  logic        busy;
  logic        issue;
  logic [1:0]  in_flight;
  logic [63:0] read_word;

  // Register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cal_req;
    end
  end

  always_ff @(posedge clk) begin
    write      <= cal_we;
    index      <= cal_index;
    write_data <= cal_wdata;
  end

  // Issue in a cycle with no hit for that SRAM
  // The registered request is still high in the cycle after cal_ack, so that
  // cycle is skipped as well to avoid repeating the access.
  assign busy  = (in_flight != 2'b00) || cal_ack || ack_before;
  assign issue = request && !busy && !hold && !lookup_busy[index[9]];

  assign sram_enable[0]  = issue && !index[9];
  assign sram_enable[1]  = issue && index[9];
  assign sram_write      = write;
  assign sram_address    = index[8:1];
  assign sram_write_data = {write_data, write_data};
  assign sram_write_mask = index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Acknowledge a write at once and a read after two edges for its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight  <= '0;
      cal_ack    <= 1'b0;
      ack_before <= 1'b0;
      cal_rdata  <= '0;
    end else begin
      in_flight  <= {in_flight[0], issue};
      cal_ack    <= write ? issue : in_flight[1];
      ack_before <= cal_ack;
      if (in_flight[1] && write) begin
        cal_rdata <= '0;
      end else if (in_flight[1]) begin
        cal_rdata <= index[0] ? read_word[63:32] : read_word[31:0];
      end
    end
  end

  assign read_word = index[9] ? read_data_hi : read_data_lo;

endmodule
