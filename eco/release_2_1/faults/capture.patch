diff -ruN a/rtl/ihp/sram_1024x64.sv b/rtl/ihp/sram_1024x64.sv
--- a/rtl/ihp/sram_1024x64.sv
+++ b/rtl/ihp/sram_1024x64.sv
@@ -59,7 +59,7 @@
       capture_load <= 1'b0;
     end else begin
       read_done    <= reading;
-      capture_load <= read_done;
+      capture_load <= reading;
     end
   end
 
