// Pileup adjudicator
module bxa_adjudicator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  window_low,
  input  logic [9:0]  window_high,

  // Slot bank
  input  logic        stream_start,
  output logic        stream_ready,
  input  logic        entry_valid,
  input  logic [28:0] entry_item,
  input  logic        record_done,
  input  logic        record_dropped,

  // Lane merge
  output logic        record_valid,
  output logic [3:0]  record_remaining,
  output logic        record_lost,
  output logic [29:0] item_first,
  output logic [29:0] item_second,
  input  logic [1:0]  pop,
  input  logic        record_release,

  output logic [2:0]  hits_tagged
);

  localparam int ENTRIES = 8;

  // Work buffer, loaded from the slot SRAM
  logic [28:0] work_item     [ENTRIES];
  logic [9:0]  work_distance [ENTRIES];
  logic [3:0]  work_count;
  logic        work_done;
  logic        work_lost;

  // Two output records, read by the lane merge two items at a time
  logic [29:0] out_first     [2];
  logic [29:0] out_second    [2];
  logic [3:0]  out_remaining [2];
  logic [1:0]  out_lost;
  logic [1:0]  out_count;
  logic        out_head;
  logic        out_tail;

  logic [1:0]  streams;
  logic        transfer;

  // Let a record stream in only while the one ahead of it is sure to move out
  assign out_tail     = (out_count == 2'd2) ? out_head : out_head ^ out_count[0];
  assign transfer     = work_done && (out_count != 2'd2 || record_release);
  assign stream_ready = (streams == 2'd0) || (streams == 2'd1 && out_count != 2'd2);

  // Measure the distance to the in-time window on entry
  logic [9:0] entry_time;
  logic [9:0] entry_distance;

  assign entry_time = entry_item[18:9];

  always_comb begin
    if (entry_time < window_low) begin
      entry_distance = window_low - entry_time;
    end else if (entry_time > window_high) begin
      entry_distance = entry_time - window_high;
    end else begin
      entry_distance = '0;
    end
  end

  // Load the work buffer
  logic work_clk;

  bxa_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (work_count[2:0] == 3'(index)) begin
        work_item[index]     <= entry_item;
        work_distance[index] <= entry_distance;
      end
    end
  end

  // Tag every hit that has a nearer, or equally near and earlier, twin
  logic [ENTRIES-1:0] tag;
  logic [3:0]         tag_count;

  always_comb begin
    for (int later = 0; later < ENTRIES; later++) begin
      tag[later] = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != later
            && 4'(other) < work_count
            && 4'(later) < work_count
            && work_item[other][28:19] == work_item[later][28:19]
            && (work_distance[other] < work_distance[later]
                || (work_distance[other] == work_distance[later] && other < later))) begin
          tag[later] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    tag_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      tag_count = tag_count + {3'd0, tag[index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_tagged <= '0;
    end else begin
      hits_tagged <= transfer ? tag_count[2:0] : 3'd0;
    end
  end

  // Move the tagged record out, or shift it as the merge takes items
  for (genvar record = 0; record < 2; record++) begin : g_record
    logic        record_clk;
    logic        load;
    logic        shift;
    logic [29:0] items [ENTRIES];

    assign load  = transfer && out_tail == 1'(record);
    assign shift = out_head == 1'(record) && pop != 2'd0;

    bxa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || shift),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      logic [29:0] shifted;

      if (index < ENTRIES - 2) begin : g_two
        assign shifted = pop[1] ? items[index + 2] : items[index + 1];
      end else if (index < ENTRIES - 1) begin : g_one
        assign shifted = items[index + 1];
      end else begin : g_none
        assign shifted = items[index];
      end

      always_ff @(posedge record_clk) begin
        if (load) begin
          items[index] <= {work_item[index], tag[index]};
        end else begin
          items[index] <= shifted;
        end
      end
    end

    assign out_first[record]  = items[0];
    assign out_second[record] = items[1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_remaining[record] <= '0;
        out_lost[record]      <= 1'b0;
      end else if (load) begin
        out_remaining[record] <= work_count;
        out_lost[record]      <= work_lost;
      end else if (shift) begin
        out_remaining[record] <= out_remaining[record] - {2'b00, pop};
      end
    end
  end

  assign record_valid     = out_count != 2'd0;
  assign record_remaining = out_remaining[out_head];
  assign record_lost      = out_lost[out_head];
  assign item_first       = out_first[out_head];
  assign item_second      = out_second[out_head];

  // Record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streams    <= '0;
      work_count <= '0;
      work_done  <= 1'b0;
      work_lost  <= 1'b0;
      out_count  <= '0;
      out_head   <= 1'b0;
    end else begin
      streams   <= streams + {1'b0, stream_start} - {1'b0, transfer};
      out_count <= out_count + {1'b0, transfer} - {1'b0, record_release};

      if (record_release) begin
        out_head <= !out_head;
      end

      if (transfer) begin
        work_count <= '0;
      end else if (entry_valid) begin
        work_count <= work_count + 4'd1;
      end

      if (record_done) begin
        work_done <= 1'b1;
        work_lost <= record_dropped;
      end else if (transfer) begin
        work_done <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check the record handshake
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(entry_valid && transfer));
      assert (!(entry_valid && work_done));
      assert (!(record_done && work_done && !transfer));
      assert ({2'b00, pop} <= record_remaining);
      assert (!(record_release && record_remaining != {2'b00, pop}));
      assert (streams != 2'd3);
      assert (!record_release || record_valid);
    end
  end
`endif

endmodule
