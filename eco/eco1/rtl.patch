--- a/rtl/bxa_bank_router.sv
+++ b/rtl/bxa_bank_router.sv
@@ -7,6 +7,8 @@
   input  logic [1:0]         hit_valid,
   input  bxa_pkg::lane_hit_t hit_lo,
   input  bxa_pkg::lane_hit_t hit_hi,
+  input  logic [8:0]         tot_min,
+  output logic [1:0]         low_tot,
   output logic [BANKS-1:0]   bank_valid_lo,
   output logic [BANKS-1:0]   bank_valid_hi,
   output bxa_pkg::lane_hit_t routed_lo,
@@ -34,6 +36,15 @@
   assign bank_lo = BANK_OF[{hit_lo.chip, hit_lo.pixel}];
   assign bank_hi = BANK_OF[{hit_hi.chip, hit_hi.pixel}];
 
+  // Select out hits below the TOT threshold
+  logic keep_lo;
+  logic keep_hi;
+
+  assign keep_lo    = hit_lo.tot >= tot_min;
+  assign keep_hi    = hit_hi.tot >= tot_min;
+  assign low_tot[0] = hit_valid[0] && !keep_lo;
+  assign low_tot[1] = hit_valid[1] && !keep_hi;
+
   // Decode the bank of each half
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -41,8 +52,8 @@
       bank_valid_hi <= '0;
     end else begin
       for (int bank = 0; bank < BANKS; bank++) begin
-        bank_valid_lo[bank] <= hit_valid[0] && (bank_lo == BANK_BITS'(bank));
-        bank_valid_hi[bank] <= hit_valid[1] && (bank_hi == BANK_BITS'(bank));
+        bank_valid_lo[bank] <= hit_valid[0] && keep_lo && (bank_lo == BANK_BITS'(bank));
+        bank_valid_hi[bank] <= hit_valid[1] && keep_hi && (bank_hi == BANK_BITS'(bank));
       end
     end
   end
--- a/rtl/bxa_lane.sv
+++ b/rtl/bxa_lane.sv
@@ -140,6 +140,8 @@
   end
 
   // Bank router
+  logic [8:0]         tot_min;
+  logic [1:0]         ev_low_tot;
   logic [BANKS-1:0]   bank_valid_lo;
   logic [BANKS-1:0]   bank_valid_hi;
   bxa_pkg::lane_hit_t routed_lo;
@@ -153,6 +155,8 @@
     .hit_valid     (hit_valid),
     .hit_lo        (hit_lo),
     .hit_hi        (hit_hi),
+    .tot_min       (tot_min),
+    .low_tot       (ev_low_tot),
     .bank_valid_lo (bank_valid_lo),
     .bank_valid_hi (bank_valid_hi),
     .routed_lo     (routed_lo),
@@ -315,6 +319,7 @@
     .cal_rdata        (cal_rdata),
     .window_low       (window_low),
     .window_high      (window_high),
+    .tot_min          (tot_min),
     .locked           (locked),
     .running          (running),
     .depth            (depth),
@@ -325,6 +330,7 @@
     .ev_lock_loss     (ev_lock_loss),
     .ev_unlocked_hits (ev_unlocked_hits),
     .ev_range         (ev_range),
+    .ev_low_tot       (ev_low_tot),
     .ev_early         (ev_early),
     .ev_late          (ev_late),
     .ev_slot_full     (ev_slot_full),
--- a/rtl/bxa_lane_regs.sv
+++ b/rtl/bxa_lane_regs.sv
@@ -26,6 +26,7 @@
   // Settings and state
   output logic [9:0]            window_low,
   output logic [9:0]            window_high,
+  output logic [8:0]            tot_min,
   input  logic                  locked,
   input  logic                  running,
   input  logic [3:0]            depth,
@@ -38,6 +39,7 @@
   input  logic                  ev_lock_loss,
   input  logic [1:0]            ev_unlocked_hits,
   input  logic [1:0]            ev_range,
+  input  logic [1:0]            ev_low_tot,
 
   // Back-end events
   input  logic [BANKS-1:0]      ev_early,
@@ -49,7 +51,7 @@
   input  logic [BANKS-1:0][2:0] ev_pileup
 );
 
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 15;
 
   // Counter order follows the address map from 0x010
   localparam int MOVES         = 0;
@@ -66,12 +68,16 @@
   localparam int REUSED        = 11;
   localparam int HITS          = 12;
   localparam int PILEUP        = 13;
+  localparam int LOW_TOT       = 14;
 
   localparam int STEP_WIDTH = 7;
 
-  // Sum the bank events and register them
-  logic [COUNTERS-1:0][STEP_WIDTH-1:0] step;
-  logic [COUNTERS-1:0][STEP_WIDTH-1:0] step_sum;
+  // Sum the bank events and register them. LOW_TOT, the last counter, takes a
+  // two-bit step of its own, because a full-width one would cost five more flops.
+  logic [LOW_TOT-1:0][STEP_WIDTH-1:0]  step;
+  logic [LOW_TOT-1:0][STEP_WIDTH-1:0]  step_sum;
+  logic [1:0]                          low_tot_step;
+  logic [COUNTERS-1:0][STEP_WIDTH-1:0] counter_step;
 
   always_comb begin
     step_sum                = '0;
@@ -98,12 +104,16 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      step <= '0;
+      step         <= '0;
+      low_tot_step <= '0;
     end else begin
-      step <= step_sum;
+      step         <= step_sum;
+      low_tot_step <= 2'(ev_low_tot[0]) + 2'(ev_low_tot[1]);
     end
   end
 
+  assign counter_step = {STEP_WIDTH'(low_tot_step), step};
+
   // Register the port inputs
   logic        request;
   logic        request_write;
@@ -128,12 +138,14 @@
   logic calibration_address;
   logic window_address;
   logic state_address;
+  logic tot_min_address;
   logic counter_address;
   logic [3:0] counter_index;
 
   assign calibration_address = request_address[11:10] == 2'b01;
   assign window_address      = request_address == 12'h000;
   assign state_address       = request_address == 12'h001;
+  assign tot_min_address     = request_address == 12'h002;
   assign counter_index       = request_address[3:0];
   assign counter_address     = request_address[11:4] == 8'h01 && counter_index < 4'(COUNTERS);
 
@@ -163,6 +175,8 @@
       read_value = {6'd0, window_high, 6'd0, window_low};
     end else if (state_address) begin
       read_value = {24'd0, depth, 2'b00, running, locked};
+    end else if (tot_min_address) begin
+      read_value = {23'd0, tot_min};
     end else if (counter_address) begin
       read_value = {16'd0, counter_value[counter_index]};
     end
@@ -179,6 +193,7 @@
       cal_wdata   <= '0;
       window_low  <= 10'd384;
       window_high <= 10'd639;
+      tot_min     <= '0;
     end else begin
       acknowledge <= 1'b0;
       cfg_rdata   <= '0;
@@ -199,6 +214,9 @@
             window_low  <= request_data[9:0];
             window_high <= request_data[25:16];
           end
+          if (register_write && tot_min_address) begin
+            tot_min <= request_data[8:0];
+          end
         end
         CALIBRATION: begin
           if (cal_ack && cal_we) begin
@@ -240,7 +258,7 @@
       .clk   (clk),
       .rst_n (rst_n),
       .clear (register_write && counter_address && counter_index == 4'(index)),
-      .step  (step[index]),
+      .step  (counter_step[index]),
       .value (counter_value[index])
     );
   end
--- a/rtl/bxa_pkg.sv
+++ b/rtl/bxa_pkg.sv
@@ -9,6 +9,7 @@
 
   // Block identification
   localparam logic [27:0] BLOCK_CODE = 28'hB7A0_010;
+  localparam logic [31:0] REVISION   = 32'd1;
 
   // Walk-corrected hit, as it leaves the front end of a lane
   typedef struct packed {
--- a/rtl/bxa_reg_decode.sv
+++ b/rtl/bxa_reg_decode.sv
@@ -93,6 +93,7 @@
       12'h002: top_value = {20'd0, lane_core_in_reset, 4'd0, lane_rx_in_reset};
       12'h003: top_value = {20'd0, bx_number};
       12'h004: top_value = {12'd0, refused_lanes, 15'd0, refused};
+      12'h005: top_value = REVISION;
       12'h008: top_value = {16'd0, counter_value[0]};
       12'h009: top_value = {16'd0, counter_value[1]};
       12'h00A: top_value = {16'd0, counter_value[2]};
