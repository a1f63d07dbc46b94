diff -ruN a/rtl/strip_read.sv b/rtl/strip_read.sv
--- a/rtl/strip_read.sv
+++ b/rtl/strip_read.sv
@@ -174,7 +174,7 @@
 
   // The last beat lets the next line start in the next cycle only if it reads
   // none of the banks of that line's first beat.
-  assign finishing = active & read_issue & (remaining == 11'd1) & ((line_next & 5'b01101) == 5'd0);
+  assign finishing = active & read_issue & (remaining == 11'd1);
 
   // sequencer registers
   logic count_clk;
