// Event builder
module bxa_event_builder (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing strobe from the bunch counter
  input  logic        bx_strobe,
  input  logic [11:0] bx_number,
  input  logic [3:0]  lane_core_in_reset,

  // Windows for judging offered records
  output logic [7:0]  window_open,
  output logic [11:0] window_crossing [8],

  // Lane record FIFOs
  input  logic        head_available [4],
  input  logic [63:0] head_data [4],
  input  logic        head_loading [4],
  input  logic        offer_pending [4],
  input  logic [11:0] offer_crossing [4],
  output logic [3:0]  pop,
  output logic [3:0]  stale_discard,

  // Event queues
  output logic        write_valid [2],
  output logic [63:0] write_data [2],
  output logic        write_is_header [2],
  output logic        header_valid [2],
  output logic [63:0] header_data [2],
  input  logic        write_ready [2],
  output logic [1:0]  window_lost
);

  // Window table, filled at each strobe and retired in order
  logic [7:0]  entry_valid;
  logic [7:0]  entry_building;
  logic [7:0]  entry_done;
  logic [2:0]  entry_age [8];
  logic [3:0]  entry_reset_seen [8];
  logic [7:0]  entry_ended;
  logic [7:0]  entry_after_loss;
  logic [1:0]  loss_pending;
  logic [2:0]  head_entry;
  logic [2:0]  tail_entry;
  logic [2:0]  start_entry;
  logic        younger_engine;

  logic [11:0] opening_crossing;
  logic [7:0]  entry_open;
  logic        pending_found;
  logic [7:0]  later_entries [2];
  logic [7:0]  head_match [4];

  // Engine signals
  logic        engine_start [2];
  logic        engine_busy [2];
  logic        engine_in_lanes [2];
  logic [1:0]  engine_lane [2];
  logic [2:0]  engine_entry [2];
  logic        engine_finish [2];
  logic [2:0]  engine_finish_entry [2];
  logic        engine_pop [2];
  logic        engine_stale [2];
  logic        engine_later_match [2];
  logic        engine_lane_free [2];

  // Open the window of the crossing that closed 16 crossings ago
  assign opening_crossing = bx_number - 12'd16;

  for (genvar index = 0; index < 8; index++) begin : g_entry_state
    assign entry_open[index] = entry_valid[index] && !entry_age[index][2];
  end

  // Update the table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      entry_building   <= '0;
      entry_done       <= '0;
      head_entry       <= '0;
      tail_entry       <= '0;
      start_entry      <= '0;
      younger_engine   <= 1'b0;
      window_open      <= '0;
      entry_ended      <= '0;
      entry_after_loss <= '0;
      loss_pending     <= '0;
      for (int index = 0; index < 8; index++) begin
        entry_age[index]        <= '0;
        entry_reset_seen[index] <= '0;
      end
    end else begin
      window_open <= entry_open;

      // Tell the engines of an ended window one cycle late, because a record offered in
      // the last open cycle is judged and latched by its FIFO only then
      entry_ended <= entry_valid & ~entry_open;

      // Age the windows and note lanes in core reset
      for (int index = 0; index < 8; index++) begin
        if (bx_strobe && entry_valid[index] && !entry_age[index][2]) begin
          entry_age[index] <= entry_age[index] + 3'd1;
        end
        if (entry_valid[index]) begin
          entry_reset_seen[index] <= entry_reset_seen[index] | lane_core_in_reset;
        end
      end

      // Retire the oldest window once its event is written
      if (entry_valid[head_entry] && entry_done[head_entry]) begin
        entry_valid[head_entry] <= 1'b0;
        head_entry              <= head_entry + 3'd1;
      end

      // Open a window at each strobe
      if (bx_strobe && !entry_valid[tail_entry]) begin
        entry_valid[tail_entry]           <= 1'b1;
        entry_building[tail_entry]        <= 1'b0;
        entry_done[tail_entry]            <= 1'b0;
        entry_age[tail_entry]             <= '0;
        entry_ended[tail_entry]           <= 1'b0;
        entry_reset_seen[tail_entry]      <= lane_core_in_reset;
        entry_after_loss[tail_entry]      <= loss_pending[opening_crossing[0]];
        loss_pending[opening_crossing[0]] <= 1'b0;
        tail_entry                        <= tail_entry + 3'd1;
      end

      // Flag the next window of the lost window's queue, so that its overload bit
      // follows the gap in crossing order
      if (window_lost[0]) begin
        loss_pending[0] <= 1'b1;
      end
      if (window_lost[1]) begin
        loss_pending[1] <= 1'b1;
      end

      // Start the windows in the order they opened
      if (engine_start[0] || engine_start[1]) begin
        entry_building[start_entry] <= 1'b1;
        start_entry                 <= start_entry + 3'd1;
        younger_engine              <= engine_start[1];
      end

      for (int engine = 0; engine < 2; engine++) begin
        if (engine_finish[engine]) begin
          entry_done[engine_finish_entry[engine]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bx_strobe && !entry_valid[tail_entry]) begin
      window_crossing[tail_entry] <= opening_crossing;
    end
  end

  // Count a window that found the table full as a dropped event of its queue
  assign window_lost[0] = bx_strobe && entry_valid[tail_entry] && !opening_crossing[0];
  assign window_lost[1] = bx_strobe && entry_valid[tail_entry] && opening_crossing[0];

  // Start the next window on the engine of its parity
  assign pending_found   = entry_valid[start_entry] && !entry_building[start_entry];
  assign engine_start[0] = pending_found && !window_crossing[start_entry][0] && !engine_busy[0];
  assign engine_start[1] = pending_found && window_crossing[start_entry][0] && !engine_busy[1];

  // Compare each lane's head record with every window
  for (genvar lane = 0; lane < 4; lane++) begin : g_head_match
    for (genvar index = 0; index < 8; index++) begin : g_entry
      assign head_match[lane][index] = entry_valid[index] && (window_crossing[index] == head_data[lane][31:20]);
    end
  end

  // An engine works on a lane only after the engine of the older window has left it.
  // Windows after an engine's own are those not yet started, and the other engine's
  // window if that engine started last.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      engine_lane_free[engine] = !(engine_in_lanes[1 - engine]
                                   && (younger_engine == 1'(engine))
                                   && (engine_lane[1 - engine] <= engine_lane[engine]));
      later_entries[engine] = entry_valid & ~entry_building & ~entry_done;
      if (engine_in_lanes[1 - engine] && (younger_engine == 1'(1 - engine))) begin
        later_entries[engine][engine_entry[1 - engine]] = 1'b1;
      end
      engine_later_match[engine] = |(head_match[engine_lane[engine]] & later_entries[engine]);
    end
  end

  // Assembly engines, engine q for queue q
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    bxa_top_assembly_engine u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .start             (engine_start[engine]),
      .start_entry       (start_entry),
      .start_crossing    (window_crossing[start_entry]),
      .window_ended      (entry_ended[engine_entry[engine]]),
      .window_reset_seen (entry_reset_seen[engine_entry[engine]]),
      .window_after_loss (entry_after_loss[engine_entry[engine]]),
      .later_match       (engine_later_match[engine]),
      .lane_free         (engine_lane_free[engine]),
      .head_available    (head_available),
      .head_data         (head_data),
      .head_loading      (head_loading),
      .offer_pending     (offer_pending),
      .offer_crossing    (offer_crossing),
      .pop               (engine_pop[engine]),
      .stale_discard     (engine_stale[engine]),
      .busy              (engine_busy[engine]),
      .in_lanes          (engine_in_lanes[engine]),
      .lane              (engine_lane[engine]),
      .entry             (engine_entry[engine]),
      .finish            (engine_finish[engine]),
      .finish_entry      (engine_finish_entry[engine]),
      .write_valid       (write_valid[engine]),
      .write_data        (write_data[engine]),
      .write_is_header   (write_is_header[engine]),
      .header_valid      (header_valid[engine]),
      .header_data       (header_data[engine]),
      .write_ready       (write_ready[engine])
    );
  end

  // Route the pops and stale discards to the lanes
  always_comb begin
    pop           = '0;
    stale_discard = '0;
    for (int engine = 0; engine < 2; engine++) begin
      if (engine_pop[engine]) begin
        pop[engine_lane[engine]] = 1'b1;
      end
      if (engine_stale[engine]) begin
        stale_discard[engine_lane[engine]] = 1'b1;
      end
    end
  end

endmodule
