// Elastic buffer
module bxa_elastic_buffer (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hold,
  input  logic        bx_strobe,
  input  logic [63:0] write_data,
  input  logic        write_valid,
  output logic [63:0] read_data,
  output logic        read_valid,
  output logic        running,
  output logic [3:0]  depth,
  output logic        ev_move,
  output logic        ev_restart,
  output logic        ev_overflow,
  output logic        ev_underflow,
  output logic        ev_rx_reset
);

  logic [3:0]       write_pointer_gray;
  logic             write_running;
  logic [7:0][63:0] entry_data;
  logic [7:0]       entry_valid;

  // Write on rx_clk
  bxa_elastic_write u_write (
    .clk                (rx_clk),
    .rst_n              (rx_rst_n),
    .word_data          (write_data),
    .word_valid         (write_valid),
    .write_pointer_gray (write_pointer_gray),
    .write_running      (write_running),
    .entry_data         (entry_data),
    .entry_valid        (entry_valid)
  );

  // Read on the core clock
  bxa_elastic_read u_read (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .hold               (hold),
    .bx_strobe          (bx_strobe),
    .write_pointer_gray (write_pointer_gray),
    .write_running      (write_running),
    .entry_data         (entry_data),
    .entry_valid        (entry_valid),
    .word_data          (read_data),
    .word_valid         (read_valid),
    .running            (running),
    .depth              (depth),
    .ev_move            (ev_move),
    .ev_restart         (ev_restart),
    .ev_overflow        (ev_overflow),
    .ev_underflow       (ev_underflow),
    .ev_rx_reset        (ev_rx_reset)
  );

endmodule
