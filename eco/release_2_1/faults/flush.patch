diff -ruN a/rtl/vlift.sv b/rtl/vlift.sv
--- a/rtl/vlift.sv
+++ b/rtl/vlift.sv
@@ -94,7 +94,7 @@
   assign move = ~vs_valid | vs_ready;
   assign hv_ready = ready_enable & move & ~flushing;
   assign accept = hv_valid & hv_ready;
-  assign issue_flush = ready_enable & move & flushing & ~draining;
+  assign issue_flush = ready_enable & move & flushing;
   assign load_a = accept | issue_flush;
   assign frame_start = accept & ~hv_abort & hv_precinct_first & hv_first & (hv_comp == 2'd0);
   assign pass_end = accept & ~hv_abort & hv_precinct_last & hv_last & (hv_comp == 2'd2);
