// Event queue
module bxa_event_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Words from the assembly engine: a first word, hit word or header, and a header after it
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_is_header,
  input  logic        header_valid,
  input  logic [63:0] header_data,
  output logic        write_ready,

  // Window that found the window table full, counted as a dropped event
  input  logic        window_lost,

  // Read side, registered at the macro
  output logic [63:0] read_data,
  output logic        read_valid,

  // Events to count
  output logic        event_written,
  output logic [1:0]  events_dropped
);

  // Write buffer of four words, each marked as hit word or header
  logic [63:0] buffer_data [4];
  logic [3:0]  buffer_is_header;
  logic [1:0]  buffer_head;
  logic [2:0]  buffer_count;
  logic        buffer_valid;
  logic        buffer_header;
  logic [1:0]  push_slot;

  logic [8:0]  write_pointer;
  logic [8:0]  commit_pointer;
  logic [8:0]  read_pointer;
  logic        event_dropped;
  logic        overload;
  logic        read_issued;

  logic [8:0]  write_fill;
  logic [8:0]  commit_fill;
  logic [8:0]  read_step;
  logic        room;
  logic        needs_sram;
  logic        want_read;
  logic        grant_write;
  logic        grant_read;
  logic        buffer_drain;
  logic        header_commit;
  logic        header_drop;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;

  // Check room for the buffered word. The first word of an event has its place reserved
  // at the commit pointer, so a header needs only that place to be free. The fills are
  // kept as counts to make the check a single bit.
  assign room = buffer_header ? !commit_fill[8] : !write_fill[8];

  // Give the SRAM to a waiting write first and to the uplink otherwise. Within the
  // rated load an engine writes about one word in two cycles, so the reads keep up, and
  // an overloaded queue fills and drops whole events instead of stalling its engine.
  assign needs_sram   = buffer_valid && !event_dropped && room;
  assign want_read    = (read_pointer != commit_pointer);
  assign grant_write  = needs_sram;
  assign grant_read   = want_read && !grant_write;
  assign buffer_drain = buffer_valid && (grant_write || !needs_sram);

  assign header_commit = buffer_drain && buffer_header && grant_write;
  assign header_drop   = buffer_drain && buffer_header && !grant_write;

  // Buffer the engine's words. The engine pushes only while two places are free. Both
  // free places are written in every such cycle and only the count says which words are
  // kept, which keeps the engine's late decisions off the buffer enables.
  assign write_ready   = (buffer_count <= 3'd2);
  assign buffer_valid  = (buffer_count != 3'd0);
  assign buffer_header = buffer_is_header[buffer_head];
  assign push_slot     = 2'(buffer_head + buffer_count[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head      <= '0;
      buffer_count     <= '0;
      buffer_is_header <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(write_valid) + 3'(header_valid) - 3'(buffer_drain);
      if (buffer_drain) begin
        buffer_head <= buffer_head + 2'd1;
      end
      if (write_ready) begin
        buffer_is_header[push_slot]             <= write_is_header;
        buffer_is_header[2'(push_slot + 2'd1)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_ready) begin
      buffer_data[push_slot]             <= write_data;
      buffer_data[2'(push_slot + 2'd1)] <= header_data;
    end
  end

  // Move the pointers and track drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= 9'd1;
      commit_pointer <= '0;
      read_pointer   <= '0;
      event_dropped  <= 1'b0;
      overload       <= 1'b0;
    end else begin
      if (grant_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (buffer_drain && !buffer_header) begin
        if (grant_write) begin
          write_pointer <= write_pointer + 9'd1;
        end else begin
          event_dropped <= 1'b1;
        end
      end
      if (header_commit) begin
        commit_pointer <= write_pointer;
        write_pointer  <= write_pointer + 9'd1;
        overload       <= 1'b0;
      end
      if (header_drop) begin
        write_pointer <= commit_pointer + 9'd1;
        event_dropped <= 1'b0;
        overload      <= 1'b1;
      end
    end
  end

  // Count the words from the read pointer to the write and commit pointers
  assign read_step = {8'd0, grant_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_fill  <= 9'd1;
      commit_fill <= '0;
    end else if (header_commit) begin
      write_fill  <= write_fill + 9'd1;
      commit_fill <= write_fill;
    end else if (header_drop) begin
      write_fill  <= commit_fill + 9'd1 - read_step;
      commit_fill <= commit_fill - read_step;
    end else if (grant_write) begin
      write_fill <= write_fill + 9'd1;
    end else begin
      write_fill  <= write_fill - read_step;
      commit_fill <= commit_fill - read_step;
    end
  end

  assign event_written  = header_commit;
  assign events_dropped = {1'b0, header_drop} + {1'b0, window_lost};

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check the fill counts against the pointers
  always_comb begin
    if (rst_n && checks_armed) begin
      assert (write_fill == 9'(write_pointer - read_pointer));
      assert (commit_fill == 9'(commit_pointer - read_pointer));
    end
  end
`endif

  // Address the SRAM and add the queue's overload bit to an event header
  always_comb begin
    sram_address    = read_pointer[7:0];
    sram_write_data = buffer_data[buffer_head];
    if (grant_write) begin
      sram_address = buffer_header ? commit_pointer[7:0] : write_pointer[7:0];
    end
    if (buffer_header) begin
      sram_write_data[3] = overload || buffer_data[buffer_head][3];
    end
  end

  bxa_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (grant_write || grant_read),
    .write      (grant_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // Mark the read data two edges after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      read_issued <= grant_read;
      read_valid  <= read_issued;
    end
  end

endmodule
