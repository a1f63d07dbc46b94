diff -ruN a/rtl/hsynth.sv b/rtl/hsynth.sv
--- a/rtl/hsynth.sv
+++ b/rtl/hsynth.sv
@@ -109,6 +109,7 @@
   logic [8:0]  expect_index;
   logic        expect_last;
   logic        expect_comp_first;
+  logic        expect_comp_last;
   logic        expect_frame_last;
   logic        tags_match;
   logic        opening_tags;
@@ -283,6 +284,7 @@
     .expect_index      (expect_index),
     .expect_last       (expect_last),
     .expect_comp_first (expect_comp_first),
+    .expect_comp_last  (expect_comp_last),
     .expect_frame_last (expect_frame_last)
   );
 
@@ -325,6 +327,43 @@
   logic [1:0]  lane_comp;
   logic        lane_comp_first;
   logic [63:0] lane_data;
+  logic        gearbox_holding;
+  logic        lanes_holding;
+  logic        lanes_precinct_held;
+  logic        lanes_tails_pending;
+  logic        precinct_issue;
+
+  // an abort clears the lanes only once the precinct whose beats were all
+  // taken has issued every op, because its last ops can still wait in the
+  // gearbox, the held op or the tail ops when the wrong beat arrives
+  logic precinct_ended;
+  logic earlier_work;
+  logic finishing;
+  logic lanes_clear;
+
+  assign earlier_work = precinct_ended
+                        && (lanes_tails_pending || (!lanes_precinct_held && (lanes_holding || gearbox_holding)));
+  assign lanes_clear  = frame_start || ((abort || finishing) && !earlier_work);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      precinct_ended <= 1'b0;
+      finishing      <= 1'b0;
+    end else begin
+      if (frame_start) begin
+        precinct_ended <= 1'b0;
+      end else if (expect_take && expect_comp == 2'd2 && expect_comp_last) begin
+        precinct_ended <= 1'b1;
+      end else if (precinct_issue) begin
+        precinct_ended <= 1'b0;
+      end
+      if (abort && earlier_work) begin
+        finishing <= 1'b1;
+      end else if (!earlier_work) begin
+        finishing <= 1'b0;
+      end
+    end
+  end
 
   hsynth_gearbox #(
     .LANES (LANES)
@@ -332,7 +371,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
-    .clear           (frame_start || abort),
+    .clear           (lanes_clear),
     .luma_size       (luma_size),
     .chroma_size     (chroma_size),
     .beat_valid      (op_valid),
@@ -354,7 +393,8 @@
     .op_tail         (lane_tail),
     .op_comp         (lane_comp),
     .op_comp_first   (lane_comp_first),
-    .op_data         (lane_data)
+    .op_data         (lane_data),
+    .holding         (gearbox_holding)
   );
 
   hsynth_lanes #(
@@ -363,7 +403,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
-    .clear          (frame_start || abort),
+    .clear          (lanes_clear),
     .hold           (settling),
     .op_valid       (lane_valid),
     .op_ready       (lane_ready),
@@ -385,7 +425,11 @@
     .out_index      (out_index),
     .out_done       (out_done),
     .out_data       (out_data),
-    .empty          (lanes_empty)
+    .empty          (lanes_empty),
+    .holding        (lanes_holding),
+    .precinct_held  (lanes_precinct_held),
+    .tails_pending  (lanes_tails_pending),
+    .precinct_issue (precinct_issue)
   );
 
   hsynth_align #(
@@ -396,7 +440,7 @@
     .scan_en           (scan_en),
     .clear             (frame_start),
     .abort             (abort && state == RUN),
-    .drained           (lanes_empty),
+    .drained           (lanes_empty && !finishing),
     .write_low         (out_write_low),
     .write_high        (out_write_high),
     .write_index       (out_index),
diff -ruN a/rtl/hsynth_gearbox.sv b/rtl/hsynth_gearbox.sv
--- a/rtl/hsynth_gearbox.sv
+++ b/rtl/hsynth_gearbox.sv
@@ -26,7 +26,8 @@
   output logic        op_tail,
   output logic [1:0]  op_comp,
   output logic        op_comp_first,
-  output logic [63:0] op_data
+  output logic [63:0] op_data,
+  output logic        holding
 );
 
   function automatic logic [2:0] band_rest(input logic [71:0] luma, input logic [71:0] chroma, input logic [1:0] comp, input logic [2:0] filter);
@@ -54,6 +55,7 @@
     assign op_comp       = beat_comp;
     assign op_comp_first = beat_comp_first;
     assign op_data       = beat_data;
+    assign holding       = 1'b0;
 
   end else begin : gen_split
 
@@ -72,6 +74,7 @@
     logic        held_done;
 
     assign beat_ready = !held_valid || held_done;
+    assign holding    = held_valid;
     assign held_load  = beat_valid && beat_ready;
 
     clock_gate u_held_gate (
diff -ruN a/rtl/hsynth_lanes.sv b/rtl/hsynth_lanes.sv
--- a/rtl/hsynth_lanes.sv
+++ b/rtl/hsynth_lanes.sv
@@ -26,7 +26,11 @@
   output logic [9:0]             out_index,
   output logic                   out_done,
   output logic [2*LANES*16-1:0]  out_data,
-  output logic                   empty
+  output logic                   empty,
+  output logic                   holding,
+  output logic                   precinct_held,
+  output logic                   tails_pending,
+  output logic                   precinct_issue
 );
 
   localparam int CONTEXTS   = 6;
@@ -267,6 +271,15 @@
 
   assign empty = !stage1_valid && !stage2_valid;
 
+  // work left ahead of the first beat of a precinct
+  logic head_precinct_first;
+
+  assign head_precinct_first = head_fill && head_comp_first && head_comp == 2'd0;
+  assign holding             = head_valid;
+  assign precinct_held       = head_valid && head_precinct_first;
+  assign tails_pending       = |tail_pending;
+  assign precinct_issue      = head_go && head_precinct_first;
+
   // lanes
   logic [15:0] lane_low [LANES];
   logic [15:0] lane_high [LANES];
diff -ruN a/rtl/hsynth_order.sv b/rtl/hsynth_order.sv
--- a/rtl/hsynth_order.sv
+++ b/rtl/hsynth_order.sv
@@ -14,6 +14,7 @@
   output logic [8:0]  expect_index,
   output logic        expect_last,
   output logic        expect_comp_first,
+  output logic        expect_comp_last,
   output logic        expect_frame_last
 );
 
@@ -339,16 +340,16 @@
   // expected beat queue
   localparam int ENTRIES = 4;
 
-  logic [ENTRIES-1:0][16:0] entry;
+  logic [ENTRIES-1:0][17:0] entry;
   logic [1:0]  write_slot;
   logic [1:0]  read_slot;
   logic [2:0]  filled;
-  logic [16:0] pushed;
+  logic [17:0] pushed;
   logic        take;
   logic        others_done;
 
   assign others_done = &(done | (8'd1 << band));
-  assign pushed      = {band_last && others_done && frame_end, fresh, band_last, count[band], band, comp};
+  assign pushed      = {band_last && others_done, band_last && others_done && frame_end, fresh, band_last, count[band], band, comp};
   assign take        = expect_take && expect_valid;
   assign fifo_room   = filled < 3'(ENTRIES) || take;
 
@@ -392,5 +393,6 @@
   assign expect_last       = entry[read_slot][14];
   assign expect_comp_first = entry[read_slot][15];
   assign expect_frame_last = entry[read_slot][16];
+  assign expect_comp_last  = entry[read_slot][17];
 
 endmodule
diff -ruN a/rtl/ihp/sram_1024x64.sv b/rtl/ihp/sram_1024x64.sv
--- a/rtl/ihp/sram_1024x64.sv
+++ b/rtl/ihp/sram_1024x64.sv
@@ -1,27 +1,46 @@
-module sram_1024x64 (
-  input  logic        clk,
-  input  logic        scan_en,
-  input  logic        read_enable,
-  input  logic        write_enable,
-  input  logic [9:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
+module sram_1024x64 #(
+  parameter int Width = 64
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic             read_enable,
+  input  logic             write_enable,
+  input  logic [9:0]       address,
+  input  logic [63:0]      write_data,
+  output logic             capture_load,
+  output logic [Width-1:0] read_data
 );
 
-  logic access;
+  logic        access;
+  logic        reading;
+  logic        macro_clk;
+  logic        read_done;
+  logic        capture_clk;
+  logic [63:0] macro_data;
+  logic [Width-1:0] captured;
 
   // the macro stays idle during scan shift
-  assign access = (read_enable | write_enable) & ~scan_en;
+  assign access  = (read_enable | write_enable) & ~scan_en;
+  assign reading = read_enable & ~scan_en;
+
+  // outside scan shift A_CLK pulses only for an access, so the macro sees no edge in the cycle after a read
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (access),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
 
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
-    .A_CLK       (clk),
+    .A_CLK       (macro_clk),
     .A_MEN       (access),
     .A_WEN       (write_enable & ~scan_en),
-    .A_REN       (read_enable & ~scan_en),
+    .A_REN       (reading),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
-    .A_DOUT      (read_data),
+    .A_DOUT      (macro_data),
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (1'b0),
     .A_BIST_EN   (1'b0),
@@ -33,4 +52,38 @@
     .A_BIST_BM   (64'd0)
   );
 
+  // A_DOUT is captured two edges after the read, the constraints' multicycle path
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_done    <= 1'b0;
+      capture_load <= 1'b0;
+    end else begin
+      read_done    <= reading;
+      capture_load <= read_done;
+    end
+  end
+
+  clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture_load),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    captured <= macro_data[Width-1:0];
+  end
+
+  assign read_data = captured;
+
+  // two-cycle read rule
+  always_ff @(posedge clk) begin
+    if (rst_n && !scan_en) begin
+      assert (!(read_done && (read_enable || write_enable)))
+        else $error("sram: %m accessed in the cycle after a read");
+      assert (capture_load == $past(reading, 2))
+        else $error("sram: %m capture %s", capture_load ? "loads with no read two cycles before" : "missed");
+    end
+  end
+
 endmodule
diff -ruN a/rtl/linemem.sv b/rtl/linemem.sv
--- a/rtl/linemem.sv
+++ b/rtl/linemem.sv
@@ -11,6 +11,8 @@
   input  logic [11:0] write_address,
   input  logic [63:0] write_data,
 
+  input  logic        select_valid,
+  input  logic        select_pair,
   input  logic [1:0]  select_bank,
   output logic [63:0] word_first,
   output logic [63:0] word_second,
@@ -22,7 +24,8 @@
   logic [3:0]  read_request;
   logic [3:0]  write_request;
   logic [3:0]  queue_valid;
-  logic [63:0] capture [4];
+  logic [63:0] first_part [4];
+  logic [63:0] second_part [4];
 
   // second word of a flush read
   assign read_address_next = read_address + 12'd1;
@@ -32,15 +35,13 @@
       logic       read_enable;
       logic       write_enable;
       logic       queued;
-      logic [63:0] captured;
-      logic       read_pending;
-      logic       read_inflight;
       logic [9:0] address;
       logic [9:0] read_row;
       logic [9:0] queue_row;
       logic [63:0] data_in;
       logic [63:0] isolated_data;
-      logic [63:0] data_out;
+      logic [63:0] captured;
+      logic       capture_load;
       logic       take_read;
       logic       take_queue;
       logic       take_write;
@@ -49,21 +50,17 @@
       logic       address_clock;
       logic       data_clock;
       logic       queue_clock;
-      logic       capture_clock;
 
       // request decode
       assign read_request[i] = read_valid & ((read_address[1:0] == i[1:0]) | (read_pair & (read_address_next[1:0] == i[1:0])));
       assign read_row = (read_address[1:0] == i[1:0]) ? read_address[11:2] : read_address_next[11:2];
       assign write_request[i] = write_valid & (write_address[1:0] == i[1:0]);
 
-      // a read stays on the bank until the pipeline moves, so its data is
-      // captured only once every item ahead has taken its own word
-      assign read_pending = read_enable & ~move;
-
-      // reads first, then the queued write, then a new write
+      // Reads first, then the queued write, then a new write. No write is
+      // issued for the cycle after a read, which the two-cycle read keeps free.
       assign take_read = read_request[i];
-      assign take_queue = ~read_pending & ~take_read & queued;
-      assign take_write = ~read_pending & ~take_read & ~queued & write_request[i];
+      assign take_queue = ~read_enable & ~take_read & queued;
+      assign take_write = ~read_enable & ~take_read & ~queued & write_request[i];
       assign queue_write = write_request[i] & ~take_write;
       assign address_load = take_read | take_queue | take_write;
 
@@ -72,14 +69,10 @@
         if (!rst_n) begin
           read_enable <= 1'b0;
           write_enable <= 1'b0;
-          read_inflight <= 1'b0;
           queued <= 1'b0;
         end else begin
-          if (!read_pending) begin
-            read_enable <= take_read;
-          end
+          read_enable <= take_read;
           write_enable <= take_queue | take_write;
-          read_inflight <= read_enable & move;
           queued <= queue_write | (queued & ~take_queue);
         end
       end
@@ -134,29 +127,72 @@
         queue_row <= write_address[11:2];
       end
 
+      // the word is captured in the wrapper two cycles after its read
       sram_1024x64 u_sram (
         .clk          (clk),
+        .rst_n        (rst_n),
         .scan_en      (scan_en),
         .read_enable  (read_enable),
         .write_enable (write_enable),
         .address      (address),
         .write_data   (data_in),
-        .read_data    (data_out)
+        .capture_load (capture_load),
+        .read_data    (captured)
       );
 
-      // read capture
-      clock_gate u_capture_gate (
+      // word select flops in the bank's own channel
+      logic first_select;
+      logic second_select;
+      logic consume;
+
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          first_select <= 1'b0;
+          second_select <= 1'b0;
+        end else if (move) begin
+          first_select <= select_valid & (select_bank == i[1:0]);
+          second_select <= select_valid & select_pair & (select_bank + 2'd1 == i[1:0]);
+        end
+      end
+
+      assign consume = move & (first_select | second_select);
+
+      // A stalled item keeps its word, and the bank is not read again for it.
+      // A later read of the bank may land first (two items on in a flush), so
+      // the older word moves to the held register until its item takes it.
+      logic        captured_valid;
+      logic        held_valid;
+      logic        held_load;
+      logic        held_clock;
+      logic [63:0] held;
+      logic [63:0] oldest;
+
+      assign held_load = capture_load & captured_valid & (~consume | held_valid);
+
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          captured_valid <= 1'b0;
+          held_valid <= 1'b0;
+        end else begin
+          captured_valid <= capture_load | (captured_valid & ~(consume & ~held_valid));
+          held_valid <= held_load | (held_valid & ~consume);
+        end
+      end
+
+      clock_gate u_held_gate (
         .clk         (clk),
-        .enable      (read_inflight),
+        .enable      (held_load),
         .test_enable (scan_en),
-        .gated_clk   (capture_clock)
+        .gated_clk   (held_clock)
       );
 
-      always_ff @(posedge capture_clock) begin
-        captured <= data_out;
+      always_ff @(posedge held_clock) begin
+        held <= captured;
       end
 
-      assign capture[i] = captured;
+      assign oldest = held_valid ? held : captured;
+      assign first_part[i] = {64{first_select}} & oldest;
+      assign second_part[i] = {64{second_select}} & oldest;
       assign queue_valid[i] = queued;
 
       // bank checks
@@ -166,10 +202,16 @@
             else $error("line memory bank %0d read and written in one cycle", i);
           assert (!(queued && write_request[i]))
             else $error("line memory bank %0d write queue overflow", i);
-          assert (!(read_enable && move && queued && queue_row == address))
+          assert (!(read_enable && queued && queue_row == address))
             else $error("line memory bank %0d read of row %0d ahead of its queued write", i, address);
-          assert (!(read_enable && move && write_request[i] && write_address[11:2] == address))
+          assert (!(read_enable && write_request[i] && write_address[11:2] == address))
             else $error("line memory bank %0d read of row %0d ahead of its write", i, address);
+          assert (!(read_enable && take_read))
+            else $error("line memory bank %0d read in two cycles running", i);
+          assert (!(capture_load && held_valid && !consume))
+            else $error("line memory bank %0d third word captured before its item took the first", i);
+          assert (!(consume && !captured_valid))
+            else $error("line memory bank %0d word taken before its capture", i);
         end
         assert (isolated_data === (write_request[i] ? write_data : 64'd0))
           else $error("line memory bank %0d write data does not follow its clock gate", i);
@@ -178,8 +220,14 @@
   endgenerate
 
   // word select for the datapath
-  assign word_first = capture[select_bank];
-  assign word_second = capture[select_bank + 2'd1];
+  always_comb begin
+    word_first = '0;
+    word_second = '0;
+    for (int b = 0; b < 4; b++) begin
+      word_first = word_first | first_part[b];
+      word_second = word_second | second_part[b];
+    end
+  end
 
   assign write_pending = |queue_valid;
 
diff -ruN a/rtl/raster.sv b/rtl/raster.sv
--- a/rtl/raster.sv
+++ b/rtl/raster.sv
@@ -26,8 +26,8 @@
   input  logic        pixel_narrow
 );
 
-  // issue to arrival is six cycles, so seven entries keep a line gapless
-  localparam int Depth = 7;
+  // issue to arrival is seven cycles, so eight entries keep a line gapless
+  localparam int Depth = 8;
 
   // pixel format
   logic [59:0] formatted;
@@ -45,8 +45,8 @@
   logic [62:0] fifo_entry [Depth];
   logic [2:0]  fifo_read;
   logic [2:0]  fifo_write;
-  logic [2:0]  fifo_count;
-  logic [2:0]  in_flight;
+  logic [3:0]  fifo_count;
+  logic [3:0]  in_flight;
   logic        port_valid;
   logic [59:0] port_data;
   logic        port_tuser;
@@ -60,8 +60,8 @@
   logic [62:0] port_next;
 
   assign port_take = ~port_valid | vid_tready;
-  assign from_fifo = port_take & (fifo_count != 3'd0);
-  assign bypass    = port_take & (fifo_count == 3'd0) & pixel_valid;
+  assign from_fifo = port_take & (fifo_count != 4'd0);
+  assign bypass    = port_take & (fifo_count == 4'd0) & pixel_valid;
   assign fifo_pop  = from_fifo;
   assign fifo_push = pixel_valid & ~bypass;
   logic [62:0] fifo_head;
@@ -76,7 +76,7 @@
   end
 
   // the late vid_tready only enables the load, it does not steer the data
-  assign port_next = (fifo_count != 3'd0) ? fifo_head : arriving;
+  assign port_next = (fifo_count != 4'd0) ? fifo_head : arriving;
 
   // entry input isolation
   logic [Depth-1:0] entry_enable;
@@ -128,12 +128,12 @@
   assign vid_tlast  = port_tlast;
 
   // beats in flight and FIFO room
-  logic [2:0] count_next;
-  logic [2:0] flight_next;
+  logic [3:0] count_next;
+  logic [3:0] flight_next;
   logic       transfer;
 
-  assign count_next  = fifo_count + 3'(fifo_push) - 3'(fifo_pop);
-  assign flight_next = in_flight + 3'(read_issue) - 3'(pixel_valid);
+  assign count_next  = fifo_count + 4'(fifo_push) - 4'(fifo_pop);
+  assign flight_next = in_flight + 4'(read_issue) - 4'(pixel_valid);
   assign transfer    = port_valid & vid_tready;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -141,8 +141,8 @@
       port_valid   <= 1'b0;
       fifo_read    <= 3'd0;
       fifo_write   <= 3'd0;
-      fifo_count   <= 3'd0;
-      in_flight    <= 3'd0;
+      fifo_count   <= 4'd0;
+      in_flight    <= 4'd0;
       read_stop    <= 1'b0;
       line_request <= 1'b0;
       frame_start  <= 1'b0;
@@ -159,17 +159,17 @@
       end
       fifo_count   <= count_next;
       in_flight    <= flight_next;
-      read_stop    <= {1'b0, count_next} + {1'b0, flight_next} >= 4'(Depth);
-      line_request <= line_ready & ({1'b0, count_next} + {1'b0, flight_next} < 4'(Depth));
+      read_stop    <= {1'b0, count_next} + {1'b0, flight_next} >= 5'(Depth);
+      line_request <= line_ready & ({1'b0, count_next} + {1'b0, flight_next} < 5'(Depth));
       frame_start  <= transfer & port_tuser;
       frame_done   <= transfer & port_tlast & port_frame_end;
     end
   end
 
-  assign busy = port_valid | (fifo_count != 3'd0) | (in_flight != 3'd0);
+  assign busy = port_valid | (fifo_count != 4'd0) | (in_flight != 4'd0);
 
   // line latency and gapless lines
-  logic [5:0] request_history;
+  logic [6:0] request_history;
   logic [3:0] latency;
   logic       latency_armed;
   logic       latency_excused;
@@ -179,21 +179,21 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      request_history <= 6'd0;
+      request_history <= 7'd0;
       latency         <= 4'd0;
       latency_armed   <= 1'b0;
       latency_excused <= 1'b0;
       mid_line        <= 1'b0;
       port_first      <= 1'b0;
     end else begin
-      request_history <= {request_history[4:0], line_request};
+      request_history <= {request_history[5:0], line_request};
       if (line_request) begin
         latency         <= 4'd1;
         latency_armed   <= 1'b1;
-        latency_excused <= (fifo_count != 3'd0) | (port_valid & ~vid_tready);
+        latency_excused <= (fifo_count != 4'd0) | (port_valid & ~vid_tready);
       end else if (latency_armed) begin
         latency <= latency + 4'd1;
-        if ((fifo_count != 3'd0) | (port_valid & ~vid_tready)) begin
+        if ((fifo_count != 4'd0) | (port_valid & ~vid_tready)) begin
           latency_excused <= 1'b1;
         end
         if (port_valid && port_first) begin
@@ -217,15 +217,15 @@
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert ((pixel_valid && pixel_first) == request_history[5])
-        else $error("raster: first beat of a line not written six cycles after its request");
+      assert ((pixel_valid && pixel_first) == request_history[6])
+        else $error("raster: first beat of a line not written seven cycles after its request");
       if (latency_armed && port_valid && port_first && !line_request) begin
         assert (latency_excused || latency <= 4'd8)
           else $error("raster: first beat of a line valid %0d cycles after its request", latency);
       end
       assert (!mid_line || vid_tvalid)
         else $error("raster: gap inside a line");
-      assert ({1'b0, fifo_count} + {1'b0, in_flight} <= 4'(Depth))
+      assert ({1'b0, fifo_count} + {1'b0, in_flight} <= 5'(Depth))
         else $error("raster: FIFO overrun");
     end
   end
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -118,7 +118,7 @@
     case (register_index)
       ID: begin
         read_value[31:16] = 16'h4944;
-        read_value[15:8]  = 8'h04;
+        read_value[15:8]  = 8'h05;
         read_value[7:0]   = 8'(LANES);
       end
       CTRL: begin
diff -ruN a/rtl/sky130/sram_1024x64.sv b/rtl/sky130/sram_1024x64.sv
--- a/rtl/sky130/sram_1024x64.sv
+++ b/rtl/sky130/sram_1024x64.sv
@@ -1,30 +1,51 @@
-module sram_1024x64 (
-  input  logic        clk,
-  input  logic        scan_en,
-  input  logic        read_enable,
-  input  logic        write_enable,
-  input  logic [9:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
+module sram_1024x64 #(
+  parameter int Width = 64
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic             read_enable,
+  input  logic             write_enable,
+  input  logic [9:0]       address,
+  input  logic [63:0]      write_data,
+  output logic             capture_load,
+  output logic [Width-1:0] read_data
 );
 
+  logic        access;
+  logic        reading;
+  logic        macro_clk;
   logic        select;
   logic        write_n;
   logic [1:0]  select_n;
   logic [63:0] depth_data [2];
   logic        read_upper;
+  logic        read_done;
+  logic        capture_clk;
+  logic [Width-1:0] captured;
 
   // the macros stay idle during scan shift
-  assign select  = (read_enable | write_enable) & ~scan_en;
+  assign access  = (read_enable | write_enable) & ~scan_en;
+  assign reading = read_enable & ~scan_en;
+  assign select  = access;
   assign write_n = ~(write_enable & ~scan_en);
 
   assign select_n[0] = ~(select & ~address[9]);
   assign select_n[1] = ~(select & address[9]);
 
+  // The model sets dout0 unknown after every rising clk0, so outside scan shift
+  // clk0 pulses only for an access and the read data holds until its capture.
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (access),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   // two rows of two 32-bit halves, read-write port only
   for (genvar d = 0; d < 2; d++) begin : depth
     sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
-      .clk0   (clk),
+      .clk0   (macro_clk),
       .csb0   (select_n[d]),
       .web0   (write_n),
       .wmask0 (4'hf),
@@ -38,7 +59,7 @@
     );
 
     sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
-      .clk0   (clk),
+      .clk0   (macro_clk),
       .csb0   (select_n[d]),
       .web0   (write_n),
       .wmask0 (4'hf),
@@ -52,14 +73,46 @@
     );
   end
 
-  // The half is taken from the address at the read, because the address
+  // The row is taken from the address at the read, because the address
   // input may already hold the next access when the data is captured.
   always_ff @(posedge clk) begin
-    if (read_enable && !scan_en) begin
+    if (reading) begin
       read_upper <= address[9];
     end
   end
 
-  assign read_data = depth_data[read_upper];
+  // dout0 is captured two edges after the read, the constraints' multicycle path
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_done    <= 1'b0;
+      capture_load <= 1'b0;
+    end else begin
+      read_done    <= reading;
+      capture_load <= read_done;
+    end
+  end
+
+  clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture_load),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    captured <= depth_data[read_upper][Width-1:0];
+  end
+
+  assign read_data = captured;
+
+  // two-cycle read rule
+  always_ff @(posedge clk) begin
+    if (rst_n && !scan_en) begin
+      assert (!(read_done && (read_enable || write_enable)))
+        else $error("sram: %m accessed in the cycle after a read");
+      assert (capture_load == $past(reading, 2))
+        else $error("sram: %m capture %s", capture_load ? "loads with no read two cycles before" : "missed");
+    end
+  end
 
 endmodule
diff -ruN a/rtl/strip.sv b/rtl/strip.sv
--- a/rtl/strip.sv
+++ b/rtl/strip.sv
@@ -207,10 +207,7 @@
     logic [9:0]  address;
     logic        address_load;
     logic        address_clk;
-    logic        capture_enable;
-    logic        capture_clk;
-    logic [63:0] read_data;
-    logic [59:0] captured;
+    logic [59:0] read_data;
 
     assign want_a = push_a_valid & (push_a_bank == 3'(b));
     assign want_b = push_b_valid & (push_b_bank == 3'(b));
@@ -228,6 +225,7 @@
       .push_b_data (push_b_data),
       .push_tag    (push_tag),
       .writing     (write_enable),
+      .reading     (read_enable),
       .read_next   (read_next[b]),
       .read_row    (read_row[10*b +: 10]),
       .write_next  (write_next),
@@ -249,33 +247,30 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        read_enable    <= 1'b0;
-        write_enable   <= 1'b0;
-        capture_enable <= 1'b0;
+        read_enable  <= 1'b0;
+        write_enable <= 1'b0;
       end else begin
-        read_enable    <= read_next[b];
-        write_enable   <= write_next;
-        capture_enable <= read_enable;
+        read_enable  <= read_next[b];
+        write_enable <= write_next;
       end
     end
 
-    sram_1024x64 u_sram (
+    // the word is captured in the wrapper two cycles after its read
+    sram_1024x64 #(
+      .Width (60)
+    ) u_sram (
       .clk          (clk),
+      .rst_n        (rst_n),
       .scan_en      (scan_en),
       .read_enable  (read_enable),
       .write_enable (write_enable),
       .address      (address),
       .write_data   ({4'd0, head_data}),
+      .capture_load (),
       .read_data    (read_data)
     );
 
-    clock_gate u_capture_gate (.clk(clk), .enable(capture_enable), .test_enable(scan_en), .gated_clk(capture_clk));
-
-    always_ff @(posedge capture_clk) begin
-      captured <= read_data[59:0];
-    end
-
-    assign capture[60*b +: 60]      = captured;
+    assign capture[60*b +: 60]      = read_data;
     assign bank_read[b]             = read_enable;
     assign bank_write[b]            = write_enable;
     assign bank_address[10*b +: 10] = address;
diff -ruN a/rtl/strip_queue.sv b/rtl/strip_queue.sv
--- a/rtl/strip_queue.sv
+++ b/rtl/strip_queue.sv
@@ -13,6 +13,7 @@
   input  logic        push_tag,
 
   input  logic        writing,
+  input  logic        reading,
   input  logic        read_next,
   input  logic [9:0]  read_row,
   output logic        write_next,
@@ -92,11 +93,12 @@
     endcase
   end
 
-  // the next head, which may be pushed in this cycle, is written next cycle unless read
+  // The next head, which may be pushed in this cycle, is written next cycle unless
+  // the bank is read then or is being read now, since no access may follow a read.
   logic [1:0] count_next;
 
   assign count_next = kept + {1'b0, push_a} + {1'b0, push_b};
-  assign write_next = (count_next != 2'd0) & ~read_next;
+  assign write_next = (count_next != 2'd0) & ~read_next & ~reading;
   assign write_row  = (kept == 2'd0) ? first_row : (writing ? row_1 : row_0);
   assign head_data  = data_0;
 
diff -ruN a/rtl/strip_read.sv b/rtl/strip_read.sv
--- a/rtl/strip_read.sv
+++ b/rtl/strip_read.sv
@@ -43,7 +43,6 @@
   logic       line_tuser;
   logic       line_frame_end;
 
-  logic [1:0] slot_now;
   logic [10:0] beat_now;
   logic [10:0] remaining_now;
   logic [2:0] phase_now;
@@ -55,7 +54,6 @@
   logic       frame_end_now;
 
   assign read_issue     = line_request | (active & ~read_stop);
-  assign slot_now       = line_request ? head_slot : slot;
   assign beat_now       = line_request ? 11'd0 : beat;
   assign remaining_now  = line_request ? head_width[11:1] : remaining;
   assign phase_now      = line_request ? 3'd0 : phase;
@@ -65,9 +63,8 @@
   assign format_now     = line_request ? head_format : line_format;
   assign tuser_now      = line_request ? head_tuser : line_tuser;
   assign frame_end_now  = line_request ? head_frame_end : line_frame_end;
-  assign finishing      = active & read_issue & (remaining == 11'd1);
 
-  // word positions of group g relative to 4g
+  // word positions of group g relative to 4g, for a beat of the line being read
   logic [2:0] bank_plus_1;
   logic [2:0] bank_plus_2;
   logic       wrap_1;
@@ -75,65 +72,75 @@
   logic [7:0] row_luma_1;
   logic [7:0] row_chroma_b;
   logic [7:0] row_chroma_r;
-  logic       lookahead;
 
-  assign wrap_1       = bank_now == 3'd4;
-  assign wrap_2       = bank_now >= 3'd3;
-  assign bank_plus_1  = wrap_1 ? 3'd0 : bank_now + 3'd1;
-  assign bank_plus_2  = wrap_2 ? 3'(bank_now - 3'd3) : bank_now + 3'd2;
-  assign row_luma_1   = row_now + {7'd0, wrap_1};
-  assign row_chroma_b = row_now + 8'd1 + {7'd0, wrap_1};
-  assign row_chroma_r = row_now + 8'd1 + {7'd0, wrap_2};
-  assign lookahead    = remaining_now >= 11'd6;
-
-  logic [4:0] luma_select;
-  logic [4:0] chroma_select;
+  assign wrap_1       = base_bank == 3'd4;
+  assign wrap_2       = base_bank >= 3'd3;
+  assign bank_plus_1  = wrap_1 ? 3'd0 : base_bank + 3'd1;
+  assign bank_plus_2  = wrap_2 ? 3'(base_bank - 3'd3) : base_bank + 3'd2;
+  assign row_luma_1   = base_row + {7'd0, wrap_1};
+  assign row_chroma_b = base_row + 8'd1 + {7'd0, wrap_1};
+  assign row_chroma_r = base_row + 8'd1 + {7'd0, wrap_2};
+
+  // reads of the next beat of the line being read, from registers only
+  logic [4:0]  line_next;
+  logic [49:0] line_row;
+  logic [4:0]  line_luma;
+  logic [4:0]  line_chroma;
 
   always_comb begin
-    read_next     = 5'd0;
-    read_row      = '0;
-    luma_select   = 5'd0;
-    chroma_select = 5'd0;
-    if (read_issue) begin
-      case (phase_now)
+    line_next   = 5'd0;
+    line_row    = '0;
+    line_luma   = 5'd0;
+    line_chroma = 5'd0;
+    if (active && !read_stop) begin
+      case (phase)
         3'd0: begin
-          luma_select[bank_now] = 1'b1;
-          read_next[bank_now]   = 1'b1;
+          line_luma[base_bank] = 1'b1;
+          line_next[base_bank] = 1'b1;
           for (int b = 0; b < 5; b++) begin
-            if (bank_now == 3'(b)) begin
-              read_row[10*b +: 10] = {slot_now, row_now};
+            if (base_bank == 3'(b)) begin
+              line_row[10*b +: 10] = {slot, base_row};
             end
           end
-          if (group_zero_now) begin
-            chroma_select[2]  = 1'b1;
-            read_next[2]      = 1'b1;
-            read_next[3]      = 1'b1;
-            read_row[20 +: 10] = {slot_now, 8'd0};
-            read_row[30 +: 10] = {slot_now, 8'd0};
+          if (group_zero) begin
+            line_chroma[2]     = 1'b1;
+            line_next[2]       = 1'b1;
+            line_next[3]       = 1'b1;
+            line_row[20 +: 10] = {slot, 8'd0};
+            line_row[30 +: 10] = {slot, 8'd0};
           end
         end
-        // chroma words of the next group, for the filter's two-sample lookahead
+        // Chroma words of the next group, for the filter's two-sample lookahead.
+        // The cr word is read a beat after the cb word, since the same bank may
+        // already be read at beat 0 and a bank is never read in two cycles running.
         3'd1: begin
-          if (lookahead) begin
-            chroma_select[bank_plus_1] = 1'b1;
-            read_next[bank_plus_1]     = 1'b1;
-            read_next[bank_plus_2]     = 1'b1;
+          if (remaining >= 11'd6) begin
+            line_chroma[bank_plus_1] = 1'b1;
+            line_next[bank_plus_1]   = 1'b1;
             for (int b = 0; b < 5; b++) begin
               if (bank_plus_1 == 3'(b)) begin
-                read_row[10*b +: 10] = {slot_now, row_chroma_b};
+                line_row[10*b +: 10] = {slot, row_chroma_b};
               end
+            end
+          end
+        end
+        3'd2: begin
+          if (remaining >= 11'd5) begin
+            line_chroma[bank_plus_1] = 1'b1;
+            line_next[bank_plus_2]   = 1'b1;
+            for (int b = 0; b < 5; b++) begin
               if (bank_plus_2 == 3'(b)) begin
-                read_row[10*b +: 10] = {slot_now, row_chroma_r};
+                line_row[10*b +: 10] = {slot, row_chroma_r};
               end
             end
           end
         end
         3'd3: begin
-          luma_select[bank_plus_1] = 1'b1;
-          read_next[bank_plus_1]   = 1'b1;
+          line_luma[bank_plus_1] = 1'b1;
+          line_next[bank_plus_1] = 1'b1;
           for (int b = 0; b < 5; b++) begin
             if (bank_plus_1 == 3'(b)) begin
-              read_row[10*b +: 10] = {slot_now, row_luma_1};
+              line_row[10*b +: 10] = {slot, row_luma_1};
             end
           end
         end
@@ -143,6 +150,32 @@
     end
   end
 
+  // A line's first beat reads words 0, 2 and 3 (banks 0, 2 and 3) of its slot,
+  // so the request, which arrives late from the raster, only picks the reads.
+  logic [4:0] luma_select;
+  logic [4:0] chroma_select;
+
+  always_comb begin
+    if (line_request) begin
+      read_next          = 5'b01101;
+      read_row           = '0;
+      read_row[0 +: 10]  = {head_slot, 8'd0};
+      read_row[20 +: 10] = {head_slot, 8'd0};
+      read_row[30 +: 10] = {head_slot, 8'd0};
+      luma_select        = 5'b00001;
+      chroma_select      = 5'b00100;
+    end else begin
+      read_next     = line_next;
+      read_row      = line_row;
+      luma_select   = line_luma;
+      chroma_select = line_chroma;
+    end
+  end
+
+  // The last beat lets the next line start in the next cycle only if it reads
+  // none of the banks of that line's first beat.
+  assign finishing = active & read_issue & (remaining == 11'd1) & ((line_next & 5'b01101) == 5'd0);
+
   // sequencer registers
   logic count_clk;
 
@@ -196,11 +229,12 @@
     end
   end
 
-  // beat tags through address, array and capture
+  // beat tags through address, two array cycles and capture
   localparam int TagBits = 22;
 
   logic [TagBits-1:0] tag_issue;
   logic [TagBits-1:0] tag_address;
+  logic [TagBits-1:0] tag_access;
   logic [TagBits-1:0] tag_array;
   logic [TagBits-1:0] tag_capture;
 
@@ -212,11 +246,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_address <= '0;
+      tag_access  <= '0;
       tag_array   <= '0;
       tag_capture <= '0;
     end else begin
       tag_address <= tag_issue;
-      tag_array   <= tag_address;
+      tag_access  <= tag_address;
+      tag_array   <= tag_access;
       tag_capture <= tag_array;
     end
   end
@@ -263,22 +299,26 @@
   logic [59:0] cr_ahead;
   logic        luma_load;
   logic        current_load;
-  logic        ahead_load;
+  logic        cb_ahead_load;
+  logic        cr_ahead_load;
   logic        luma_clk;
   logic        current_clk;
-  logic        ahead_clk;
+  logic        cb_ahead_clk;
+  logic        cr_ahead_clk;
   logic [59:0] cb_group;
   logic [59:0] cr_group;
 
-  assign luma_load    = beat_valid & (beat_phase == 3'd0 | beat_phase == 3'd3);
-  assign current_load = beat_valid & (beat_phase == 3'd0);
-  assign ahead_load   = beat_valid & (beat_phase == 3'd1);
-  assign cb_group     = beat_group_zero ? cb_word : cb_ahead;
-  assign cr_group     = beat_group_zero ? cr_word : cr_ahead;
+  assign luma_load     = beat_valid & (beat_phase == 3'd0 | beat_phase == 3'd3);
+  assign current_load  = beat_valid & (beat_phase == 3'd0);
+  assign cb_ahead_load = beat_valid & (beat_phase == 3'd1);
+  assign cr_ahead_load = beat_valid & (beat_phase == 3'd2);
+  assign cb_group      = beat_group_zero ? cb_word : cb_ahead;
+  assign cr_group      = beat_group_zero ? cr_word : cr_ahead;
 
   clock_gate u_luma_gate (.clk(clk), .enable(luma_load), .test_enable(scan_en), .gated_clk(luma_clk));
   clock_gate u_current_gate (.clk(clk), .enable(current_load), .test_enable(scan_en), .gated_clk(current_clk));
-  clock_gate u_ahead_gate (.clk(clk), .enable(ahead_load), .test_enable(scan_en), .gated_clk(ahead_clk));
+  clock_gate u_cb_ahead_gate (.clk(clk), .enable(cb_ahead_load), .test_enable(scan_en), .gated_clk(cb_ahead_clk));
+  clock_gate u_cr_ahead_gate (.clk(clk), .enable(cr_ahead_load), .test_enable(scan_en), .gated_clk(cr_ahead_clk));
 
   always_ff @(posedge luma_clk) begin
     luma_hold <= luma_word[59:20];
@@ -289,8 +329,11 @@
     cr_current <= cr_group;
   end
 
-  always_ff @(posedge ahead_clk) begin
+  always_ff @(posedge cb_ahead_clk) begin
     cb_ahead <= cb_word;
+  end
+
+  always_ff @(posedge cr_ahead_clk) begin
     cr_ahead <= cr_word;
   end
 
diff -ruN a/rtl/vlift.sv b/rtl/vlift.sv
--- a/rtl/vlift.sv
+++ b/rtl/vlift.sv
@@ -85,6 +85,7 @@
   logic        in_frame;
   logic        accept;
   logic        issue_flush;
+  logic        draining;
   logic        load_a;
   logic        frame_start;
   logic        pass_end;
@@ -93,7 +94,7 @@
   assign move = ~vs_valid | vs_ready;
   assign hv_ready = ready_enable & move & ~flushing;
   assign accept = hv_valid & hv_ready;
-  assign issue_flush = ready_enable & move & flushing;
+  assign issue_flush = ready_enable & move & flushing & ~draining;
   assign load_a = accept | issue_flush;
   assign frame_start = accept & ~hv_abort & hv_precinct_first & hv_first & (hv_comp == 2'd0);
   assign pass_end = accept & ~hv_abort & hv_precinct_last & hv_last & (hv_comp == 2'd2);
@@ -207,22 +208,27 @@
   tag_t        tag_c;
   tag_t        tag_d;
   tag_t        tag_e;
+  tag_t        tag_f;
   logic [31:0] low_a;
   logic [31:0] high_a;
   logic [31:0] low_b;
   logic [31:0] high_b;
   logic [31:0] low_c;
   logic [31:0] high_c;
+  logic [31:0] low_d;
+  logic [31:0] high_d;
   logic        valid_a;
   logic        valid_b;
   logic        valid_c;
   logic        valid_d;
   logic        valid_e;
+  logic        valid_f;
   logic        clock_a;
   logic        clock_b;
   logic        clock_c;
   logic        clock_d;
   logic        clock_e;
+  logic        clock_f;
   logic        clock_output;
 
   always_comb begin
@@ -267,7 +273,7 @@
     high_a <= hv_high;
   end
 
-  // stages b and c wait for the read data
+  // stages b, c and d wait for the read data, which is captured two cycles after its read
   clock_gate u_gate_b (
     .clk         (clk),
     .enable      (move & valid_a),
@@ -294,6 +300,19 @@
     high_c <= high_b;
   end
 
+  clock_gate u_gate_d (
+    .clk         (clk),
+    .enable      (move & valid_c),
+    .test_enable (scan_en),
+    .gated_clk   (clock_d)
+  );
+
+  always_ff @(posedge clock_d) begin
+    tag_d <= tag_c;
+    low_d <= low_c;
+    high_d <= high_c;
+  end
+
   // line memory
   logic        read_valid;
   logic        write_valid;
@@ -313,42 +332,44 @@
     .read_pair     (flushing & flush_second),
     .read_address  (tag_in.address),
     .write_valid   (write_valid),
-    .write_address (tag_e.address),
+    .write_address (tag_f.address),
     .write_data    (write_data),
+    .select_valid  (valid_c & (tag_c.flush | (~tag_c.marker & ~tag_c.pass_first))),
+    .select_pair   (tag_c.flush & tag_c.pair),
     .select_bank   (tag_c.address[1:0]),
     .word_first    (word_first),
     .word_second   (word_second),
     .write_pending (write_pending)
   );
 
-  // stage d, word select
-  logic [31:0] low_d;
-  logic [31:0] high_d;
-  logic [31:0] high_previous_d;
-  logic [31:0] even_previous_d;
+  // stage e, word select
+  logic [31:0] low_e;
+  logic [31:0] high_e;
+  logic [31:0] high_previous_e;
+  logic [31:0] even_previous_e;
 
-  clock_gate u_gate_d (
+  clock_gate u_gate_e (
     .clk         (clk),
-    .enable      (move & valid_c),
+    .enable      (move & valid_d),
     .test_enable (scan_en),
-    .gated_clk   (clock_d)
+    .gated_clk   (clock_e)
   );
 
   // a word holds the two h samples in 31:0 and the two even samples in 63:32,
   // and a flush item carries its second word in the low and high slots
-  always_ff @(posedge clock_d) begin
-    tag_d <= tag_c;
-    low_d <= tag_c.flush ? word_second[31:0] : low_c;
-    high_d <= tag_c.flush ? word_second[63:32] : high_c;
-    high_previous_d <= tag_c.pass_first ? high_c : word_first[31:0];
-    even_previous_d <= word_first[63:32];
+  always_ff @(posedge clock_e) begin
+    tag_e <= tag_d;
+    low_e <= tag_d.flush ? word_second[31:0] : low_d;
+    high_e <= tag_d.flush ? word_second[63:32] : high_d;
+    high_previous_e <= tag_d.pass_first ? high_d : word_first[31:0];
+    even_previous_e <= word_first[63:32];
   end
 
-  // stage e, even step
-  logic [31:0] even_e;
-  logic [31:0] high_e;
-  logic [31:0] high_previous_e;
-  logic [31:0] even_previous_e;
+  // stage f, even step
+  logic [31:0] even_f;
+  logic [31:0] high_f;
+  logic [31:0] high_previous_f;
+  logic [31:0] even_previous_f;
   logic [15:0] even_column [2];
   logic [15:0] high_column [2];
 
@@ -358,9 +379,9 @@
       logic signed [19:0] high_value;
       logic signed [19:0] high_previous;
       logic signed [19:0] sum;
-      low_value = 20'(signed'(low_d[16*i +: 16]));
-      high_value = 20'(signed'(high_d[16*i +: 16]));
-      high_previous = 20'(signed'(high_previous_d[16*i +: 16]));
+      low_value = 20'(signed'(low_e[16*i +: 16]));
+      high_value = 20'(signed'(high_e[16*i +: 16]));
+      high_previous = 20'(signed'(high_previous_e[16*i +: 16]));
       // l - ((hp + h + 2) >>> 2) taken as one sum over four
       sum = (low_value <<< 2) - high_previous - high_value + 20'sd1;
       even_column[i] = saturate(sum >>> 2);
@@ -368,25 +389,25 @@
     end
   end
 
-  clock_gate u_gate_e (
+  clock_gate u_gate_f (
     .clk         (clk),
-    .enable      (move & valid_d),
+    .enable      (move & valid_e),
     .test_enable (scan_en),
-    .gated_clk   (clock_e)
+    .gated_clk   (clock_f)
   );
 
   // a flush item forces even_k to even_(k-1) and puts its second pair in high
-  always_ff @(posedge clock_e) begin
-    tag_e <= tag_d;
-    even_e <= tag_d.flush ? even_previous_d : {even_column[1], even_column[0]};
-    high_e <= tag_d.flush ? {high_column[1], high_column[0]} : high_d;
-    high_previous_e <= high_previous_d;
-    even_previous_e <= even_previous_d;
+  always_ff @(posedge clock_f) begin
+    tag_f <= tag_e;
+    even_f <= tag_e.flush ? even_previous_e : {even_column[1], even_column[0]};
+    high_f <= tag_e.flush ? {high_column[1], high_column[0]} : high_e;
+    high_previous_f <= high_previous_e;
+    even_previous_f <= even_previous_e;
   end
 
   // line-memory write behind the datapath
-  assign write_valid = move & valid_e & ~tag_e.marker & ~tag_e.flush;
-  assign write_data = {even_e, high_e};
+  assign write_valid = move & valid_f & ~tag_f.marker & ~tag_f.flush;
+  assign write_data = {even_f, high_f};
 
   // output stage, odd step, level shift and clamp
   logic [9:0] odd_column [2];
@@ -399,20 +420,20 @@
       logic signed [18:0] even_previous;
       logic signed [18:0] high_previous;
       logic signed [17:0] even_out;
-      even_value = 19'(signed'(even_e[16*i +: 16]));
-      even_previous = 19'(signed'(even_previous_e[16*i +: 16]));
-      high_previous = 19'(signed'(high_previous_e[16*i +: 16]));
+      even_value = 19'(signed'(even_f[16*i +: 16]));
+      even_previous = 19'(signed'(even_previous_f[16*i +: 16]));
+      high_previous = 19'(signed'(high_previous_f[16*i +: 16]));
       // hp + ((ep + e) >>> 1) taken as one sum over two
       sum = (high_previous <<< 1) + even_previous + even_value;
-      odd_column[i] = clamp(18'(sum >>> 1), tag_e.format[0]);
-      even_out = tag_e.flush ? 18'(signed'(high_e[16*i +: 16])) : 18'(signed'(even_e[16*i +: 16]));
-      even_out_column[i] = clamp(even_out, tag_e.format[0]);
+      odd_column[i] = clamp(18'(sum >>> 1), tag_f.format[0]);
+      even_out = tag_f.flush ? 18'(signed'(high_f[16*i +: 16])) : 18'(signed'(even_f[16*i +: 16]));
+      even_out_column[i] = clamp(even_out, tag_f.format[0]);
     end
   end
 
   clock_gate u_gate_output (
     .clk         (clk),
-    .enable      (move & valid_e),
+    .enable      (move & valid_f),
     .test_enable (scan_en),
     .gated_clk   (clock_output)
   );
@@ -434,20 +455,20 @@
       vs_height <= 12'd0;
       vs_format <= 2'd0;
     end else begin
-      vs_abort <= tag_e.marker;
+      vs_abort <= tag_f.marker;
       vs_odd <= {odd_column[1], odd_column[0]};
       vs_even <= {even_out_column[1], even_out_column[0]};
-      vs_has_odd <= ~tag_e.marker & ~tag_e.pass_first;
-      vs_has_even <= ~tag_e.marker & (~tag_e.flush | tag_e.pair);
-      vs_flush <= tag_e.flush;
-      vs_comp <= tag_e.comp;
-      vs_first <= tag_e.first;
-      vs_last <= tag_e.last;
-      vs_frame_first <= tag_e.pass_first;
-      vs_frame_last <= tag_e.flush;
-      vs_width <= tag_e.width;
-      vs_height <= tag_e.height;
-      vs_format <= tag_e.format;
+      vs_has_odd <= ~tag_f.marker & ~tag_f.pass_first;
+      vs_has_even <= ~tag_f.marker & (~tag_f.flush | tag_f.pair);
+      vs_flush <= tag_f.flush;
+      vs_comp <= tag_f.comp;
+      vs_first <= tag_f.first;
+      vs_last <= tag_f.last;
+      vs_frame_first <= tag_f.pass_first;
+      vs_frame_last <= tag_f.flush;
+      vs_width <= tag_f.width;
+      vs_height <= tag_f.height;
+      vs_format <= tag_f.format;
     end
   end
 
@@ -459,6 +480,7 @@
       valid_c <= 1'b0;
       valid_d <= 1'b0;
       valid_e <= 1'b0;
+      valid_f <= 1'b0;
       vs_valid <= 1'b0;
     end else if (move) begin
       valid_a <= load_a;
@@ -466,7 +488,24 @@
       valid_c <= valid_b;
       valid_d <= valid_c;
       valid_e <= valid_d;
-      vs_valid <= valid_e;
+      valid_f <= valid_e;
+      vs_valid <= valid_f;
+    end
+  end
+
+  // The flush reads every bank every second cycle, which leaves no cycle for a
+  // write, so it starts only once the last pass's writes are in the banks.
+  logic drained;
+
+  assign drained = ~(valid_a | valid_b | valid_c | valid_d | valid_e | valid_f) & ~write_pending;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      draining <= 1'b0;
+    end else if (pass_end) begin
+      draining <= 1'b1;
+    end else if (drained) begin
+      draining <= 1'b0;
     end
   end
 
@@ -475,7 +514,7 @@
     if (!rst_n) begin
       busy <= 1'b0;
     end else begin
-      busy <= in_frame | valid_a | valid_b | valid_c | valid_d | valid_e | vs_valid | write_pending;
+      busy <= in_frame | valid_a | valid_b | valid_c | valid_d | valid_e | valid_f | vs_valid | write_pending;
     end
   end
 
