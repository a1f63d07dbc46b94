diff --git a/rtl/event_sender.sv b/rtl/event_sender.sv
index 10e09e6..8435f18 100644
--- a/rtl/event_sender.sv
+++ b/rtl/event_sender.sv
@@ -5,6 +5,7 @@ module event_sender (
   input  logic       sof_accepted,
   input  logic       order_error,
   input  logic       size_error,
+  input  logic       frame_start,
   input  logic       frame_done,
   input  logic       busy,
   input  logic       config_seq,
@@ -14,7 +15,7 @@ module event_sender (
   output logic       flush_ack,
 
   output logic       request,
-  output logic [3:0] flags,
+  output logic [4:0] flags,
   output logic       flags_seq,
   output logic       idle,
   output logic       busy_level,
@@ -22,8 +23,8 @@ module event_sender (
 );
 
   logic       ack_synced;
-  logic [3:0] raised;
-  logic [3:0] held;
+  logic [4:0] raised;
+  logic [4:0] held;
   logic       channel_free;
   logic       send;
 
@@ -43,8 +44,8 @@ module event_sender (
     .q     (ack_synced)
   );
 
-  // flag order: latched, size error, order error, frame done
-  assign raised = {sof_accepted, size_error, order_error, frame_done};
+  // flag order: frame start, latched, size error, order error, frame done
+  assign raised = {frame_start, sof_accepted, size_error, order_error, frame_done};
 
   assign channel_free = ~request & ~ack_synced;
   assign send         = channel_free & (|held);
diff --git a/rtl/neenah_idwt.sv b/rtl/neenah_idwt.sv
index a00604c..3d35699 100644
--- a/rtl/neenah_idwt.sv
+++ b/rtl/neenah_idwt.sv
@@ -49,6 +49,7 @@ module neenah_idwt #(
   logic sof_accepted;
   logic order_error;
   logic size_error;
+  logic frame_start;
   logic frame_done;
   logic hsynth_busy;
   logic vlift_busy;
@@ -157,6 +158,7 @@ module neenah_idwt #(
     .frame_seq    (frame_seq),
     .order_error  (order_error),
     .size_error   (size_error),
+    .frame_start  (frame_start),
     .frame_done   (frame_done),
     .busy         (busy)
   );
@@ -311,6 +313,7 @@ module neenah_idwt #(
     .vid_tdata       (vid_tdata),
     .vid_tuser       (vid_tuser),
     .vid_tlast       (vid_tlast),
+    .frame_start     (frame_start),
     .frame_done      (frame_done),
     .busy            (raster_busy),
     .line_ready      (line_ready),
diff --git a/rtl/raster.sv b/rtl/raster.sv
index c366a06..e40eecd 100644
--- a/rtl/raster.sv
+++ b/rtl/raster.sv
@@ -8,6 +8,7 @@ module raster (
   output logic [63:0] vid_tdata,
   output logic        vid_tuser,
   output logic        vid_tlast,
+  output logic        frame_start,
   output logic        frame_done,
   output logic        busy,
 
@@ -136,6 +137,7 @@ module raster (
       in_flight    <= 3'd0;
       read_stop    <= 1'b0;
       line_request <= 1'b0;
+      frame_start  <= 1'b0;
       frame_done   <= 1'b0;
     end else begin
       if (port_take) begin
@@ -151,6 +153,7 @@ module raster (
       in_flight    <= flight_next;
       read_stop    <= {1'b0, count_next} + {1'b0, flight_next} >= 4'(Depth);
       line_request <= line_ready & ({1'b0, count_next} + {1'b0, flight_next} < 4'(Depth));
+      frame_start  <= transfer & port_tuser;
       frame_done   <= transfer & port_tlast & port_frame_end;
     end
   end
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 271b82c..daf1f1e 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -28,6 +28,7 @@ module regs #(
   input  logic        frame_seq,
   input  logic        order_error,
   input  logic        size_error,
+  input  logic        frame_start,
   input  logic        frame_done,
   input  logic        busy
 );
@@ -61,11 +62,11 @@ module regs #(
   logic [10:0] size_width;
   logic [11:0] size_height;
   logic [1:0]  format;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic [15:0] frame_count;
-  logic [2:0]  irq_clear;
-  logic [2:0]  irq_raised;
+  logic [3:0]  irq_clear;
+  logic [3:0]  irq_raised;
   logic        pending;
 
   logic        snapshot_request;
@@ -83,7 +84,7 @@ module regs #(
   logic        event_request_synced;
   logic        event_ack;
   logic        event_accept;
-  logic [3:0]  event_flags;
+  logic [4:0]  event_flags;
   logic        event_seq;
   logic        events_idle;
   logic        busy_level;
@@ -117,7 +118,7 @@ module regs #(
     case (register_index)
       ID: begin
         read_value[31:16] = 16'h4944;
-        read_value[15:8]  = 8'h01;
+        read_value[15:8]  = 8'h02;
         read_value[7:0]   = 8'(LANES);
       end
       CTRL: begin
@@ -137,10 +138,10 @@ module regs #(
         read_value[31:16] = frame_count;
       end
       IRQ_STATUS: begin
-        read_value[2:0] = irq_status;
+        read_value[3:0] = irq_status;
       end
       IRQ_ENABLE: begin
-        read_value[2:0] = irq_enable;
+        read_value[3:0] = irq_enable;
       end
       default: begin
         read_value = '0;
@@ -192,7 +193,7 @@ module regs #(
         format <= apb_pwdata[1:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= apb_pwdata[2:0];
+        irq_enable <= apb_pwdata[3:0];
       end
     end
   end
@@ -216,8 +217,8 @@ module regs #(
 
   // interrupts
   // a new event wins over a clear of the same bit in the same cycle
-  assign irq_clear  = write_irq_status ? apb_pwdata[2:0] : 3'd0;
-  assign irq_raised = event_accept ? event_flags[2:0] : 3'd0;
+  assign irq_clear  = write_irq_status ? apb_pwdata[3:0] : 4'd0;
+  assign irq_raised = event_accept ? {event_flags[4], event_flags[2:0]} : 4'd0;
 
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
@@ -348,6 +349,7 @@ module regs #(
     .sof_accepted  (sof_accepted),
     .order_error   (order_error),
     .size_error    (size_error),
+    .frame_start   (frame_start),
     .frame_done    (frame_done),
     .busy          (busy),
     .config_seq    (frame_seq),
