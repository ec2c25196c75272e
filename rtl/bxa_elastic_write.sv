// Elastic buffer write side
module bxa_elastic_write (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     word_data,
  input  logic            word_valid,
  output logic [3:0]      write_pointer_gray,
  output logic            write_running,
  output logic [7:0][63:0] entry_data,
  output logic [7:0]      entry_valid
);

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;

  // Write every rx cycle
  // The read side detects an overflow from this side's pointer, which steps by
  // exactly one, and restarts by loading near it, so a word that overwrites an
  // unread one is always the newer word. This side therefore never looks at
  // the read pointer: a view of it here is two or three cycles old while the
  // read side runs, and false between the Gray bits of a skip or a restart.
  assign write_pointer_next = write_pointer + 4'd1;

  // Advance the pointer and the stored valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      write_running      <= 1'b0;
      entry_valid        <= '0;
    end else begin
      write_running                   <= 1'b1;
      write_pointer                   <= write_pointer_next;
      write_pointer_gray              <= write_pointer_next ^ (write_pointer_next >> 1);
      entry_valid[write_pointer[2:0]] <= word_valid;
    end
  end

  // Store the data of valid words only
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry_data[write_pointer[2:0]] <= word_data;
    end
  end

endmodule
