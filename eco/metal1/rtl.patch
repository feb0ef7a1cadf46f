diff -ruN a/rtl/top/voq_register_block.v b/rtl/top/voq_register_block.v
--- a/rtl/top/voq_register_block.v	2026-12-21 17:03:44.521924034 +0000
+++ b/rtl/top/voq_register_block.v	2026-12-21 17:03:44.669987859 +0000
@@ -39,7 +39,7 @@
   localparam [2:0] ACK    = 3'd4;
   localparam [2:0] FETCH  = 3'd5;
 
-  localparam [31:0] ID_VALUE = 32'h564F5101;
+  localparam [31:0] ID_VALUE = 32'h564F5102;
 
   // REQUEST SYNCHRONIZER
   wire request_seen;
@@ -111,9 +111,8 @@
   wire       is_init_status = reg_addr == 12'd4;
   wire       is_threshold = word_low && reg_addr[6:3] == 4'd2 && reg_addr[2:0] != 3'd7;
   wire       is_balance = word_low && reg_addr[6];
-  wire       top_mapped = is_id | is_buf_size | is_hub_status | is_init_status | is_threshold | is_balance;
   wire       top_writable = is_buf_size | is_threshold;
-  wire       top_error = ~top_mapped | (reg_write & ~top_writable);
+  wire       top_error = reg_write & ~top_writable;
   wire [31:0] top_rdata;
   wire [127:0] threshold_table;
   wire [15:0] threshold_word;
