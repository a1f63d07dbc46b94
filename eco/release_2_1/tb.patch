diff -ruN a/tb/neenah_idwt_tb.sv b/tb/neenah_idwt_tb.sv
--- a/tb/neenah_idwt_tb.sv
+++ b/tb/neenah_idwt_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [31:0] IRQ_FRAME_START = 32'h8;
   localparam logic [31:0] IRQ_ALL        = 32'hF;
 
-  localparam logic [31:0] ID_VALUE = 32'h4944_0404;
+  localparam logic [31:0] ID_VALUE = 32'h4944_0504;
 
   localparam int EXACT   = 0;
   localparam int ABORTED = 1;
@@ -1152,8 +1152,8 @@
     end
     run_start_cycle = cycle;
     apb_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h4944_04) begin
-      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x04", id));
+    if (id[31:8] !== 24'h4944_05) begin
+      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x05", id));
     end
     lanes = int'(id[7:0]);
     if (lanes != 3 && lanes != 4) begin
