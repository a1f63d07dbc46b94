--- a/rtl/hsynth_align.sv
+++ b/rtl/hsynth_align.sv
@@ -42,10 +42,11 @@
   logic [31:0]               pair_high;
 
   hsynth_buffer #(
-    .DEPTH (DEPTH),
-    .GROUP (GROUP),
-    .SHIFT (1),
-    .READS (2)
+    .DEPTH     (DEPTH),
+    .GROUP     (GROUP),
+    .SHIFT     (1),
+    .READS     (2),
+    .ISOLATION (2)
   ) u_low_queue (
     .clk          (clk),
     .scan_en      (scan_en),
@@ -57,10 +58,11 @@
   );
 
   hsynth_buffer #(
-    .DEPTH (DEPTH),
-    .GROUP (GROUP),
-    .SHIFT (1),
-    .READS (2)
+    .DEPTH     (DEPTH),
+    .GROUP     (GROUP),
+    .SHIFT     (1),
+    .READS     (2),
+    .ISOLATION (2)
   ) u_high_queue (
     .clk          (clk),
     .scan_en      (scan_en),
--- a/rtl/hsynth_buffer.sv
+++ b/rtl/hsynth_buffer.sv
@@ -2,7 +2,9 @@
   parameter int DEPTH = 32,
   parameter int GROUP = 8,
   parameter int SHIFT = 1,
-  parameter int READS = 4
+  parameter int READS = 4,
+  // write data isolation: 0 none, 1 at the write input, 2 for each group
+  parameter int ISOLATION = 0
 ) (
   input  logic                              clk,
   input  logic                              scan_en,
@@ -17,22 +19,68 @@
   localparam int SLOTS  = DEPTH / READS;
 
   logic [DEPTH-1:0][15:0] sample;
+  logic [GROUPS-1:0] group_enable;
   logic [GROUPS-1:0] group_clk;
+  logic [GROUPS-1:0][GROUP*16-1:0] group_data;
 
   // a group holds positions SHIFT early, so entry e takes write sample (e + SHIFT) mod GROUP
   for (genvar g = 0; g < GROUPS; g++) begin : gen_group
+    assign group_enable[g] = write_enable && write_group == g;
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (write_enable && write_group == g),
+      .enable      (group_enable[g]),
       .test_enable (scan_en),
       .gated_clk   (group_clk[g])
     );
   end
 
+  // write data isolation
+  if (ISOLATION == 2) begin : gen_group_isolation
+    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
+      data_gate #(
+        .WIDTH (GROUP*16)
+      ) u_isolate (
+        .enable   (group_enable[g]),
+        .data_in  (write_data),
+        .data_out (group_data[g])
+      );
+
+      // case equality, so that data not yet written (unknown in four-state simulation) still compares
+      always_ff @(posedge clk) begin
+        assert (group_data[g] === (group_enable[g] ? write_data : '0))
+          else $error("hsynth buffer: write data of group %0d does not follow its clock gate", g);
+      end
+    end
+  end else if (ISOLATION == 1) begin : gen_write_isolation
+    logic [GROUP*16-1:0] isolated_data;
+
+    data_gate #(
+      .WIDTH (GROUP*16)
+    ) u_isolate (
+      .enable   (write_enable),
+      .data_in  (write_data),
+      .data_out (isolated_data)
+    );
+
+    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
+      assign group_data[g] = isolated_data;
+    end
+
+    always_ff @(posedge clk) begin
+      assert (isolated_data === ((group_enable != '0) ? write_data : '0))
+        else $error("hsynth buffer: write data does not follow the group clock gates");
+    end
+  end else begin : gen_direct
+    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
+      assign group_data[g] = write_data;
+    end
+  end
+
   for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
     localparam int POSITION = (e + SHIFT) % DEPTH;
     always_ff @(posedge group_clk[POSITION / GROUP]) begin
-      sample[e] <= write_data[(POSITION % GROUP)*16 +: 16];
+      sample[e] <= group_data[POSITION / GROUP][(POSITION % GROUP)*16 +: 16];
     end
   end
 
--- a/rtl/hsynth_lanes.sv
+++ b/rtl/hsynth_lanes.sv
@@ -411,10 +411,11 @@
   // level buffers take the outputs of the level below them
   for (genvar c = 0; c < 4; c++) begin : gen_level_buffer
     hsynth_buffer #(
-      .DEPTH (LEVEL_DEPTH),
-      .GROUP (2 * LANES),
-      .SHIFT (1),
-      .READS (LANES)
+      .DEPTH     (LEVEL_DEPTH),
+      .GROUP     (2 * LANES),
+      .SHIFT     (1),
+      .READS     (LANES),
+      .ISOLATION (1)
     ) u_buffer (
       .clk          (clk),
       .scan_en      (scan_en),
@@ -427,10 +428,11 @@
   end
 
   hsynth_buffer #(
-    .DEPTH (LL5_DEPTH),
-    .GROUP (4),
-    .SHIFT (0),
-    .READS (LANES)
+    .DEPTH     (LL5_DEPTH),
+    .GROUP     (4),
+    .SHIFT     (0),
+    .READS     (LANES),
+    .ISOLATION (1)
   ) u_ll5_buffer (
     .clk          (clk),
     .scan_en      (scan_en),
@@ -442,10 +444,11 @@
   );
 
   hsynth_buffer #(
-    .DEPTH (L1_DEPTH),
-    .GROUP (4),
-    .SHIFT (0),
-    .READS (LANES)
+    .DEPTH     (L1_DEPTH),
+    .GROUP     (4),
+    .SHIFT     (0),
+    .READS     (LANES),
+    .ISOLATION (1)
   ) u_l1_buffer (
     .clk          (clk),
     .scan_en      (scan_en),
--- a/rtl/ihp/data_gate.sv
+++ b/rtl/ihp/data_gate.sv
@@ -0,0 +1,17 @@
+module data_gate #(
+  parameter int WIDTH = 1
+) (
+  input  logic             enable,
+  input  logic [WIDTH-1:0] data_in,
+  output logic [WIDTH-1:0] data_out
+);
+
+  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
+    sg13g2_and2_1 u_cell (
+      .A (data_in[i]),
+      .B (enable),
+      .X (data_out[i])
+    );
+  end
+
+endmodule
--- a/rtl/linemem.sv
+++ b/rtl/linemem.sv
@@ -39,6 +39,7 @@
       logic [8:0] read_row;
       logic [8:0] queue_row;
       logic [63:0] data_in;
+      logic [63:0] isolated_data;
       logic [63:0] data_out;
       logic       take_read;
       logic       take_queue;
@@ -109,8 +110,16 @@
         .gated_clk   (data_clock)
       );
 
+      data_gate #(
+        .WIDTH (64)
+      ) u_isolate (
+        .enable   (write_request[i]),
+        .data_in  (write_data),
+        .data_out (isolated_data)
+      );
+
       always_ff @(posedge data_clock) begin
-        data_in <= write_data;
+        data_in <= isolated_data;
       end
 
       // queued write address
@@ -162,6 +171,8 @@
           assert (!(read_enable && move && write_request[i] && write_address[10:2] == address))
             else $error("line memory bank %0d read of row %0d ahead of its write", i, address);
         end
+        assert (isolated_data === (write_request[i] ? write_data : 64'd0))
+          else $error("line memory bank %0d write data does not follow its clock gate", i);
       end
     end
   endgenerate
--- a/rtl/raster.sv
+++ b/rtl/raster.sv
@@ -78,18 +78,26 @@
   // the late vid_tready only enables the load, it does not steer the data
   assign port_next = (fifo_count != 3'd0) ? fifo_head : arriving;
 
+  // entry input isolation
+  logic [Depth-1:0] entry_enable;
+  logic [62:0]      entry_data;
+
+  // unlike the port register, the entry data now waits for the late vid_tready through this select
+  data_gate #(.WIDTH(63)) u_isolate (.enable(|entry_enable), .data_in(arriving), .data_out(entry_data));
+
   for (genvar e = 0; e < Depth; e++) begin : entry
     logic entry_load;
     logic entry_clk;
 
-    assign entry_load = fifo_push & (fifo_write == 3'(e));
+    assign entry_load      = fifo_push & (fifo_write == 3'(e));
+    assign entry_enable[e] = entry_load;
 
     clock_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));
 
     logic [62:0] value;
 
     always_ff @(posedge entry_clk) begin
-      value <= arriving;
+      value <= entry_data;
     end
 
     assign fifo_entry[e] = value;
@@ -222,4 +230,9 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    assert (entry_data === ((entry_enable != '0) ? arriving : 63'd0))
+      else $error("raster: entry input does not follow the entry clock gates");
+  end
+
 endmodule
--- a/rtl/sky130/data_gate.sv
+++ b/rtl/sky130/data_gate.sv
@@ -0,0 +1,17 @@
+module data_gate #(
+  parameter int WIDTH = 1
+) (
+  input  logic             enable,
+  input  logic [WIDTH-1:0] data_in,
+  output logic [WIDTH-1:0] data_out
+);
+
+  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
+    sky130_fd_sc_hd__and2_1 u_cell (
+      .A (data_in[i]),
+      .B (enable),
+      .X (data_out[i])
+    );
+  end
+
+endmodule
--- a/rtl/strip_queue.sv
+++ b/rtl/strip_queue.sv
@@ -106,15 +106,23 @@
   clock_gate u_entry_0_gate (.clk(clk), .enable(load_0), .test_enable(scan_en), .gated_clk(clk_0));
   clock_gate u_entry_1_gate (.clk(clk), .enable(load_1), .test_enable(scan_en), .gated_clk(clk_1));
 
+  // entry data isolation
+  // the entry data now waits for the push decision through the selects
+  logic [59:0] isolated_data_0;
+  logic [59:0] isolated_data_1;
+
+  data_gate #(.WIDTH(60)) u_isolate_0 (.enable(load_0), .data_in(next_data_0), .data_out(isolated_data_0));
+  data_gate #(.WIDTH(60)) u_isolate_1 (.enable(load_1), .data_in(next_data_1), .data_out(isolated_data_1));
+
   always_ff @(posedge clk_0) begin
     row_0  <= next_row_0;
-    data_0 <= next_data_0;
+    data_0 <= isolated_data_0;
     tag_0  <= next_tag_0;
   end
 
   always_ff @(posedge clk_1) begin
     row_1  <= next_row_1;
-    data_1 <= next_data_1;
+    data_1 <= isolated_data_1;
     tag_1  <= push_tag;
   end
 
@@ -143,4 +151,11 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    assert (isolated_data_0 === (load_0 ? next_data_0 : 60'd0))
+      else $error("strip: entry 0 data does not follow its clock gate");
+    assert (isolated_data_1 === (load_1 ? next_data_1 : 60'd0))
+      else $error("strip: entry 1 data does not follow its clock gate");
+  end
+
 endmodule
