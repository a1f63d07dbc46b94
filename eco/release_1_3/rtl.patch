--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -118,7 +118,7 @@
     case (register_index)
       ID: begin
         read_value[31:16] = 16'h4944;
-        read_value[15:8]  = 8'h02;
+        read_value[15:8]  = 8'h03;
         read_value[7:0]   = 8'(LANES);
       end
       CTRL: begin
