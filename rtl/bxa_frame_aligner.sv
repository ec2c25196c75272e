// Frame aligner
module bxa_frame_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      word_data,
  input  logic             word_valid,
  output logic [1:0]       hit_valid,
  output logic [1:0][31:0] hit_record,
  output logic [11:0]      crossing,
  output logic             locked,
  output logic             ev_lock_loss,
  output logic [1:0]       ev_unlocked_hits
);

  localparam logic [51:0] HeaderPattern = {1'b0, bxa_pkg::HEADER_MARKER, 36'd0};

  logic             header_seen;
  logic [1:0]       present;
  logic [1:0][31:0] record;

  logic [11:0] last_crossing;
  logic        have_last;
  logic [1:0]  run_length;
  logic [1:0]  run_length_next;
  logic        in_sequence;

  // Classify the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      present     <= '0;
    end else begin
      header_seen <= word_valid && (word_data[63:12] == HeaderPattern);
      present[0]  <= word_valid && (word_data[63:12] != HeaderPattern) && word_data[31];
      present[1]  <= word_valid && (word_data[63:12] != HeaderPattern) && word_data[63];
    end
  end

  always_ff @(posedge clk) begin
    record <= word_data;
  end

  // Track consecutive crossing numbers
  assign in_sequence = have_last && (record[0][11:0] == last_crossing + 12'd1);

  always_comb begin
    if (!in_sequence) begin
      run_length_next = 2'd1;
    end else if (run_length == 2'd3) begin
      run_length_next = 2'd3;
    end else begin
      run_length_next = run_length + 2'd1;
    end
  end

  // Lock on the third header in sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_crossing    <= '0;
      have_last        <= 1'b0;
      run_length       <= '0;
      hit_valid        <= '0;
      ev_lock_loss     <= 1'b0;
      ev_unlocked_hits <= '0;
    end else begin
      if (header_seen) begin
        last_crossing <= record[0][11:0];
        have_last     <= 1'b1;
        run_length    <= run_length_next;
      end
      hit_valid        <= present & {2{locked}};
      ev_lock_loss     <= header_seen && locked && !in_sequence;
      ev_unlocked_hits <= present & {2{!locked}};
    end
  end

  assign locked = (run_length == 2'd3);

  // Tag the hits with the current crossing
  always_ff @(posedge clk) begin
    hit_record <= record;
    crossing   <= last_crossing;
  end

endmodule
