// Slot bank
module bxa_slot_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,

  // Crossing strobe
  input  logic               strobe,
  input  logic [11:0]        crossing_close,
  input  logic [11:0]        crossing_open,
  input  logic [11:0]        crossing_now,

  // Write queue
  input  logic [2:0]         queue_count,
  input  bxa_pkg::lane_hit_t queue_head,
  output logic               queue_pop,

  // Read-out requests
  input  logic               load_start,
  input  logic [11:0]        load_crossing,
  output logic               load_ready,

  // Read-out to the adjudicator
  input  logic               stream_ready,
  output logic               stream_start,
  output logic               entry_valid,
  output logic [28:0]        entry_item,
  output logic               record_done,
  output logic               record_dropped,

  // Events
  output logic               hit_written,
  output logic               hit_early,
  output logic               hit_late,
  output logic               hit_slot_full,
  output logic [4:0]         hits_reused,
  output logic               drop_seen
);

  localparam int SLOTS = 32;
  localparam logic [3:0] SLOT_HITS = 4'd8;

  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_dropped;
  logic [6:0]       slot_tag   [SLOTS];
  logic [3:0]       slot_count [SLOTS];

  // Slots closed and opened by this strobe
  logic [4:0] close_slot;
  logic [4:0] open_slot;

  assign close_slot = crossing_close[4:0];
  assign open_slot  = crossing_open[4:0];

  // Check the queue head against its slot
  logic [4:0]  head_slot;
  logic [3:0]  head_count;
  logic        head_open;
  logic        head_behind;

  assign head_slot   = queue_head.crossing[4:0];
  assign head_count  = slot_count[head_slot];
  assign head_open   = slot_open[head_slot]
                    && (slot_tag[head_slot] == queue_head.crossing[11:5])
                    && !(strobe && (head_slot == close_slot || head_slot == open_slot));
  assign head_behind = (queue_head.crossing - crossing_now) >= 12'd2048;

  // Read-out engine: a record is looked up, then streamed from the SRAM
  // once the adjudicator can take it
  logic        lookup_pending;
  logic [11:0] lookup_crossing;
  logic        engine_valid;
  logic        engine_streaming;
  logic [4:0]  engine_slot;
  logic [3:0]  engine_total;
  logic [3:0]  engine_issued;
  logic        engine_dropped;
  logic        read_pending;
  logic        abort;

  assign read_pending = engine_streaming && engine_issued != engine_total;

  // Stop a read-out whose slot reopens now, so new hits are never read as old ones
  assign abort = strobe && engine_valid && engine_issued != engine_total && engine_slot == open_slot;

  // Grant the SRAM from registered queue and engine state
  logic grant_write;
  logic grant_read;
  logic write_accept;
  logic refuse_window;
  logic refuse_full;

  assign grant_write   = !hold && (queue_count >= 3'd2 || (queue_count == 3'd1 && !read_pending));
  assign grant_read    = !hold && read_pending && queue_count < 3'd2 && !abort;
  assign refuse_window = grant_write && !head_open;
  assign refuse_full   = grant_write && head_open && head_count == SLOT_HITS;
  assign write_accept  = grant_write && head_open && head_count != SLOT_HITS;
  assign queue_pop     = grant_write;

  // Look up the slot of the next record
  logic [4:0] lookup_slot;
  logic       lookup_go;
  logic       lookup_hit;
  logic [3:0] lookup_total;
  logic       lookup_dropped;

  assign lookup_slot    = lookup_crossing[4:0];
  assign lookup_go      = lookup_pending && !engine_valid
                       && !(strobe && (lookup_slot == close_slot || lookup_slot == open_slot));
  assign lookup_hit     = !slot_open[lookup_slot] && (slot_tag[lookup_slot] == lookup_crossing[11:5]);
  assign lookup_total   = lookup_hit ? slot_count[lookup_slot] : 4'd0;
  assign lookup_dropped = lookup_hit && slot_dropped[lookup_slot];
  assign load_ready     = !lookup_pending;

  // Start streaming straight from the look-up, or later from the held record
  logic [3:0] start_total;
  logic       start_dropped;

  assign stream_start  = stream_ready
                      && (lookup_go || (engine_valid && !engine_streaming && !abort));
  assign start_total   = lookup_go ? lookup_total : engine_total;
  assign start_dropped = lookup_go ? lookup_dropped : engine_dropped;

  // Count hits lost to a close or a reopen
  logic       close_stale;
  logic [3:0] close_lost;
  logic [3:0] open_lost;
  logic [3:0] abort_lost;
  logic [4:0] lost_total;

  assign close_stale = strobe && (!slot_open[close_slot] || slot_tag[close_slot] != crossing_close[11:5]);
  assign close_lost  = close_stale ? slot_count[close_slot] : 4'd0;
  assign open_lost   = strobe ? slot_count[open_slot] : 4'd0;
  assign abort_lost  = abort ? engine_total - engine_issued : 4'd0;
  assign lost_total  = {1'b0, close_lost} + {1'b0, open_lost} + {1'b0, abort_lost};

  // Update the slot table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open    <= '0;
      slot_dropped <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_tag[slot]   <= '0;
        slot_count[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (strobe && open_slot == 5'(slot)) begin
          slot_open[slot]    <= 1'b1;
          slot_tag[slot]     <= crossing_open[11:5];
          slot_count[slot]   <= '0;
          slot_dropped[slot] <= 1'b0;
        end else if (strobe && close_slot == 5'(slot)) begin
          slot_open[slot] <= 1'b0;
          slot_tag[slot]  <= crossing_close[11:5];
          if (close_stale) begin
            slot_count[slot]   <= '0;
            slot_dropped[slot] <= slot_dropped[slot] || slot_count[slot] != 4'd0;
          end
        end else if (lookup_go && lookup_hit && lookup_slot == 5'(slot)) begin
          slot_count[slot]   <= '0;
          slot_dropped[slot] <= 1'b0;
        end else if (write_accept && head_slot == 5'(slot)) begin
          slot_count[slot] <= head_count + 4'd1;
        end else if (refuse_full && head_slot == 5'(slot)) begin
          slot_dropped[slot] <= 1'b1;
        end
      end
    end
  end

  // Track the record being read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending   <= 1'b0;
      lookup_crossing  <= '0;
      engine_valid     <= 1'b0;
      engine_streaming <= 1'b0;
      engine_slot      <= '0;
      engine_total     <= '0;
      engine_issued    <= '0;
      engine_dropped   <= 1'b0;
    end else begin
      if (load_start) begin
        lookup_pending  <= 1'b1;
        lookup_crossing <= load_crossing;
      end else if (lookup_go) begin
        lookup_pending <= 1'b0;
      end

      if (lookup_go) begin
        engine_slot    <= lookup_slot;
        engine_total   <= lookup_total;
        engine_issued  <= '0;
        engine_dropped <= lookup_dropped;
      end else if (abort) begin
        engine_total   <= engine_streaming ? engine_issued : 4'd0;
        engine_dropped <= 1'b1;
      end else if (grant_read) begin
        engine_issued <= engine_issued + 4'd1;
      end

      if (stream_start && start_total == 4'd0) begin
        engine_valid     <= 1'b0;
        engine_streaming <= 1'b0;
      end else if (stream_start) begin
        engine_valid     <= 1'b1;
        engine_streaming <= 1'b1;
      end else if (lookup_go) begin
        engine_valid <= 1'b1;
      end else if ((abort && engine_streaming) || (grant_read && engine_issued + 4'd1 == engine_total)) begin
        engine_valid     <= 1'b0;
        engine_streaming <= 1'b0;
      end
    end
  end

  // Follow each read through the SRAM's two-edge latency. A record ends with
  // its last read, or with a marker when it has no read left to carry it.
  logic read_stage1;
  logic read_stage2;
  logic done_stage1;
  logic done_stage2;
  logic dropped_stage1;
  logic dropped_stage2;
  logic done_next;
  logic dropped_next;

  assign done_next = (grant_read && engine_issued + 4'd1 == engine_total)
                  || (stream_start && start_total == 4'd0)
                  || (abort && engine_streaming);
  assign dropped_next = abort || (stream_start ? start_dropped : engine_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      done_stage1    <= 1'b0;
      done_stage2    <= 1'b0;
      dropped_stage1 <= 1'b0;
      dropped_stage2 <= 1'b0;
    end else begin
      read_stage1    <= grant_read;
      read_stage2    <= read_stage1;
      done_stage1    <= done_next;
      done_stage2    <= done_stage1;
      dropped_stage1 <= dropped_next;
      dropped_stage2 <= dropped_stage1;
    end
  end

  // Slot SRAM, address slot*8 + index
  logic [7:0]  sram_address;
  logic [47:0] sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_address    = grant_read ? {engine_slot, engine_issued[2:0]} : {head_slot, head_count[2:0]};
  assign sram_write_data = {19'd0, queue_head.chip, queue_head.pixel, queue_head.time_fine, queue_head.tot};

  bxa_sram_256x48 u_sram (
    .clk        (clk),
    .enable     (write_accept || grant_read),
    .write      (write_accept),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask ({48{1'b1}}),
    .read_data  (sram_read_data)
  );

  assign entry_valid    = read_stage2;
  assign entry_item     = sram_read_data[28:0];
  assign record_done    = done_stage2;
  assign record_dropped = dropped_stage2;

  // Register the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_written   <= 1'b0;
      hit_early     <= 1'b0;
      hit_late      <= 1'b0;
      hit_slot_full <= 1'b0;
      hits_reused   <= '0;
      drop_seen     <= 1'b0;
    end else begin
      hit_written   <= write_accept;
      hit_early     <= refuse_window && !head_behind;
      hit_late      <= refuse_window && head_behind;
      hit_slot_full <= refuse_full;
      hits_reused   <= lost_total;
      drop_seen     <= lost_total != 5'd0 || (strobe && slot_dropped[open_slot]);
    end
  end

`ifndef SYNTHESIS
  // Check only once reset has acted, because the state before it is arbitrary
  bit checks_armed = 1'b0;
  always @(posedge clk) if (!rst_n) checks_armed <= 1'b1;

  // Check the grant
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(grant_read && grant_write));
      assert (engine_issued <= engine_total);
      assert (!(stream_start && abort));
    end
  end
`endif

endmodule
