diff -ruN a/rtl/partition/voq_arrival_lane.v b/rtl/partition/voq_arrival_lane.v
--- a/rtl/partition/voq_arrival_lane.v	2026-12-21 00:06:50.000000000 +0000
+++ b/rtl/partition/voq_arrival_lane.v	2026-12-21 00:36:31.567256747 +0000
@@ -1,4 +1,4 @@
-// Arrival lane, with the threshold and limit in P2 and the admission in P3.
+// Arrival lane, with the threshold, limit and ECN bounds in P2 and the admission in P3.
 module voq_arrival_lane (
   input  wire          core_clk,
   input  wire          core_rst_n,
@@ -23,6 +23,10 @@
   input  wire [7:0]    departure_cells_p2,
   input  wire [14:0]   departure_bytes_p2,
   input  wire [21:0]   occ_free,
+  input  wire [19:0]   ecn_min_p2,
+  input  wire [19:0]   ecn_max_p2,
+  input  wire [14:0]   ecn_offset_p2,
+  input  wire          ecn_mark_p2,
 
   // P3
   input  wire          valid_p3,
@@ -32,6 +36,7 @@
   output reg  [62:0]   result_p4,
   output reg  [62:0]   result_p5,
   output reg           admit_p4,
+  output reg           mark_p4,
   output reg  [1:0]    reason_p4,
   output reg  [2:0]    level_p4,
   output reg           head_write_p4,
@@ -59,10 +64,24 @@
   assign decrement_bytes = departure_bytes_p2 & {15{merged_p2}};
   assign bytes_delta = {1'b0, bytes_p2} - {1'b0, decrement_bytes};
 
+  // P2 ECN BOUNDS
+  // Both bounds carry the same-edge departure, as the limit does, so that P3 compares
+  // the depth before it. Neither sum can reach 2^21.
+  wire [20:0] ramp_bound;
+  wire [20:0] max_bound;
+  wire [20:0] drop_bound;
+
+  assign ramp_bound = {1'b0, ecn_min_p2} + {6'd0, ecn_offset_p2} + {13'd0, decrement_cells};
+  assign max_bound = {1'b0, ecn_max_p2} + {13'd0, decrement_cells};
+  assign drop_bound = (ecn_mark_p2 | (max_bound <= ramp_bound)) ? max_bound : ramp_bound;
+
   // P3 REGISTERS
   // An exhausted buffer registers the limit as -1, so the compare alone decides.
   reg  [20:0] limit_p3;
   reg         exhausted_p3;
+  reg  [20:0] ramp_bound_p3;
+  reg  [20:0] drop_bound_p3;
+  reg         ecn_mark_p3;
   reg  [7:0]  decrement_cells_p3;
   reg  [14:0] decrement_bytes_p3;
   reg         merged_p3;
@@ -77,6 +96,9 @@
     if (!core_rst_n) begin
       limit_p3 <= 21'd0;
       exhausted_p3 <= 1'b0;
+      ramp_bound_p3 <= 21'd0;
+      drop_bound_p3 <= 21'd0;
+      ecn_mark_p3 <= 1'b0;
       decrement_cells_p3 <= 8'd0;
       decrement_bytes_p3 <= 15'd0;
       merged_p3 <= 1'b0;
@@ -89,6 +111,9 @@
     end else begin
       limit_p3 <= exhausted ? {21{1'b1}} : limit;
       exhausted_p3 <= exhausted;
+      ramp_bound_p3 <= ramp_bound;
+      drop_bound_p3 <= drop_bound;
+      ecn_mark_p3 <= ecn_mark_p2;
       decrement_cells_p3 <= decrement_cells;
       decrement_bytes_p3 <= decrement_bytes;
       merged_p3 <= merged_p2;
@@ -122,9 +147,20 @@
   );
 
   // P3 COMPARE
+  // The early drop and the mark compare the same depth as the limit, in parallel with it.
+  // Both bound compares must stay unsigned. At reset ECN_MAX + 1 sets bit 20, which a
+  // signed compare would read as negative, dropping every arrival with a same-edge departure.
+  wire [20:0] depth;
+  wire        within_limit;
+  wire        early_drop;
+  wire        over_ramp;
   wire        admit;
 
-  assign admit = $signed({2'b00, word[18:0]}) <= $signed(limit_p3);
+  assign depth = {2'b00, word[18:0]};
+  assign within_limit = $signed(depth) <= $signed(limit_p3);
+  assign early_drop = depth >= drop_bound_p3;
+  assign over_ramp = depth >= ramp_bound_p3;
+  assign admit = within_limit & ~early_drop;
 
   // P3 DROP AND ADMIT RESULTS
   // The same-edge departure saturates first, so it never makes room below an empty queue.
@@ -160,6 +196,7 @@
       result_p4 <= 63'd0;
       result_p5 <= 63'd0;
       admit_p4 <= 1'b0;
+      mark_p4 <= 1'b0;
       reason_p4 <= 2'd0;
       level_p4 <= 3'd0;
       head_write_p4 <= 1'b0;
@@ -170,7 +207,8 @@
       result_p4 <= admit ? admitted : dropped;
       result_p5 <= result_p4;
       admit_p4 <= admit;
-      reason_p4 <= admit ? 2'd0 : (exhausted_p3 ? 2'd2 : 2'd1);
+      mark_p4 <= admit & ecn_mark_p3 & over_ramp;
+      reason_p4 <= admit ? 2'd0 : (exhausted_p3 ? 2'd2 : (within_limit ? 2'd3 : 2'd1));
       level_p4 <= level_p3;
       head_write_p4 <= valid_p3 & admit & empty;
       tail_write_p4 <= valid_p3 & admit;
diff -ruN a/rtl/partition/voq_lfsr.v b/rtl/partition/voq_lfsr.v
--- a/rtl/partition/voq_lfsr.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/partition/voq_lfsr.v	2026-12-21 00:52:59.250222683 +0000
@@ -0,0 +1,47 @@
+// Random source of the early-drop ramp, 16 steps at every edge.
+module voq_lfsr (
+  input  wire        core_clk,
+  input  wire        core_rst_n,
+  input  wire [2:0]  pipe_id,
+  output reg  [15:0] state
+);
+
+  // SEEDS
+  // Pipe p starts 7,710 x p single steps after 0xACE1.
+  reg  [15:0] seed;
+
+  always @* begin
+    case (pipe_id)
+      3'd0:    seed = 16'hACE1;
+      3'd1:    seed = 16'hAE34;
+      3'd2:    seed = 16'h6262;
+      3'd3:    seed = 16'h5FCC;
+      3'd4:    seed = 16'hDF50;
+      3'd5:    seed = 16'hEEE0;
+      3'd6:    seed = 16'h9B96;
+      default: seed = 16'hBC1D;
+    endcase
+  end
+
+  // LEAP
+  // Sixteen single steps of x^16 + x^15 + x^13 + x^4 + 1 (Fibonacci form) in every cycle,
+  // so consecutive states share no bits. The loop unrolls into one XOR level per bit.
+  reg  [15:0] leap;
+  integer     step;
+
+  always @* begin
+    leap = state;
+    for (step = 0; step < 16; step = step + 1) begin
+      leap = {leap[14:0], leap[15] ^ leap[14] ^ leap[12] ^ leap[3]};
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      state <= seed;
+    end else begin
+      state <= leap;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/partition/voq_partition.v b/rtl/partition/voq_partition.v
--- a/rtl/partition/voq_partition.v	2026-12-21 00:06:50.000000000 +0000
+++ b/rtl/partition/voq_partition.v	2026-12-21 00:36:29.018202006 +0000
@@ -30,7 +30,7 @@
   input  wire         reg_write,
   input  wire [11:0]  reg_addr,
   // verilator lint_off UNUSEDSIGNAL
-  input  wire [31:0]  reg_wdata,        // no register is wider than 4 bits
+  input  wire [31:0]  reg_wdata,        // no register is wider than 20 bits
   // verilator lint_on UNUSEDSIGNAL
   output wire         reg_ack,
   output wire         reg_error,
@@ -113,6 +113,10 @@
 
   // P1 SCHEDULE
   wire [31:0]  alpha;
+  wire [159:0] ecn_min;
+  wire [159:0] ecn_max;
+  wire [39:0]  ecn_slope;
+  wire [15:0]  lfsr_state;
   wire         counter_pending;
   wire [8:0]   counter_voq;
   wire         counter_issue;
@@ -142,6 +146,10 @@
   wire         departure_valid_p2;
   wire [7:0]   departure_cells_p2;
   wire [14:0]  departure_bytes_p2;
+  wire [19:0]  ecn_min_p2;
+  wire [19:0]  ecn_max_p2;
+  wire [14:0]  ecn_offset_p2;
+  wire         ecn_mark_p2;
 
   wire [5:0]   lane_bank_p2;
   wire [1:0]   lane_update_p3;
@@ -161,6 +169,10 @@
     .p0_departure           (p0_departure),
     .alpha                  (alpha),
     .cong_level             (level_bus),
+    .ecn_min                (ecn_min),
+    .ecn_max                (ecn_max),
+    .ecn_slope              (ecn_slope),
+    .random                 (lfsr_state[15:1]),
     .counter_pending        (counter_pending),
     .counter_voq            (counter_voq),
     .counter_issue          (counter_issue),
@@ -189,6 +201,10 @@
     .departure_valid_p2     (departure_valid_p2),
     .departure_cells_p2     (departure_cells_p2),
     .departure_bytes_p2     (departure_bytes_p2),
+    .ecn_min_p2             (ecn_min_p2),
+    .ecn_max_p2             (ecn_max_p2),
+    .ecn_offset_p2          (ecn_offset_p2),
+    .ecn_mark_p2            (ecn_mark_p2),
     .lane_bank_p2           (lane_bank_p2),
     .lane_update_p3         (lane_update_p3),
     .lane_voq_p4            (lane_voq_p4),
@@ -198,6 +214,15 @@
     .free_next_ok           (free_next_ok)
   );
 
+  // RANDOM SOURCE
+  // The state moves at every edge, whether an arrival comes or not. An arrival takes it in P1.
+  voq_lfsr u_lfsr (
+    .core_clk   (core_clk),
+    .core_rst_n (core_rst_n),
+    .pipe_id    (pipe_id),
+    .state      (lfsr_state)
+  );
+
   // COUNTER BANKS
   // verilator lint_off UNUSEDSIGNAL
   wire [255:0] bank_read_data;          // spare bit 63 of each row is written 0 and never read
@@ -234,6 +259,7 @@
   wire         drain_underflow;
   wire [62:0]  counter_word_p3;
   wire         admit_p4;
+  wire         mark_p4;
   wire [1:0]   reason_p4;
   wire [2:0]   level_p4;
   wire         head_write_p4;
@@ -262,11 +288,16 @@
     .departure_cells_p2 (departure_cells_p2),
     .departure_bytes_p2 (departure_bytes_p2),
     .occ_free           (free_cells),
+    .ecn_min_p2         (ecn_min_p2),
+    .ecn_max_p2         (ecn_max_p2),
+    .ecn_offset_p2      (ecn_offset_p2),
+    .ecn_mark_p2        (ecn_mark_p2),
     .valid_p3           (lane_update_p3[0]),
     .underflow          (arrival_underflow),
     .result_p4          (result_p4[62:0]),
     .result_p5          (result_p5[62:0]),
     .admit_p4           (admit_p4),
+    .mark_p4            (mark_p4),
     .reason_p4          (reason_p4),
     .level_p4           (level_p4),
     .head_write_p4      (head_write_p4),
@@ -383,12 +414,7 @@
   );
 
   // DECISION AND OCCUPANCY
-  // The mark bit belongs to the final revision. The base registers it as zero, so the
-  // decision port keeps one timing arc per bit in both revisions.
-  wire         mark_p4;
   reg  [15:0]  decision;
-
-  assign mark_p4 = 1'b0;
   reg  [7:0]   departure_cells_p3;
 
   always @(posedge core_clk) begin
@@ -414,7 +440,7 @@
     .reg_valid       (reg_valid),
     .reg_write       (reg_write),
     .reg_addr        (reg_addr),
-    .reg_wdata       (reg_wdata[3:0]),
+    .reg_wdata       (reg_wdata[19:0]),
     .reg_ack         (reg_ack),
     .reg_error       (reg_error),
     .reg_rdata       (reg_rdata),
@@ -422,6 +448,10 @@
     .pipe_id         (pipe_id),
     .underflow       (arrival_underflow | departure_underflow | drain_underflow),
     .alpha           (alpha),
+    .ecn_min         (ecn_min),
+    .ecn_max         (ecn_max),
+    .ecn_slope       (ecn_slope),
+    .lfsr            (lfsr_state),
     .counter_pending (counter_pending),
     .counter_voq     (counter_voq),
     .counter_issue   (counter_issue),
diff -ruN a/rtl/partition/voq_registers.v b/rtl/partition/voq_registers.v
--- a/rtl/partition/voq_registers.v	2026-12-21 00:06:50.000000000 +0000
+++ b/rtl/partition/voq_registers.v	2026-12-21 00:09:30.608019765 +0000
@@ -7,7 +7,7 @@
   input  wire         reg_valid,
   input  wire         reg_write,
   input  wire [11:0]  reg_addr,
-  input  wire [3:0]   reg_wdata,
+  input  wire [19:0]  reg_wdata,
   output reg          reg_ack,
   output reg          reg_error,
   output reg  [31:0]  reg_rdata,
@@ -16,6 +16,10 @@
   input  wire [2:0]   pipe_id,
   input  wire         underflow,
   output reg  [31:0]  alpha,
+  output wire [159:0] ecn_min,
+  output wire [159:0] ecn_max,
+  output wire [39:0]  ecn_slope,
+  input  wire [15:0]  lfsr,
 
   // counter read through lane C
   output wire         counter_pending,
@@ -36,14 +40,14 @@
   reg         request;
   reg         write;
   reg  [11:0] address;
-  reg  [3:0]  write_data;
+  reg  [19:0] write_data;
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
       request <= 1'b0;
       write <= 1'b0;
       address <= 12'd0;
-      write_data <= 4'd0;
+      write_data <= 20'd0;
     end else begin
       request <= reg_valid;
       write <= reg_write;
@@ -58,6 +62,11 @@
   wire        is_alpha;
   wire        is_status;
   wire        is_pipe_id;
+  wire        is_ecn_min;
+  wire        is_ecn_max;
+  wire        is_ecn_slope;
+  wire        is_lfsr;
+  wire        is_ecn;
   wire        refused;
   wire        accepted;
   wire        counter_low;
@@ -68,9 +77,14 @@
   assign is_alpha = (address[11:3] == 9'h0C0);
   assign is_status = (address == 12'h608);
   assign is_pipe_id = (address == 12'h609);
+  assign is_ecn_min = (address[11:3] == 9'h0C2);
+  assign is_ecn_max = (address[11:3] == 9'h0C3);
+  assign is_ecn_slope = (address[11:3] == 9'h0C4);
+  assign is_lfsr = (address == 12'h628);
+  assign is_ecn = is_ecn_min | is_ecn_max | is_ecn_slope;
 
-  assign refused = ~init_done | ~(is_counter | is_age | is_alpha | is_status | is_pipe_id) |
-                   (write & ~(is_alpha | is_status));
+  assign refused = ~init_done | ~(is_counter | is_age | is_alpha | is_status | is_pipe_id | is_ecn | is_lfsr) |
+                   (write & ~(is_alpha | is_status | is_ecn));
   assign accepted = request & ~refused;
   assign counter_low = accepted & is_counter & ~address[0];
   assign age_read = accepted & is_age;
@@ -94,12 +108,54 @@
       status <= 1'b0;
     end else begin
       if (alpha_write) begin
-        alpha <= (alpha & ~alpha_mask) | ({8{write_data}} & alpha_mask);
+        alpha <= (alpha & ~alpha_mask) | ({8{write_data[3:0]}} & alpha_mask);
       end
       status <= (status & ~status_clear) | underflow;
     end
   end
 
+  // ECN THRESHOLDS AND SLOPES
+  wire        min_write;
+  wire        max_write;
+  wire        slope_write;
+  wire [7:0]  class_select;
+
+  assign class_select = 8'd1 << address[2:0];
+  assign min_write = accepted & is_ecn_min & write;
+  assign max_write = accepted & is_ecn_max & write;
+  assign slope_write = accepted & is_ecn_slope & write;
+
+  genvar c;
+  generate
+    for (c = 0; c < 8; c = c + 1) begin : ecn_class
+      reg  [19:0] minimum;
+      reg  [19:0] maximum;
+      reg  [4:0]  slope;               // mark flag in bit 4
+
+      always @(posedge core_clk) begin
+        if (!core_rst_n) begin
+          minimum <= 20'hFFFFF;
+          maximum <= 20'hFFFFF;
+          slope <= 5'd0;
+        end else begin
+          if (min_write & class_select[c]) begin
+            minimum <= write_data;
+          end
+          if (max_write & class_select[c]) begin
+            maximum <= write_data;
+          end
+          if (slope_write & class_select[c]) begin
+            slope <= write_data[4:0];
+          end
+        end
+      end
+
+      assign ecn_min[20*c +: 20] = minimum;
+      assign ecn_max[20*c +: 20] = maximum;
+      assign ecn_slope[5*c +: 5] = slope;
+    end
+  endgenerate
+
   // COUNTER READ
   // A read that has not issued in the 256 cycles after its request ends with an error.
   reg         counter_waiting;
@@ -151,7 +207,11 @@
   assign immediate_data = ({32{is_counter & address[0]}} & {1'b0, counter_high}) |
                           ({32{is_alpha}} & {28'd0, alpha[4*address[2:0] +: 4]}) |
                           ({32{is_status}} & {31'd0, status}) |
-                          ({32{is_pipe_id}} & {29'd0, pipe_id});
+                          ({32{is_pipe_id}} & {29'd0, pipe_id}) |
+                          ({32{is_ecn_min}} & {12'd0, ecn_min[20*address[2:0] +: 20]}) |
+                          ({32{is_ecn_max}} & {12'd0, ecn_max[20*address[2:0] +: 20]}) |
+                          ({32{is_ecn_slope}} & {27'd0, ecn_slope[5*address[2:0] +: 5]}) |
+                          ({32{is_lfsr}} & {16'd0, lfsr});
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
diff -ruN a/rtl/partition/voq_schedule.v b/rtl/partition/voq_schedule.v
--- a/rtl/partition/voq_schedule.v	2026-12-21 00:06:50.000000000 +0000
+++ b/rtl/partition/voq_schedule.v	2026-12-21 00:36:25.204088450 +0000
@@ -13,6 +13,10 @@
 
   input  wire [31:0]  alpha,
   input  wire [191:0] cong_level,
+  input  wire [159:0] ecn_min,
+  input  wire [159:0] ecn_max,
+  input  wire [39:0]  ecn_slope,
+  input  wire [14:0]  random,           // LFSR bits 15:1, as bit 0 never reaches the offset
 
   // counter read
   input  wire         counter_pending,
@@ -48,6 +52,10 @@
   output reg          departure_valid_p2,
   output reg  [7:0]   departure_cells_p2,
   output reg  [14:0]  departure_bytes_p2,
+  output reg  [19:0]  ecn_min_p2,
+  output reg  [19:0]  ecn_max_p2,
+  output reg  [14:0]  ecn_offset_p2,
+  output reg          ecn_mark_p2,
 
   // tracking, lanes A, D, C from the low bits up
   output wire [5:0]   lane_bank_p2,
@@ -255,6 +263,18 @@
   assign level = cong_level[3*arrival_voq[8:3] +: 3];
   assign class_alpha = alpha[4*arrival_voq[2:0] +: 4];
 
+  // CLASS ECN SETTINGS
+  // The offset r >> (16 - k) is formed as r[15:1] >> (15 - k), so the shift fits four bits.
+  wire [19:0] class_min;
+  wire [19:0] class_max;
+  wire [4:0]  class_slope;
+  wire [14:0] ramp_offset;
+
+  assign class_min = ecn_min[20*arrival_voq[2:0] +: 20];
+  assign class_max = ecn_max[20*arrival_voq[2:0] +: 20];
+  assign class_slope = ecn_slope[5*arrival_voq[2:0] +: 5];
+  assign ramp_offset = random >> (4'd15 - class_slope[3:0]);
+
   // P2 REGISTERS
   wire [8:0]  merged_cells;
 
@@ -285,6 +305,10 @@
       departure_valid_p2 <= 1'b0;
       departure_cells_p2 <= 8'd0;
       departure_bytes_p2 <= 15'd0;
+      ecn_min_p2 <= 20'd0;
+      ecn_max_p2 <= 20'd0;
+      ecn_offset_p2 <= 15'd0;
+      ecn_mark_p2 <= 1'b0;
     end else begin
       ahead1_a_p2 <= arrival_seen[2:0];
       ahead2_a_p2 <= arrival_seen[5:3];
@@ -309,6 +333,10 @@
       departure_valid_p2 <= departure_valid;
       departure_cells_p2 <= departure[16:9];
       departure_bytes_p2 <= departure[31:17];
+      ecn_min_p2 <= class_min;
+      ecn_max_p2 <= class_max;
+      ecn_offset_p2 <= ramp_offset;
+      ecn_mark_p2 <= class_slope[4];
     end
   end
 
diff -ruN a/rtl/top/voq_register_block.v b/rtl/top/voq_register_block.v
--- a/rtl/top/voq_register_block.v	2026-12-21 00:06:50.000000000 +0000
+++ b/rtl/top/voq_register_block.v	2026-12-21 00:09:49.454923507 +0000
@@ -39,7 +39,7 @@
   localparam [2:0] ACK    = 3'd4;
   localparam [2:0] FETCH  = 3'd5;
 
-  localparam [31:0] ID_VALUE = 32'h564F5100;
+  localparam [31:0] ID_VALUE = 32'h564F5101;
 
   // REQUEST SYNCHRONIZER
   wire request_seen;
