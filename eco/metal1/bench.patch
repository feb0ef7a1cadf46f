diff -ruN a/model/voq_model.sv b/model/voq_model.sv
--- a/model/voq_model.sv	2026-12-21 17:03:44.522207485 +0000
+++ b/model/voq_model.sv	2026-12-21 17:42:05.806185398 +0000
@@ -2,7 +2,7 @@
 
   import voq_partition_model_pkg::*;
 
-  localparam bit [31:0] BLOCK_ID = 32'h564F_5101;
+  localparam bit [31:0] BLOCK_ID = 32'h564F_5102;
   localparam bit [21:0] BUF_SIZE_RESET = 22'h20_0000;
 
   class voq_model;
@@ -237,6 +237,11 @@
       return 32'd0;
     endfunction
 
+    // An unmapped offset of the top window reads as zero with OKAY, so only writes can end with ERROR
+    function bit top_error(bit [13:0] offset, bit write);
+      return write && !(offset == 14'h004 || (offset >= 14'h040 && offset <= 14'h058));
+    endfunction
+
     function void write_top_register(bit [13:0] offset, bit [31:0] data);
       if (offset == 14'h004) buf_size = data[21:0];
       if (offset >= 14'h040 && offset <= 14'h058) cong_thresh[(offset - 14'h040) / 4 + 1] = data[15:0];
diff -ruN a/tb/voq_top_tb.sv b/tb/voq_top_tb.sv
--- a/tb/voq_top_tb.sv	2026-12-21 17:03:44.522322400 +0000
+++ b/tb/voq_top_tb.sv	2026-12-21 17:42:05.805547271 +0000
@@ -793,11 +793,7 @@
       allow_okay = 1'b0;
       allow_error = 1'b1;
     end else if (region == 0) begin
-      bit [13:0] offset = addr[13:0];
-      if (offset <= 14'h010 || (offset >= 14'h020 && offset <= 14'h058) || (offset >= 14'h100 && offset <= 14'h1FC))
-        mapped = 1'b1;
-      read_only = !(offset == 14'h004 || (offset >= 14'h040 && offset <= 14'h058));
-      if (!mapped || (write && read_only)) begin
+      if (model.top_error(addr[13:0], write)) begin
         allow_okay = 1'b0;
         allow_error = 1'b1;
       end
@@ -1844,7 +1840,7 @@
     fabric_reset_pulse(16, 0.7, 0.5);
     if (decisions_seen() <= decisions) mismatch("no decision during a fabric reset in mid-traffic");
     reg_read(18'h00000, data, EXPECT_OKAY);
-    expect_value("ID after a fabric reset in mid-traffic", data, 32'h564F_5101);
+    expect_value("ID after a fabric reset in mid-traffic", data, 32'h564F_5102);
 
     phase = "R4 fabric reset mid-access";
     for (int iteration = 0; iteration < 16; iteration++) begin
@@ -1961,7 +1957,7 @@
     expect_value("CONG_THRESH[7] written after the fabric reset", data, 32'h0000_8AB0);
     reg_read(pipe_addr(5, 2 * 33), data, EXPECT_OKAY);
     reg_read(18'h00000, data, EXPECT_OKAY);
-    expect_value("ID after the fabric reset", data, 32'h564F_5101);
+    expect_value("ID after the fabric reset", data, 32'h564F_5102);
     rotate_count[0] = 0;
     cycles(40);
     expect_value("fabric_clk edges checked after an edge in reset", reset_edges_checked, reset_low_edges);
@@ -2430,7 +2426,7 @@
 
     phase = "top registers";
     reg_read(18'h00000, data);
-    expect_value("ID", data, 32'h564F_5101);
+    expect_value("ID", data, 32'h564F_5102);
     reg_read(18'h00004, data);
     reg_read(18'h00008, data);
     reg_read(18'h0000C, data);
@@ -2467,7 +2463,7 @@
       reg_read(read_only[i], data);
     end
     foreach (unmapped[i]) begin
-      access(1'b0, unmapped[i], 32'd0, EXPECT_ERROR, result, data);
+      access(1'b0, unmapped[i], 32'd0, EXPECT_MODEL, result, data);
       access(1'b1, unmapped[i], 32'h1, EXPECT_ERROR, result, data);
     end
     for (int size = 0; size < 8; size++)
@@ -3085,6 +3081,192 @@
     wait_quiet();
   endtask
 
+  // METAL1: ID AND UNMAPPED TOP OFFSETS
+  bit          burst_write [$];
+  bit [17:0]   burst_addr [$];
+  bit [31:0]   burst_wdata [$];
+
+  function automatic void burst_add(bit write, bit [17:0] addr, bit [31:0] wdata);
+    burst_write.push_back(write);
+    burst_addr.push_back(addr);
+    burst_wdata.push_back(wdata);
+  endfunction
+
+  // Top-register transfers with every address phase beside the data phase before it, the second cycle of an
+  // ERROR included, as AHB-Lite allows. The server is bypassed, so this runs only while it is idle and the
+  // block is quiet.
+  task automatic back_to_back();
+    int waited;
+    bit error_first;
+    bit error_wanted;
+    string text;
+    wait (ahb_served == ahb_issued);
+    @(negedge fabric_clk);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = burst_addr[0];
+    ahb_hwrite = burst_write[0];
+    ahb_hsize = 3'd2;
+    for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT; waited++) @(negedge fabric_clk);
+
+    foreach (burst_addr[i]) begin
+      @(negedge fabric_clk);
+      ahb_hwdata = burst_wdata[i];
+      if (i + 1 < burst_addr.size()) begin
+        ahb_haddr = burst_addr[i + 1];
+        ahb_hwrite = burst_write[i + 1];
+      end else begin
+        bus_idle();
+      end
+      text = $sformatf("AHB %s 0x%05h, transfer %0d back to back", burst_write[i] ? "write" : "read", burst_addr[i], i);
+      error_first = 1'b0;
+      for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT; waited++) begin
+        if (error_first) mismatch($sformatf("%s: first ERROR cycle not followed by the second", text));
+        error_first = ahb_hresp === 1'b1;
+        @(negedge fabric_clk);
+      end
+      ahb_accesses++;
+      if (ahb_hreadyout !== 1'b1) begin
+        mismatch($sformatf("%s: no response", text));
+        break;
+      end
+      error_wanted = model.top_error(burst_addr[i][13:0], burst_write[i]);
+      if (ahb_hresp === 1'b1) begin
+        ahb_errors_seen++;
+        if (!error_first) mismatch($sformatf("%s: ERROR response in a single cycle", text));
+        if (!error_wanted) mismatch($sformatf("%s: ERROR where OKAY was expected", text));
+      end else if (error_wanted) begin
+        mismatch($sformatf("%s: OKAY where ERROR was expected", text));
+      end else if (burst_write[i]) begin
+        model.write_top_register(burst_addr[i][13:0], burst_wdata[i]);
+      end else begin
+        expect_value(text, ahb_hrdata, model.top_register(burst_addr[i][13:0]));
+      end
+    end
+    bus_idle();
+    burst_write.delete();
+    burst_addr.delete();
+    burst_wdata.delete();
+    @(posedge fabric_clk);
+  endtask
+
+  task automatic check_writable(string what, bit [31:0] buf_size, bit [31:0] thresholds [8]);
+    bit [31:0] data;
+    reg_read(18'h00004, data);
+    expect_value($sformatf("BUF_SIZE %s", what), data, buf_size);
+    for (int i = 1; i <= 7; i++) begin
+      reg_read(18'h00040 + 4 * (i - 1), data);
+      expect_value($sformatf("CONG_THRESH[%0d] %s", i, what), data, thresholds[i]);
+    end
+  endtask
+
+  task automatic test_metal1();
+    bit [31:0] data;
+    bit [31:0] first_data;
+    bit [31:0] thresholds [8];
+    int result;
+    int first_result;
+    int polls;
+    int low_mark;
+    int checked_mark;
+    bit [17:0] unmapped [] = '{18'h00014, 18'h0005C, 18'h000FC, 18'h00200, 18'h03FFC};
+    real assert_delays [4] = '{0.1, 0.8, 1.2, 1.9};
+    real release_delays [4] = '{0.1, 0.35, 0.6, 0.9};
+    bring_up();
+
+    phase = "metal1 ID";
+    reg_read(18'h00000, data);
+    expect_value("ID", data, 32'h564F_5102);
+
+    // Values that a write landing on a writable register would change. Each group starts with a read of the
+    // ID, so that stale read data cannot pass as zero.
+    phase = "metal1 unmapped offsets back to back";
+    reg_write(18'h00004, 32'h0012_3456);
+    for (int i = 1; i <= 7; i++) begin
+      thresholds[i] = 32'h0000_7100 + i;
+      set_thresh(i, thresholds[i]);
+    end
+    foreach (unmapped[i]) begin
+      bit [17:0] below = unmapped[i] - 18'd4;
+      bit [17:0] above = {4'd0, 14'(unmapped[i] + 18'd4)};
+      burst_add(1'b0, 18'h00000, 32'd0);
+      burst_add(1'b0, unmapped[i], 32'd0);
+      burst_add(1'b1, unmapped[i], 32'h00FF_F000 + i);
+      burst_add(1'b0, unmapped[i], 32'd0);
+      burst_add(1'b0, below, 32'd0);
+      burst_add(1'b0, above, 32'd0);
+    end
+    burst_add(1'b1, 18'h00004, 32'h0015_5555);
+    burst_add(1'b0, 18'h00014, 32'd0);
+    burst_add(1'b0, 18'h00004, 32'd0);
+    back_to_back();
+    check_writable("after unmapped writes back to back", 32'h0015_5555, thresholds);
+
+    phase = "metal1 unmapped offsets one at a time";
+    foreach (unmapped[i]) begin
+      reg_read(18'h00000, data);
+      access(1'b0, unmapped[i], 32'd0, EXPECT_OKAY, result, data);
+      expect_value($sformatf("read of unmapped 0x%05h", unmapped[i]), data, 0);
+      access(1'b1, unmapped[i], 32'h00FF_F100 + i, EXPECT_ERROR, result, data);
+    end
+    check_writable("after unmapped writes", 32'h0015_5555, thresholds);
+
+    // An address phase at the first edge after a fabric reset is served exactly once. The ID read ahead of each
+    // reset leaves read data that is not zero.
+    phase = "metal1 unmapped offset after a fabric reset";
+    low_mark = reset_low_edges;
+    checked_mark = reset_edges_checked;
+    reset_watch = 1'b1;
+    for (int iteration = 0; iteration < 4; iteration++) begin
+      bit write = iteration[0];
+      bit [17:0] target = unmapped[iteration + 1];
+      reg_read(18'h00000, data);
+      fabric_reset_pulse(1 + iteration, assert_delays[iteration], release_delays[iteration], 1'b1, 18'h00050,
+                         32'h0000_8300 + iteration);
+      access(write, target, 32'h00FF_F200 + iteration, write ? EXPECT_ERROR : EXPECT_OKAY, result, data);
+      expect_first_edge($sformatf("unmapped 0x%05h", target), write, target);
+      if (!write)
+        expect_value($sformatf("read of unmapped 0x%05h in the first cycle after a fabric reset", target), data, 0);
+    end
+    check_writable("after fabric resets", 32'h0015_5555, thresholds);
+
+    // A fabric reset in the middle of an unmapped write, and an unmapped read at the first edge after it
+    fork
+      access(1'b1, 18'h0005C, 32'h00FF_F300, EXPECT_MODEL, first_result, first_data);
+      begin
+        repeat (3) @(negedge fabric_clk);
+        fabric_reset_pulse(2, 0.45, 0.35);
+        ahb_next_immediate = 1'b1;
+        access(1'b0, 18'h00014, 32'd0, EXPECT_OKAY, result, data);
+        expect_first_edge("unmapped read behind an interrupted write", 1'b0, 18'h00014);
+        expect_value("unmapped read behind an interrupted write", data, 0);
+      end
+    join
+    check_writable("after an interrupted unmapped write", 32'h0015_5555, thresholds);
+    expect_value("fabric_clk edges checked after an edge in reset", reset_edges_checked - checked_mark,
+                 reset_low_edges - low_mark);
+    reset_watch = 1'b0;
+
+    // A core reset refuses every access until the stretched reset has been seen to end, unmapped reads included
+    phase = "metal1 unmapped offset after a core reset";
+    for (int i = 1; i <= 7; i++) thresholds[i] = 32'h0000_8000;
+    for (int write = 0; write < 2; write++) begin
+      core_reset_pulse(8);
+      ahb_next_immediate = 1'b1;
+      access(write[0], 18'h00014, 32'h00FF_F400, EXPECT_ERROR, result, data);
+      polls = 0;
+      do begin
+        access(1'b0, 18'h0005C, 32'd0, EXPECT_MODEL, result, data);
+        polls++;
+      end while (result != RESULT_OKAY && polls < 40);
+      expect_value("unmapped read once the core reset has been seen to end", result, RESULT_OKAY);
+      expect_value("unmapped read data after a core reset", data, 0);
+      access(1'b1, 18'h0005C, 32'h00FF_F500, EXPECT_ERROR, result, data);
+      check_writable("after a core reset", 32'h0020_0000, thresholds);
+      wait_ready();
+    end
+  endtask
+
   // WATCHDOG
   initial begin
     real limit_us;
@@ -3215,6 +3397,7 @@
         "lfsr":           test_lfsr();
         "ecn_congestion": test_ecn_congestion();
         "ecn_registers":  test_ecn_registers();
+        "metal1":         test_metal1();
         default: mismatch($sformatf("unknown test %s", names[n]));
       endcase
       wait_quiet();
