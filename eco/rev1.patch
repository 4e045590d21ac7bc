--- a/model/packets.py
+++ b/model/packets.py
@@ -10,8 +10,8 @@
 TYPE_INTER = 8
 TYPE_RESULT = 9
 
-# Revision field of the result record: 0 in release 1.0
-UNIT_REVISION = 0
+# Revision field of the result record: 1 in revision 1
+UNIT_REVISION = 1
 
 SIZE_CODES = {8: 0, 16: 1, 32: 2}
 SIZE_OF_CODE = {code: size for size, code in SIZE_CODES.items()}
--- a/rtl/msu_rank.sv
+++ b/rtl/msu_rank.sv
@@ -25,6 +25,7 @@
 
   localparam logic [3:0] RESULT_TYPE = 4'd9;
   localparam logic [2:0] LAST_PASS   = 3'd4;
+  localparam logic [3:0] REVISION    = 4'd1;
 
   typedef struct packed {
     logic [15:0] tag;
@@ -341,7 +342,7 @@
     if (pop) begin
       res_data_q <= {7'd0, head.wedge_cost, 7'd0, head.mode_cost};
     end else if (load_first) begin
-      res_data_q <= {RESULT_TYPE, 36'd0, head.wedge, head.mode, head.size, head.tag};
+      res_data_q <= {RESULT_TYPE, 32'd0, REVISION, head.wedge, head.mode, head.size, head.tag};
     end
   end
 
--- a/tb/currant_msu_tb_pkg.sv
+++ b/tb/currant_msu_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam logic [3:0] TYPE_RESULT = 4'd9;
 
   // Revision of the unit in beat 0 of every result record
-  localparam logic [3:0] UNIT_REVISION = 4'd0;
+  localparam logic [3:0] UNIT_REVISION = 4'd1;
 
   localparam int CASE_DEPTH = 16384;
   localparam int MAX_BLOCKS = 1024;
