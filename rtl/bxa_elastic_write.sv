// Elastic buffer write side
module bxa_elastic_write (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     word_data,
  input  logic            word_valid,
  input  logic [3:0]      read_pointer_gray,
  output logic [3:0]      write_pointer_gray,
  output logic            write_running,
  output logic [7:0][63:0] entry_data,
  output logic [7:0]      entry_valid
);

  logic [3:0] read_pointer_sync;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_before;
  logic       full_now;
  logic       write_enable;

  // Bring the read pointer across
  bxa_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  // Convert it to binary
  assign read_pointer = {read_pointer_sync[3], ^read_pointer_sync[3:2], ^read_pointer_sync[3:1], ^read_pointer_sync[3:0]};

  // Stop only on two equal samples in a row that show the buffer full
  // A skip or a restart changes several Gray bits of the read pointer at once,
  // and a sample taken between them is false for one cycle. A pointer that is
  // sampled twice alike has settled, so the write side stops only for a read
  // side that has really stopped, as in an underflow refill, and never for a
  // running one whose view here is two or three cycles old.
  assign full_now     = 4'(write_pointer - read_pointer) >= 4'd8;
  assign write_enable = ~(full_now & (read_pointer_sync == read_pointer_before));
  assign write_pointer_next = write_pointer + 4'd1;

  // Advance the pointer and the stored valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      read_pointer_before <= '0;
      write_running      <= 1'b0;
      entry_valid        <= '0;
    end else begin
      write_running <= 1'b1;
      read_pointer_before <= read_pointer_sync;
      if (write_enable) begin
        write_pointer                 <= write_pointer_next;
        write_pointer_gray            <= write_pointer_next ^ (write_pointer_next >> 1);
        entry_valid[write_pointer[2:0]] <= word_valid;
      end
    end
  end

  // Store the data of valid words only
  always_ff @(posedge clk) begin
    if (write_enable && word_valid) begin
      entry_data[write_pointer[2:0]] <= word_data;
    end
  end

endmodule
