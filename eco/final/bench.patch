diff -ruN a/model/voq_model.sv b/model/voq_model.sv
--- a/model/voq_model.sv	2026-12-21 04:22:17.258408759 +0000
+++ b/model/voq_model.sv	2026-12-21 04:22:17.268187442 +0000
@@ -2,7 +2,7 @@
 
   import voq_partition_model_pkg::*;
 
-  localparam bit [31:0] BLOCK_ID = 32'h564F_5100;
+  localparam bit [31:0] BLOCK_ID = 32'h564F_5101;
   localparam bit [21:0] BUF_SIZE_RESET = 22'h20_0000;
 
   class voq_model;
@@ -79,6 +79,12 @@
       edges_since_reset = 0;
     endfunction
 
+    function voq_model copy();
+      voq_model twin = new this;
+      for (int k = 0; k < 8; k++) twin.pipe[k] = pipe[k].copy();
+      return twin;
+    endfunction
+
     function void reset_top();
       buf_size = BUF_SIZE_RESET;
       for (int i = 0; i < 8; i++) cong_thresh[i] = 16'h8000;
@@ -237,8 +243,12 @@
     endfunction
 
     function void write_pipe_register(int k, bit [11:0] word, bit [31:0] data);
-      if (word >= 12'h600 && word <= 12'h607) pipe[k].alpha[word[2:0]] = data[3:0];
-      if (word == 12'h608 && data[0]) pipe[k].status = 1'b0;
+      pipe[k].write_register(word, data);
+    endfunction
+
+    // A request on pipe K's register bus, sampled at the edge just stepped
+    function void pipe_request(int k, bit [11:0] word, bit [31:0] data);
+      pipe[k].request(word, data);
     endfunction
 
   endclass
diff -ruN a/model/voq_partition_model.sv b/model/voq_partition_model.sv
--- a/model/voq_partition_model.sv	2026-12-21 04:22:17.258408759 +0000
+++ b/model/voq_partition_model.sv	2026-12-21 04:22:17.268223299 +0000
@@ -3,6 +3,8 @@
   localparam int VOQS = 512;
   localparam int DEPTH_LIMIT = 524287;
   localparam int WALK_CYCLES = 130;
+  localparam bit [15:0] LFSR_SEED [8] = '{16'hACE1, 16'hAE34, 16'h6262, 16'h5FCC,
+                                          16'hDF50, 16'hEEE0, 16'h9B96, 16'hBC1D};
 
   class voq_partition_model;
 
@@ -11,6 +13,16 @@
     bit [2:0]  pipe_id;
     bit [3:0]  alpha [8];
     bit        status;
+    bit [19:0] ecn_min [8];
+    bit [19:0] ecn_max [8];
+    bit [4:0]  ecn_slope [8];       // mark flag in 4, slope in 3:0
+    bit [15:0] lfsr;
+
+    // REGISTER REQUEST SAMPLED AT THE LAST EDGE
+    bit        request_valid;
+    bit        request_refused;
+    bit [11:0] request_word;
+    bit [31:0] request_data;
 
     // COUNTER WORDS AND AGES
     bit [18:0] depth [VOQS];
@@ -29,6 +41,10 @@
     bit [47:0] arr_word [3];
     bit [2:0]  arr_level [3];
     bit [3:0]  arr_alpha [3];
+    bit [19:0] arr_ecn_min [3];
+    bit [19:0] arr_ecn_max [3];
+    bit [4:0]  arr_ecn_slope [3];
+    bit [15:0] arr_random [3];
     bit        dep_valid [3];
     bit [31:0] dep_word [3];
 
@@ -78,9 +94,30 @@
       return voq[1:0] ^ voq[4:3];
     endfunction
 
+    // Sixteen single steps, the move of one edge
+    static function bit [15:0] lfsr_leap(bit [15:0] state);
+      for (int i = 0; i < 16; i++) state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
+      return state;
+    endfunction
+
+    function voq_partition_model copy();
+      voq_partition_model twin = new this;
+      return twin;
+    endfunction
+
     function void clear();
-      for (int c = 0; c < 8; c++) alpha[c] = 4'd1;
+      for (int c = 0; c < 8; c++) begin
+        alpha[c] = 4'd1;
+        ecn_min[c] = 20'hFFFFF;
+        ecn_max[c] = 20'hFFFFF;
+        ecn_slope[c] = 5'd0;
+      end
       status = 1'b0;
+      lfsr = LFSR_SEED[pipe_id];
+      request_valid = 1'b0;
+      request_refused = 1'b0;
+      request_word = '0;
+      request_data = '0;
       if (!cleared) begin
         for (int v = 0; v < VOQS; v++) begin
           depth[v] = '0;
@@ -98,6 +135,10 @@
         arr_word[s] = '0;
         arr_level[s] = '0;
         arr_alpha[s] = '0;
+        arr_ecn_min[s] = '0;
+        arr_ecn_max[s] = '0;
+        arr_ecn_slope[s] = '0;
+        arr_random[s] = '0;
         dep_valid[s] = 1'b0;
         dep_word[s] = '0;
         for (int l = 0; l < 3; l++) begin
@@ -185,7 +226,13 @@
       int        dep_cells = same ? int'(dep_word[2][16:9]) : 0;
       int        shift = arr_alpha[2] + arr_level[2];
       int        threshold;
+      int        queue_depth = depth_seen - dep_cells;
+      int        slope = arr_ecn_slope[2][3:0];
+      bit        mark_flag = arr_ecn_slope[2][4];
+      int        ramp = int'(arr_ecn_min[2]) + (int'(arr_random[2]) >> (16 - slope));
+      bit        in_ramp = queue_depth >= ramp;
       bit        admit;
+      bit        mark;
       bit [1:0]  reason;
 
       result_sub = dep_valid[2] ? dep_word[2][16:9] : 8'd0;
@@ -205,10 +252,14 @@
       end else if (depth_seen - dep_cells + cells > threshold) begin
         admit = 1'b0;
         reason = 2'd1;
+      end else if (queue_depth >= int'(arr_ecn_max[2]) || (!mark_flag && in_ramp)) begin
+        admit = 1'b0;
+        reason = 2'd3;
       end else begin
         admit = 1'b1;
         reason = 2'd0;
       end
+      mark = admit && mark_flag && in_ramp;
 
       if (admit) begin
         if (depth[voq] == 0) head_age[voq] = stamp;
@@ -218,7 +269,7 @@
         bytes[voq] = bytes[voq] + added;
         result_add = cells;
       end
-      result_word = {arr_level[2], reason, 1'b0, admit, voq};
+      result_word = {arr_level[2], reason, mark, admit, voq};
     endfunction
 
     // P1 PORT SCHEDULE
@@ -357,6 +408,11 @@
       arr_word[2] = arr_word[1];
       arr_level[2] = level_pins[3 * arr_word[1][8:3] +: 3];
       arr_alpha[2] = alpha[arr_word[1][2:0]];
+      arr_ecn_min[2] = ecn_min[arr_word[1][2:0]];
+      arr_ecn_max[2] = ecn_max[arr_word[1][2:0]];
+      arr_ecn_slope[2] = ecn_slope[arr_word[1][2:0]];
+      arr_random[2] = lfsr;
+      lfsr = lfsr_leap(lfsr);
       arr_valid[1] = arr_valid[0];
       arr_word[1] = arr_word[0];
       arr_valid[0] = arr_take;
@@ -371,6 +427,38 @@
 
       level_pins = levels;
       free_pins = free;
+
+      // a configuration write reaches the arrivals accepted at its request's edge or later
+      if (request_valid && !request_refused) write_register(request_word, request_data);
+      request_valid = 1'b0;
+    endfunction
+
+    // REGISTER BUS
+    // A configuration write whose request was sampled at the edge just stepped
+    function void request(bit [11:0] word, bit [31:0] data);
+      request_valid = 1'b1;
+      request_refused = !init_done;
+      request_word = word;
+      request_data = data;
+    endfunction
+
+    function void write_register(bit [11:0] word, bit [31:0] data);
+      if (word >= 12'h600 && word <= 12'h607) alpha[word[2:0]] = data[3:0];
+      if (word == 12'h608 && data[0]) status = 1'b0;
+      if (word >= 12'h610 && word <= 12'h617) ecn_min[word[2:0]] = data[19:0];
+      if (word >= 12'h618 && word <= 12'h61F) ecn_max[word[2:0]] = data[19:0];
+      if (word >= 12'h620 && word <= 12'h627) ecn_slope[word[2:0]] = data[4:0];
+    endfunction
+
+    function bit [31:0] register_value(bit [11:0] word);
+      if (word >= 12'h600 && word <= 12'h607) return {28'd0, alpha[word[2:0]]};
+      if (word == 12'h608) return {31'd0, status};
+      if (word == 12'h609) return {29'd0, pipe_id};
+      if (word >= 12'h610 && word <= 12'h617) return {12'd0, ecn_min[word[2:0]]};
+      if (word >= 12'h618 && word <= 12'h61F) return {12'd0, ecn_max[word[2:0]]};
+      if (word >= 12'h620 && word <= 12'h627) return {27'd0, ecn_slope[word[2:0]]};
+      if (word == 12'h628) return {16'd0, lfsr};
+      return 32'd0;
     endfunction
 
   endclass
diff -ruN a/tb/voq_top_tb.sv b/tb/voq_top_tb.sv
--- a/tb/voq_top_tb.sv	2026-12-21 04:22:17.254408759 +0000
+++ b/tb/voq_top_tb.sv	2026-12-21 04:30:03.767857963 +0000
@@ -203,6 +203,10 @@
   } decision_t;
   int          accept_fifo [8][$];
   int          reason_count [4];
+  int          mark_count;
+  int          release_cycle;     // edge that first sampled core_rst_n high after the last reset
+  bit          release_pending;
+  bit [15:0]   lfsr_sequence [65535];   // single steps from 0xACE1
   decision_t   decision_log [8][$];
   int          worst_latency;
 
@@ -360,6 +364,125 @@
     return 1'b1;
   endfunction
 
+  // CONFIGURATION WRITES ON A PIPE'S REGISTER BUS
+  // The edge at which a partition samples a write is not visible at the top's pins, so the model is
+  // copied once for every edge the request could have had. The decisions at the pins then keep only
+  // the copies that agree with them, and the first one left becomes the model.
+  voq_model    options [$];
+  int          option_edge [$];     // core cycle of the request edge, -1 for the copy without it
+  bit          option_alive [$];
+  bit          write_open;
+  int          write_pipe;
+  bit [11:0]   write_word;
+  bit [31:0]   write_data;
+  int          write_settle;
+  int          write_edge_found;
+  int          write_edge_count;
+  int          write_start_cycle;
+  bit          write_arrival_before;   // the pipe accepted an arrival at the last edge
+
+  // WRITE HYPOTHESES
+  function automatic bit ports_agree(voq_model option);
+    for (int k = 0; k < 8; k++) begin
+      if (arr_ready[k] !== option.arr_ready[k] || dep_ready[k] !== option.dep_ready[k]) return 1'b0;
+      if (dec_valid[k] !== option.dec_valid[k]) return 1'b0;
+      if (option.dec_valid[k] && dec_data[k] !== option.dec_data[k]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void first_option();
+    foreach (options[i])
+      if (option_alive[i]) begin
+        model = options[i];
+        return;
+      end
+  endfunction
+
+  function automatic void open_write(int k, bit [11:0] word, bit [31:0] data);
+    options.delete();
+    option_edge.delete();
+    option_alive.delete();
+    options.push_back(model);
+    option_edge.push_back(-1);
+    option_alive.push_back(1'b1);
+    write_pipe = k;
+    write_word = word;
+    write_data = data;
+    write_open = 1'b1;
+    write_settle = -1;
+    write_start_cycle = core_cycle;
+  endfunction
+
+  // After each core edge. Two request edges give the same future unless the pipe accepted an arrival
+  // between them, so a copy is made only after such an arrival.
+  function automatic void grow_options();
+    if (write_open && option_edge[0] < 0 && option_alive[0] && (options.size() == 1 || write_arrival_before)) begin
+      voq_model next = options[0].copy();
+      next.pipe_request(write_pipe, write_word, write_data);
+      options.push_back(next);
+      option_edge.push_back(core_cycle);
+      option_alive.push_back(1'b1);
+    end
+    write_arrival_before = options[0].arr_taken[write_pipe];
+    if (!write_open && write_settle >= 0 && core_cycle >= write_settle) begin
+      write_edge_count = 0;
+      write_edge_found = -1;
+      foreach (options[i])
+        if (option_alive[i]) begin
+          if (write_edge_count == 0) write_edge_found = option_edge[i];
+          write_edge_count++;
+        end
+      first_option();
+      options.delete();
+      option_edge.delete();
+      option_alive.delete();
+    end
+  endfunction
+
+  // Mid-cycle, ahead of the port check
+  function automatic void sift_options();
+    voq_model lead = model;
+    int alive = 0;
+    foreach (options[i])
+      if (option_alive[i]) begin
+        if (!ports_agree(options[i])) option_alive[i] = 1'b0;
+        else alive++;
+      end
+    if (alive > 0) begin
+      first_option();
+      return;
+    end
+    mismatch($sformatf("no request edge of the write 0x%08h to pipe %0d word 0x%03h since cycle %0d explains the pins",
+                       write_data, write_pipe, write_word, write_start_cycle));
+    model = lead;
+    write_open = 1'b0;
+    write_edge_found = -1;
+    write_edge_count = 0;
+    options.delete();
+    option_edge.delete();
+    option_alive.delete();
+  endfunction
+
+  // At the end of the transfer a performed write drops the copy without it, a refused one drops the
+  // others, and one that may or may not have taken effect keeps them all
+  function automatic void close_write(bit performed, bit either);
+    if (options.size() == 0) return;
+    write_open = 1'b0;
+    write_settle = core_cycle + 8;
+    if (either) return;
+    for (int i = 0; i < options.size(); i++) begin
+      if ((option_edge[i] < 0) == performed) option_alive[i] = 1'b0;
+    end
+    if (!option_alive.or()) begin
+      mismatch($sformatf("write 0x%08h to pipe %0d word 0x%03h: the decisions show it %s, but it ended with %s",
+                         write_data, write_pipe, write_word, performed ? "not performed" : "performed",
+                         performed ? "OKAY" : "ERROR"));
+      option_alive[(performed && options.size() > 1) ? 1 : 0] = 1'b1;
+    end
+    first_option();
+  endfunction
+
   // PORT CHECK
   function automatic void check_ports();
     for (int k = 0; k < 8; k++) begin
@@ -393,6 +516,9 @@
         if (accept_fifo[k].size() > 0) entry.accepted = accept_fifo[k].pop_front();
         entry.word = dec_data[k];
         reason_count[dec_data[k][12:11]]++;
+        if (dec_data[k][10] === 1'b1) mark_count++;
+        if (dec_data[k][9] !== (dec_data[k][12:11] == 2'd0) || (dec_data[k][10] === 1'b1 && dec_data[k][9] !== 1'b1))
+          mismatch($sformatf("pipe %0d: inconsistent decision word {%s}", k, decision_text(dec_data[k])));
         decision_log[k].push_back(entry);
         if (decision_log[k].size() > 4096) void'(decision_log[k].pop_front());
         if (entry.accepted >= 0 && core_cycle + 1 - entry.accepted > worst_latency)
@@ -474,12 +600,8 @@
       end else if (word < 12'h600) begin
         sample.value = model.pipe[k].age_word(word[8:0]);
         sample.care_head = model.pipe[k].depth[word[8:0]] != 0;
-      end else if (word < 12'h608) begin
-        sample.value = model.pipe[k].alpha[word[2:0]];
-      end else if (word == 12'h608) begin
-        sample.value = model.pipe[k].status;
-      end else if (word == 12'h609) begin
-        sample.value = k;
+      end else begin
+        sample.value = model.pipe[k].register_value(word);
       end
     end
     return sample;
@@ -505,8 +627,17 @@
   // CORE EDGE
   always @(posedge core_clk) begin
     if (model != null) begin
-      model.step(core_rst_n, arr_valid, arr_data, dep_valid, dep_data, crd_valid, crd_dest, crd_count);
+      if (options.size() == 0) model.step(core_rst_n, arr_valid, arr_data, dep_valid, dep_data, crd_valid, crd_dest, crd_count);
+      foreach (options[i])
+        options[i].step(core_rst_n, arr_valid, arr_data, dep_valid, dep_data, crd_valid, crd_dest, crd_count);
       core_cycle++;
+      if (options.size() > 0) grow_options();
+      if (core_rst_n !== 1'b1) begin
+        release_pending = 1'b1;
+      end else if (release_pending) begin
+        release_cycle = core_cycle;
+        release_pending = 1'b0;
+      end
       if (!model.pipe_reset_n) begin
         for (int k = 0; k < 8; k++) begin
           latch_options[k].delete();
@@ -521,6 +652,7 @@
   // MID-CYCLE CHECK AND DRIVE
   always @(negedge core_clk) begin
     if (model != null) begin
+      if (judge && options.size() > 0) sift_options();
       if (judge) check_ports();
       observe();
       drive();
@@ -671,8 +803,8 @@
       end
     end else begin
       bit [11:0] word = addr[13:2];
-      mapped = word <= 12'h609;
-      read_only = !(word >= 12'h600 && word <= 12'h608);
+      mapped = word <= 12'h609 || (word >= 12'h610 && word <= 12'h628);
+      read_only = !((word >= 12'h600 && word <= 12'h608) || (word >= 12'h610 && word <= 12'h627));
       if (!mapped || (write && read_only) || !watch_init_high) begin
         allow_okay = 1'b0;
         allow_error = 1'b1;
@@ -715,9 +847,21 @@
     int region = addr[17:14];
     int k = region - 1;
     bit [11:0] word = addr[13:2];
+    bit configure = write && size == 3'd2 && addr[1:0] == 2'b00 && region >= 1 && region <= 8 &&
+                    ((word >= 12'h600 && word <= 12'h607) || (word >= 12'h610 && word <= 12'h627));
 
+    if (configure) open_write(k, word, wdata);
     ahb_transfer(write, addr, size, wdata, result, rdata, start, done);
     ahb_accesses++;
+    if (configure) begin
+      if (result == RESULT_OKAY || result == RESULT_ERROR) begin
+        derive(write, addr, size, start, done, allow_okay, allow_error, core_hit);
+        close_write(result == RESULT_OKAY, core_hit);
+      end else begin
+        close_write(1'b0, 1'b1);
+      end
+      while (options.size() > 0) @(tick);
+    end
     if (result == RESULT_ABORTED) begin
       // an interrupted COUNTER_LO read may or may not have latched
       if (!write && region >= 1 && region <= 8 && word < 12'h400 && !word[0])
@@ -751,9 +895,9 @@
 
     if (result != RESULT_OKAY || expect_result == EXPECT_OKAY_UNCHECKED) return;
 
-    // write takes effect in the model
+    // write takes effect in the model, configuration writes already have
     if (write) begin
-      if (!core_hit) begin
+      if (!core_hit && !configure) begin
         if (region == 0) model.write_top_register(addr[13:0], wdata);
         else model.write_pipe_register(k, word, wdata);
       end
@@ -1059,6 +1203,11 @@
     cycles(1);
   endtask
 
+  // The log keeps the latest 4096 decisions of a pipe, so a long fill is forgotten before marks are taken
+  function automatic void forget_decisions();
+    for (int k = 0; k < 8; k++) decision_log[k].delete();
+  endfunction
+
   // Decisions of pipe k that appeared since a mark
   function automatic int log_mark(int k);
     return decision_log[k].size();
@@ -1089,7 +1238,18 @@
     bit [63:0] word;
     real decisions;
     real departures;
+    int marks_before;
     bring_up();
+
+    // Classes 0 and 1 of every pipe mark in a ramp, and nothing is dropped early
+    phase = "workload marking profile";
+    for (int k = 0; k < 8; k++) begin
+      reg_write(pipe_addr(k, 12'h610), 32'd16);
+      reg_write(pipe_addr(k, 12'h620), 32'h15);
+      reg_write(pipe_addr(k, 12'h611), 32'd48);
+      reg_write(pipe_addr(k, 12'h621), 32'h18);
+    end
+
     phase = "workload warm-up";
     for (int k = 0; k < 8; k++) begin
       arr_rate[k] = 100;
@@ -1104,6 +1264,7 @@
 
     phase = "workload";
     worst_latency = 0;
+    marks_before = mark_count;
     measuring = 1'b1;
     fork
       cycles(2000);
@@ -1120,8 +1281,9 @@
 
     decisions = real'(measure_decisions) / real'(measure_cycles);
     departures = real'(measure_departures) / real'(measure_cycles);
-    $display("INFO workload window %0d cycles, %0d decisions, %0d departures", measure_cycles,
-             measure_decisions, measure_departures);
+    $display("INFO workload window %0d cycles, %0d decisions, %0d departures, %0d marked", measure_cycles,
+             measure_decisions, measure_departures, mark_count - marks_before);
+    if (mark_count == marks_before) mismatch("no packet marked in the workload window");
     for (int k = 0; k < 8; k++)
       if (ready_low_cycles[k] > 0) $display("INFO pipe %0d depK_ready low in %0d cycles of the window", k, ready_low_cycles[k]);
     $display("FIGURE decisions_per_cycle %0.3f", decisions);
@@ -1682,7 +1844,7 @@
     fabric_reset_pulse(16, 0.7, 0.5);
     if (decisions_seen() <= decisions) mismatch("no decision during a fabric reset in mid-traffic");
     reg_read(18'h00000, data, EXPECT_OKAY);
-    expect_value("ID after a fabric reset in mid-traffic", data, 32'h564F_5100);
+    expect_value("ID after a fabric reset in mid-traffic", data, 32'h564F_5101);
 
     phase = "R4 fabric reset mid-access";
     for (int iteration = 0; iteration < 16; iteration++) begin
@@ -1799,7 +1961,7 @@
     expect_value("CONG_THRESH[7] written after the fabric reset", data, 32'h0000_8AB0);
     reg_read(pipe_addr(5, 2 * 33), data, EXPECT_OKAY);
     reg_read(18'h00000, data, EXPECT_OKAY);
-    expect_value("ID after the fabric reset", data, 32'h564F_5100);
+    expect_value("ID after the fabric reset", data, 32'h564F_5101);
     rotate_count[0] = 0;
     cycles(40);
     expect_value("fabric_clk edges checked after an edge in reset", reset_edges_checked, reset_low_edges);
@@ -2268,7 +2430,7 @@
 
     phase = "top registers";
     reg_read(18'h00000, data);
-    expect_value("ID", data, 32'h564F_5100);
+    expect_value("ID", data, 32'h564F_5101);
     reg_read(18'h00004, data);
     reg_read(18'h00008, data);
     reg_read(18'h0000C, data);
@@ -2462,6 +2624,467 @@
     end
   endtask
 
+  // ECN PROFILES AND OUTCOMES
+  typedef struct {
+    int  pipe;
+    int  depth;
+    byte outcome;
+  } probe_t;
+
+  task automatic set_ecn(int k, int class_id, int minimum, int maximum, int slope, bit mark_flag);
+    reg_write(pipe_addr(k, 12'h610 + class_id), minimum);
+    reg_write(pipe_addr(k, 12'h618 + class_id), maximum);
+    reg_write(pipe_addr(k, 12'h620 + class_id), {27'd0, mark_flag, slope[3:0]});
+  endtask
+
+  // Partition edge of a core cycle, counted from the first edge that samples the partition's reset high
+  function automatic int pipe_edge(int cycle);
+    return cycle - release_cycle - 4;
+  endfunction
+
+  // S(n) of pipe k, n edges of 16 steps from the seed 7,710 x k steps after 0xACE1
+  function automatic bit [15:0] lfsr_state(int k, int n);
+    return lfsr_sequence[(7710 * k + 16 * (n % 65535)) % 65535];
+  endfunction
+
+  // Marking and early-drop rule for one arrival that passed the buffer and threshold checks
+  function automatic byte ecn_outcome(int queue_depth, int minimum, int maximum, int slope, bit mark_flag, bit [15:0] random);
+    int ramp = minimum + (int'(random) >> (16 - slope));
+    if (queue_depth >= maximum || (!mark_flag && queue_depth >= ramp)) return "E";
+    return (mark_flag && queue_depth >= ramp) ? "M" : "A";
+  endfunction
+
+  // Outcomes: A admitted, M admitted with the mark, E early drop, T dynamic threshold, B buffer exhausted
+  function automatic void expect_outcome(string what, bit [15:0] word, byte outcome);
+    bit [3:0] wanted;
+    case (outcome)
+      "A": wanted = 4'b0001;
+      "M": wanted = 4'b0011;
+      "E": wanted = 4'b1100;
+      "T": wanted = 4'b0100;
+      default: wanted = 4'b1000;
+    endcase
+    if (word[12:9] != wanted)
+      mismatch($sformatf("%s: %s, expected outcome %s", what, decision_text(word), string'(outcome)));
+  endfunction
+
+  // ECN THRESHOLDS AT THE EDGES, SLOPE 0
+  task automatic test_ecn_threshold();
+    int minimum [8] = '{40, 40, 60, 60, 0, 40, 524200, 0};
+    int maximum [8] = '{60, 60, 40, 40, 2, 40, 524250, 10};
+    bit marking [8] = '{1, 0, 1, 0, 1, 1, 1, 1};
+    probe_t probes [$];
+    int count [8];
+    int mark [8];
+    bit [8:0] voq;
+    bit [63:0] word;
+    bring_up();
+    phase = "ECN threshold setup";
+    probes = '{'{0, 39, "A"}, '{0, 40, "M"}, '{0, 41, "M"}, '{0, 59, "M"}, '{0, 60, "E"}, '{0, 61, "E"},
+               '{1, 39, "A"}, '{1, 40, "E"}, '{1, 41, "E"}, '{1, 59, "E"}, '{1, 60, "E"}, '{1, 61, "E"},
+               '{2, 0, "A"}, '{2, 39, "A"}, '{2, 40, "E"}, '{2, 41, "E"}, '{2, 59, "E"}, '{2, 60, "E"}, '{2, 61, "E"},
+               '{3, 39, "A"}, '{3, 40, "E"}, '{3, 41, "E"}, '{3, 59, "E"}, '{3, 60, "E"}, '{3, 61, "E"},
+               '{4, 0, "M"}, '{4, 1, "M"}, '{4, 2, "E"}, '{4, 3, "E"},
+               '{5, 39, "A"}, '{5, 40, "E"}, '{5, 41, "E"},
+               '{6, 524199, "A"}, '{6, 524200, "M"}, '{6, 524249, "M"}, '{6, 524250, "E"}, '{6, 524287, "T"},
+               '{7, 0, "M"}, '{7, 9, "M"}, '{7, 10, "E"}, '{7, 11, "E"}};
+    reg_write(18'h00004, 32'h003F_FFFF);
+    for (int k = 0; k < 8; k++) count[k] = 0;
+    foreach (probes[i]) fill(probes[i].pipe, voq_of(8 + count[probes[i].pipe]++, probes[i].pipe), probes[i].depth);
+    fill(0, voq_of(30, 0), 45);
+    fill(0, voq_of(31, 0), 45);
+    fill(4, voq_of(30, 4), 3);
+    fill(7, voq_of(30, 7), 20);
+    wait_quiet();
+    forget_decisions();
+    for (int k = 0; k < 8; k++) set_ecn(k, k, minimum[k], maximum[k], 0, marking[k]);
+
+    phase = "ECN thresholds, one arrival at each depth";
+    for (int k = 0; k < 8; k++) begin
+      mark[k] = log_mark(k);
+      count[k] = 0;
+    end
+    foreach (probes[i]) arrive(probes[i].pipe, voq_of(8 + count[probes[i].pipe]++, probes[i].pipe), 1);
+    wait_quiet();
+    for (int k = 0; k < 8; k++) count[k] = 0;
+    foreach (probes[i]) begin
+      int k = probes[i].pipe;
+      expect_outcome($sformatf("pipe %0d class %0d minimum %0d maximum %0d mark %0d, depth %0d", k, k, minimum[k],
+                               maximum[k], marking[k], probes[i].depth),
+                     decision_at(k, mark[k], count[k]++), probes[i].outcome);
+    end
+
+    // Queue after a same-edge departure, down to below zero
+    phase = "ECN thresholds with a same-edge departure";
+    mark[0] = log_mark(0);
+    mark[4] = log_mark(4);
+    @(tick);
+    depart(0, voq_of(30, 0), 6);
+    depart(4, voq_of(30, 4), 10);
+    @(tick);
+    arrive(0, voq_of(30, 0), 1);
+    arrive(4, voq_of(30, 4), 1);
+    depart(0, voq_of(31, 0), 5);
+    @(tick);
+    arrive(0, voq_of(31, 0), 1);
+    wait_quiet();
+    expect_outcome("45 cells less a 6-cell departure against minimum 40", decision_at(0, mark[0], 0), "A");
+    expect_outcome("45 cells less a 5-cell departure against minimum 40", decision_at(0, mark[0], 1), "M");
+    expect_outcome("3 cells less a 10-cell departure against minimum 0", decision_at(4, mark[4], 0), "A");
+    reg_write(pipe_addr(4, 12'h608), 32'd1);
+
+    // Reason order: the buffer check, then the dynamic threshold, then the early drop
+    phase = "ECN reason order";
+    voq = voq_of(30, 7);
+    set_free(5);
+    mark[7] = log_mark(7);
+    arrive(7, voq, 6);
+    arrive(7, voq, 1);
+    wait_quiet();
+    reg_write(18'h00004, 32'h003F_FFFF);
+    cycles(6);
+    arrive(7, voq, 1);
+    wait_quiet();
+    expect_outcome("6 cells against 5 free, over the maximum", decision_at(7, mark[7], 0), "B");
+    expect_outcome("1 cell over the threshold and the maximum", decision_at(7, mark[7], 1), "T");
+    expect_outcome("1 cell over the maximum", decision_at(7, mark[7], 2), "E");
+    read_counter(6, voq_of(11, 6), word);
+    expect_value("depth of the queue at the maximum after its early drop", word[18:0], 524250);
+  endtask
+
+  // ECN SLOPE
+  task automatic test_ecn_slope();
+    int minimum [8] = '{50, 50, 50, 50, 100, 20'hFFFFF, 100, 200};
+    int maximum [8] = '{20'hFFFFF, 20'hFFFFF, 90, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, 20'hFFFFF, 600};
+    int slope [8] = '{0, 0, 4, 4, 15, 15, 15, 8};
+    bit marking [8] = '{1, 0, 1, 0, 1, 0, 1, 1};
+    int start [8] = '{40, 40, 40, 40, 32840, 5000, 90, 180};
+    int arrivals [8] = '{30, 30, 60, 60, 40, 30, 30, 100};
+    int cells [8] = '{1, 1, 1, 1, 1, 1, 1, 3};
+    int departed = 100;                 // pipe 5 pairs each arrival with a departure at the same edge
+    int mark [8];
+    bring_up();
+    phase = "ECN slope setup";
+    for (int k = 0; k < 8; k++) fill(k, voq_of(20, k), start[k]);
+    wait_quiet();
+    for (int k = 0; k < 8; k++) set_ecn(k, k, minimum[k], maximum[k], slope[k], marking[k]);
+
+    phase = "ECN slope, arrivals through the ramp";
+    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
+    @(tick);
+    depart(5, voq_of(20, 5), departed);
+    for (int i = 0; i < 100; i++) begin
+      @(tick);
+      for (int k = 0; k < 8; k++) if (i < arrivals[k]) arrive(k, voq_of(20, k), cells[k]);
+      if (i + 1 < arrivals[5]) depart(5, voq_of(20, 5), departed);
+    end
+    wait_quiet();
+
+    // Each decision from S(a + 2) of its pipe, a the partition edge that accepted it
+    for (int k = 0; k < 8; k++) begin
+      int depth = start[k];
+      int top = minimum[k] + (1 << slope[k]) - 1;
+      int tally [3][3];                 // [below, in, above the ramp][A, M, E]
+      for (int r = 0; r < 3; r++) for (int o = 0; o < 3; o++) tally[r][o] = 0;
+      expect_value($sformatf("pipe %0d decisions in the ramp run", k), decisions_since(k, mark[k]), arrivals[k]);
+      for (int i = 0; i < decisions_since(k, mark[k]); i++) begin
+        decision_t entry = decision_log[k][mark[k] + i];
+        int queue_depth = depth - ((k == 5) ? departed : 0);
+        int at = pipe_edge(entry.accepted);
+        bit [15:0] random = lfsr_state(k, at + 2);
+        byte outcome = ecn_outcome(queue_depth, minimum[k], maximum[k], slope[k], marking[k], random);
+        int region = (queue_depth < minimum[k]) ? 0 : (queue_depth < top) ? 1 : 2;
+        expect_outcome($sformatf("pipe %0d slope %0d, arrival %0d at queue depth %0d with S(%0d) = 0x%04h", k, slope[k],
+                                 i, queue_depth, at + 2, random), entry.word, outcome);
+        tally[region][entry.word[9] ? (entry.word[10] ? 1 : 0) : 2]++;
+        depth = queue_depth + (entry.word[9] ? cells[k] : 0);
+        if (k == 5 && depth < 0) depth = 0;
+      end
+      $display("INFO pipe %0d slope %0d mark %0d: below the ramp %0d/%0d/%0d, in it %0d/%0d/%0d, past it %0d/%0d/%0d (A/M/E)",
+               k, slope[k], marking[k], tally[0][0], tally[0][1], tally[0][2], tally[1][0], tally[1][1], tally[1][2],
+               tally[2][0], tally[2][1], tally[2][2]);
+      if (tally[0][1] + tally[0][2] > 0 && maximum[k] > minimum[k])
+        mismatch($sformatf("pipe %0d: marks or early drops below the minimum", k));
+      if (tally[2][0] > 0) mismatch($sformatf("pipe %0d: arrivals left alone past the ramp", k));
+      if (slope[k] == 4 || slope[k] == 8)
+        if (tally[1][0] == 0 || tally[1][marking[k] ? 1 : 2] == 0)
+          mismatch($sformatf("pipe %0d: the ramp did not give both outcomes", k));
+    end
+  endtask
+
+  // LFSR SEQUENCE OF EVERY PIPE
+  // A read whose request the partition samples at its edge r returns S(r + 1), and r lies within the access
+  task automatic lfsr_check(string what, int k);
+    bit [31:0] data;
+    int first = pipe_edge(core_cycle);
+    int last;
+    int found = -1;
+    reg_read(pipe_addr(k, 12'h628), data);
+    last = pipe_edge(core_cycle);
+    for (int r = first; r <= last && found < 0; r++)
+      if (data == {16'd0, lfsr_state(k, r + 1)}) found = r;
+    if (found < 0)
+      mismatch($sformatf("pipe %0d LFSR %s: 0x%08h is S(r + 1) for no request edge r from %0d to %0d", k, what, data,
+                         first, last));
+    if (data[15:0] == 16'd0) mismatch($sformatf("pipe %0d LFSR %s reads zero", k, what));
+  endtask
+
+  task automatic test_lfsr();
+    bit [15:0] state;
+    int drops [8];
+    int mark [8];
+    int early;
+    int lockstep;
+
+    // The polynomial alone: period 65,535, no zero state, and the seeds of the specification
+    phase = "LFSR polynomial";
+    state = lfsr_sequence[65534];
+    state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
+    expect_value("LFSR state 65,535 steps after 0xACE1", state, 16'hACE1);
+    for (int i = 1; i < 65535; i++)
+      if (lfsr_sequence[i] == 16'd0 || lfsr_sequence[i] == 16'hACE1) begin
+        mismatch($sformatf("LFSR polynomial: state 0x%04h %0d steps after 0xACE1", lfsr_sequence[i], i));
+        break;
+      end
+    for (int k = 0; k < 8; k++)
+      expect_value($sformatf("seed of pipe %0d, 7,710 x %0d steps after 0xACE1", k, k), lfsr_state(k, 0), LFSR_SEED[k]);
+
+    bring_up();
+    phase = "LFSR after the walk";
+    for (int k = 0; k < 8; k++) lfsr_check("after the walk", k);
+
+    // The state runs at every edge whether arrivals come or not, and early drops leave it too
+    phase = "LFSR with arrivals on half the pipes";
+    early = reason_count[3];
+    for (int k = 0; k < 8; k++) reg_write(pipe_addr(k, 12'h61F), 32'd0);
+    for (int k = 0; k < 4; k++) begin
+      arr_rate[k] = 100;
+      cells_max[k] = 8;
+    end
+    cycles(60);
+    for (int k = 0; k < 8; k++) lfsr_check("with arrivals on pipes 0 to 3", k);
+    wait_quiet();
+    if (reason_count[3] == early) mismatch("no early drop among the arrivals");
+    cycles(200);
+    for (int k = 0; k < 8; k++) lfsr_check("after idle cycles", k);
+
+    // A core reset holds every pipe at its seed until the partition samples its reset high
+    phase = "LFSR after a core reset";
+    core_reset_pulse(8);
+    wait_ready();
+    for (int k = 0; k < 8; k++) lfsr_check("after a core reset", k);
+
+    // Identical traffic on every pipe, about half of it dropped early by the top bit of each pipe's state
+    phase = "LFSR, pipes under identical traffic";
+    for (int k = 0; k < 8; k++) begin
+      reg_write(pipe_addr(k, 12'h611), 32'd0);
+      reg_write(pipe_addr(k, 12'h621), 32'h01);
+      mark[k] = log_mark(k);
+      drops[k] = 0;
+    end
+    for (int d = 0; d < 64; d++)
+      for (int k = 0; k < 8; k++) arrive(k, voq_of(d, 1), 4);
+    wait_quiet();
+    for (int k = 0; k < 8; k++) begin
+      for (int i = 0; i < 64; i++) begin
+        decision_t entry = decision_log[k][mark[k] + i];
+        bit [15:0] random = lfsr_state(k, pipe_edge(entry.accepted) + 2);
+        expect_outcome($sformatf("pipe %0d arrival %0d to an empty queue, slope 1, S = 0x%04h", k, i, random), entry.word,
+                       ecn_outcome(0, 0, 20'hFFFFF, 1, 1'b0, random));
+        if (!entry.word[9]) drops[k]++;
+      end
+    end
+    lockstep = 0;
+    for (int a = 0; a < 8; a++)
+      for (int b = a + 1; b < 8; b++) begin
+        bit same = 1'b1;
+        for (int i = 0; i < 64; i++)
+          if (decision_log[a][mark[a] + i].word[9] != decision_log[b][mark[b] + i].word[9]) same = 1'b0;
+        if (same) begin
+          lockstep++;
+          mismatch($sformatf("pipes %0d and %0d dropped the same arrivals under identical traffic", a, b));
+        end
+      end
+    $display("INFO early drops of 64 identical arrivals by pipe: %0d %0d %0d %0d %0d %0d %0d %0d",
+             drops[0], drops[1], drops[2], drops[3], drops[4], drops[5], drops[6], drops[7]);
+  endtask
+
+  // MARKING AND EARLY DROP UNDER CONGESTION
+  task automatic test_ecn_congestion();
+    int marks_before;
+    int drops_before;
+    int marks;
+    int drops;
+    int deepest;
+    bring_up();
+    phase = "ECN congestion setup";
+    for (int k = 0; k < 8; k++) begin
+      reg_write(pipe_addr(k, 12'h610), 32'd64);     // class 0 marks from 64 cells, slope 6
+      reg_write(pipe_addr(k, 12'h620), 32'h16);
+      reg_write(pipe_addr(k, 12'h611), 32'd96);     // class 1 drops from 96 cells, slope 7
+      reg_write(pipe_addr(k, 12'h621), 32'h07);
+      set_ecn(k, 2, 80, 300, 5, 1'b1);
+    end
+
+    // Sixteen queues a pipe in classes 0 to 3, filled faster than they drain
+    phase = "ECN congestion";
+    marks_before = mark_count;
+    drops_before = reason_count[3];
+    for (int k = 0; k < 8; k++) begin
+      arr_rate[k] = 100;
+      cells_max[k] = 24;
+      voq_and[k] = 9'h01B;
+      voq_or[k] = 9'(k << 5);
+      dep_rate[k] = 60;
+      dep_cells_max[k] = 6;
+    end
+    grant_rate = 30;
+    grant_max = 200;
+    cycles(1500);
+    wait_quiet();
+    marks = mark_count - marks_before;
+    drops = reason_count[3] - drops_before;
+    deepest = 0;
+    for (int k = 0; k < 8; k++)
+      for (int d = 0; d < 4; d++)
+        if (model.pipe[k].depth[voq_of(4 * k + d, 0)] > deepest) deepest = model.pipe[k].depth[voq_of(4 * k + d, 0)];
+    $display("INFO congestion: %0d marked, %0d early drops, deepest class-0 queue %0d cells", marks, drops, deepest);
+    if (marks == 0) mismatch("no packet was marked under congestion");
+    if (drops == 0) mismatch("no packet was dropped early under congestion");
+    if (deepest < 64 + 63) mismatch($sformatf("class-0 queues stayed in the ramp (deepest %0d cells)", deepest));
+  endtask
+
+  // ECN REGISTERS
+  task automatic check_ecn_reset(int k);
+    bit [31:0] data;
+    for (int c = 0; c < 8; c++) begin
+      reg_read(pipe_addr(k, 12'h610 + c), data);
+      expect_value($sformatf("pipe %0d ECN_MIN[%0d] reset", k, c), data, 32'h000F_FFFF);
+      reg_read(pipe_addr(k, 12'h618 + c), data);
+      expect_value($sformatf("pipe %0d ECN_MAX[%0d] reset", k, c), data, 32'h000F_FFFF);
+      reg_read(pipe_addr(k, 12'h620 + c), data);
+      expect_value($sformatf("pipe %0d ECN_SLOPE[%0d] reset", k, c), data, 0);
+    end
+    lfsr_check("after a reset", k);
+  endtask
+
+  // Arrivals of one pipe accepted from the first to the last edge, all with one outcome
+  function automatic int expect_span(int k, int mark, int first, int last, int class_id, byte outcome, string what);
+    int seen = 0;
+    for (int i = mark; i < decision_log[k].size(); i++) begin
+      decision_t entry = decision_log[k][i];
+      if (entry.word[2:0] != class_id || entry.accepted < first || entry.accepted > last) continue;
+      expect_outcome($sformatf("pipe %0d %s, arrival accepted at cycle %0d", k, what, entry.accepted), entry.word, outcome);
+      seen++;
+    end
+    if (seen == 0) mismatch($sformatf("pipe %0d %s: no arrival", k, what));
+    return seen;
+  endfunction
+
+  task automatic test_ecn_registers();
+    bit [31:0] data;
+    bit [31:0] value [24];
+    int result;
+    int mark;
+    int edges [3];
+    int starts [3];
+    bit [11:0] unmapped [] = '{12'h60A, 12'h60C, 12'h60F, 12'h629, 12'h62A, 12'h62F, 12'h630, 12'h6FF};
+    bring_up();
+
+    phase = "ECN register reset values";
+    for (int k = 0; k < 8; k++) check_ecn_reset(k);
+
+    // Every register of a pipe written first and read back after, so an aliased address shows
+    phase = "ECN register write and read back";
+    for (int k = 0; k < 8; k++) begin
+      for (int i = 0; i < 24; i++) begin
+        value[i] = (i % 8 == k) ? 32'hFFFF_FFFF : ($urandom() | 32'h8010_0020);
+        reg_write(pipe_addr(k, 12'h610 + i), value[i]);
+      end
+      for (int i = 0; i < 24; i++) begin
+        reg_read(pipe_addr(k, 12'h610 + i), data);
+        expect_value($sformatf("pipe %0d word 0x%03h after a write of 0x%08h", k, 12'h610 + i, value[i]), data,
+                     value[i] & ((i < 16) ? 32'h000F_FFFF : 32'h0000_001F));
+      end
+      reg_read(pipe_addr(k, 12'h600 + k), data);
+      expect_value($sformatf("pipe %0d ALPHA beside the ECN writes", k), data, 1);
+    end
+
+    phase = "LFSR read-only";
+    for (int k = 0; k < 8; k++) begin
+      reg_write(pipe_addr(k, 12'h628), 32'h0000_1234, EXPECT_ERROR);
+      lfsr_check("after a refused write", k);
+    end
+    foreach (unmapped[i]) begin
+      access(1'b0, pipe_addr(4, unmapped[i]), 32'd0, EXPECT_ERROR, result, data);
+      access(1'b1, pipe_addr(4, unmapped[i]), 32'h0000_0011, EXPECT_ERROR, result, data);
+    end
+
+    phase = "ECN registers after a core reset";
+    core_reset_pulse(8);
+    wait_ready();
+    check_ecn_reset(2);
+    check_ecn_reset(7);
+
+    // Pipe 3 takes a class-2 arrival every cycle while its profile changes twice, and the other pipes
+    // carry random traffic. Each write must split pipe 3's arrivals at one edge.
+    phase = "ECN writes during traffic";
+    reg_write(pipe_addr(3, 12'h622), 32'h10);
+    for (int k = 0; k < 8; k++) begin
+      arr_rate[k] = 60;
+      dep_rate[k] = 60;
+      cells_max[k] = 32;
+      dep_cells_max[k] = 16;
+    end
+    arr_rate[3] = 100;
+    cells_max[3] = 1;
+    voq_and[3] = 9'h1F8;
+    voq_or[3] = 9'd2;
+    dep_rate[3] = 0;
+    cycles(20);
+    mark = log_mark(3);
+    starts[0] = core_cycle;
+    reg_write(pipe_addr(3, 12'h612), 32'd0);
+    edges[0] = write_edge_found;
+    expect_value("request edges of the ECN_MIN write that agree with the pins", write_edge_count, 1);
+    cycles(20);
+    starts[1] = core_cycle;
+    reg_write(pipe_addr(3, 12'h622), 32'h00);
+    edges[1] = write_edge_found;
+    expect_value("request edges of the ECN_SLOPE write that agree with the pins", write_edge_count, 1);
+    cycles(20);
+    arr_rate[3] = 0;
+    cycles(10);
+    $display("INFO ECN writes to pipe 3 reached it %0d and %0d cycles after their transfers began",
+             edges[0] - starts[0], edges[1] - starts[1]);
+    void'(expect_span(3, mark, 0, edges[0] - 1, 2, "A", "before the ECN_MIN write"));
+    void'(expect_span(3, mark, edges[0], edges[1] - 1, 2, "M", "between the writes"));
+    void'(expect_span(3, mark, edges[1], core_cycle, 2, "E", "after the ECN_SLOPE write"));
+
+    // Maximum and ALPHA changed under random traffic, checked through the model alone
+    phase = "ECN_MAX writes during traffic";
+    for (int k = 0; k < 8; k++) voq_and[k] = 9'h03F;
+    cycles(40);
+    reg_write(pipe_addr(6, 12'h618), 32'd20);
+    reg_write(pipe_addr(6, 12'h619), 32'd0);
+    $display("INFO ECN_MAX write to pipe 6 reached it at cycle %0d, %0d request edges agree", write_edge_found,
+             write_edge_count);
+    wait_quiet();
+
+    phase = "ALPHA write during traffic";
+    set_free(3000);
+    for (int k = 0; k < 8; k++) begin
+      arr_rate[k] = 60;
+      dep_rate[k] = 60;
+    end
+    cycles(20);
+    set_alpha(5, 1, 5);
+    $display("INFO ALPHA write to pipe 5 reached it at cycle %0d, %0d request edges agree", write_edge_found,
+             write_edge_count);
+    cycles(40);
+    wait_quiet();
+  endtask
+
   // WATCHDOG
   initial begin
     real limit_us;
@@ -2495,6 +3118,8 @@
     int entries;
     int seed;
     string text;
+    string names [$];
+    int first;
 
     // COALESCE_ENTRIES of the partition as built
     entries = 32;
@@ -2510,6 +3135,14 @@
     mismatches = 0;
     worst_latency = 0;
     for (int r = 0; r < 4; r++) reason_count[r] = 0;
+    mark_count = 0;
+    write_open = 1'b0;
+    release_cycle = 0;
+    release_pending = 1'b1;
+    lfsr_sequence[0] = 16'hACE1;
+    for (int i = 1; i < 65535; i++)
+      lfsr_sequence[i] = {lfsr_sequence[i - 1][14:0], lfsr_sequence[i - 1][15] ^ lfsr_sequence[i - 1][14] ^
+                          lfsr_sequence[i - 1][12] ^ lfsr_sequence[i - 1][3]};
     measuring = 1'b0;
     measure_cycles = 0;
     measure_decisions = 0;
@@ -2553,26 +3186,44 @@
 
     $display("INFO test %s, seed %0d, core period %0.3f ns, %0d coalescing entries in the model",
              test_name, seed, core_period, entries);
-    case (test_name)
-      "workload":     test_workload();
-      "lag":          test_lag();
-      "threshold":    test_threshold();
-      "hot_voq":      test_hot_voq();
-      "core_reset":   test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "same_voq":     test_same_voq();
-      "coalesce":     test_coalesce();
-      "age_counter":  test_age_counter();
-      "registers":    test_registers();
-      "random":       test_random();
-      default: mismatch($sformatf("unknown test %s", test_name));
-    endcase
+    // A comma-separated list runs its tests in order, each from its own reset
+    names.delete();
+    first = 0;
+    for (int last = 0; last <= test_name.len(); last++) begin
+      if (last < test_name.len() && test_name.substr(last, last) != ",") continue;
+      if (last > first) names.push_back(test_name.substr(first, last - 1));
+      first = last + 1;
+    end
+    foreach (names[n]) begin
+      traffic_defaults();
+      forget_decisions();
+      garbage = 1'b0;
+      case (names[n])
+        "workload":       test_workload();
+        "lag":            test_lag();
+        "threshold":      test_threshold();
+        "hot_voq":        test_hot_voq();
+        "core_reset":     test_core_reset();
+        "fabric_reset":   test_fabric_reset();
+        "same_voq":       test_same_voq();
+        "coalesce":       test_coalesce();
+        "age_counter":    test_age_counter();
+        "registers":      test_registers();
+        "random":         test_random();
+        "ecn_threshold":  test_ecn_threshold();
+        "ecn_slope":      test_ecn_slope();
+        "lfsr":           test_lfsr();
+        "ecn_congestion": test_ecn_congestion();
+        "ecn_registers":  test_ecn_registers();
+        default: mismatch($sformatf("unknown test %s", names[n]));
+      endcase
+      wait_quiet();
+    end
 
-    wait_quiet();
     for (int k = 0; k < 8; k++)
       if (model.pipe[k].overflow) mismatch($sformatf("model: coalescing buffer of pipe %0d overflowed", k));
-    $display("INFO decisions: %0d admitted, %0d over the threshold, %0d with the buffer exhausted, %0d other",
-             reason_count[0], reason_count[1], reason_count[2], reason_count[3]);
+    $display("INFO decisions: %0d admitted (%0d marked), %0d over the threshold, %0d with the buffer exhausted, %0d early drops",
+             reason_count[0], mark_count, reason_count[1], reason_count[2], reason_count[3]);
     $display("INFO %0d core cycles, %0d AHB accesses (%0d ERROR), %0d mismatches",
              core_cycle, ahb_accesses, ahb_errors_seen, mismatches);
     if (mismatches == 0) $display("BENCH PASS");
