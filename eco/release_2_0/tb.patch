--- a/tb/neenah_idwt_tb.sv
+++ b/tb/neenah_idwt_tb.sv
@@ -3,9 +3,10 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int MAX_SLOTS  = 11;
-  localparam int MAX_BEATS  = 16384;
-  localparam int MAX_LINE   = 1024;
+  localparam int MAX_SLOTS  = 14;
+  localparam int MAX_BEATS  = 32768;
+  localparam int MAX_LINE   = 2048;
+  localparam int MAX_WIDTH  = 3840;
   localparam int MAX_FRAMES = 64;
   localparam int MAX_LINES  = 4096;
   localparam int FAIL_LIMIT = 20;
@@ -33,6 +34,8 @@
   localparam logic [31:0] IRQ_FRAME_START = 32'h8;
   localparam logic [31:0] IRQ_ALL        = 32'hF;
 
+  localparam logic [31:0] ID_VALUE = 32'h4944_0404;
+
   localparam int EXACT   = 0;
   localparam int ABORTED = 1;
 
@@ -71,7 +74,7 @@
   logic        coef_ready;
   logic [63:0] coef_data = '0;
   logic [4:0]  coef_band = '0;
-  logic [9:0]  coef_pos = '0;
+  logic [10:0] coef_pos = '0;
   logic        coef_sof = 1'b0;
   logic        vid_tvalid;
   logic        vid_tready = 1'b0;
@@ -201,7 +204,7 @@
     void'($value$plusargs("test=%s", name));
     case (name)
       "workload":     limit = 90000;
-      "rate1280":     limit = 40000;
+      "rate1280":     limit = 60000;
       "stalls":       limit = 150000;
       "backpressure": limit = 100000;
       default:        limit = 60000;
@@ -213,9 +216,11 @@
   end
 
   // case store
-  logic [79:0] coef_store [MAX_SLOTS][MAX_BEATS];
+  // A vector word holds coef_pos bit 10 in bit 80, above the start-of-frame
+  // flag, so the 80-bit words of the narrower cases read unchanged.
+  logic [80:0] coef_store [MAX_SLOTS][MAX_BEATS];
   logic [65:0] vid_store  [MAX_SLOTS][MAX_BEATS];
-  logic [79:0] coef_file  [MAX_BEATS];
+  logic [80:0] coef_file  [MAX_BEATS];
   logic [65:0] vid_file   [MAX_BEATS];
   logic [31:0] cfg_file   [5];
   string       case_name        [MAX_SLOTS];
@@ -229,7 +234,7 @@
   int          case_count = 0;
 
   // a beat with sof, component 3 and spare bits set can never occur in a case
-  localparam logic [79:0] COEF_EMPTY = {80{1'b1}};
+  localparam logic [80:0] COEF_EMPTY = {81{1'b1}};
   localparam logic [65:0] VID_EMPTY  = {66{1'b1}};
 
   task automatic load_file(input string name);
@@ -261,7 +266,7 @@
     height     = int'(cfg_file[1]);
     coef_beats = int'(cfg_file[3]);
     vid_beats  = int'(cfg_file[4]);
-    if (width < 64 || width > 1920 || width % 2 != 0 || height < 2 || height > MAX_LINES || height % 2 != 0
+    if (width < 64 || width > MAX_WIDTH || width % 2 != 0 || height < 2 || height > MAX_LINES || height % 2 != 0
         || coef_beats <= 0 || coef_beats > MAX_BEATS || coef_beats % (height / 2) != 0
         || vid_beats != width / 2 * height || vid_beats > MAX_BEATS) begin
       fail($sformatf("case %0s: cfg.mem does not describe a valid frame (%0d x %0d, %0d coefficient beats, %0d output beats)",
@@ -322,10 +327,10 @@
 
   string case_list [MAX_SLOTS] = '{"w1920_h16", "w1280_h8", "w64_h2", "w66_h4", "w130_h6", "w194_h4_fmt8",
                                    "w96_h4_rep", "w128_h4_full", "w256_h2", "w640_h4_fmt8rep",
-                                   "w64_h4_sat"};
+                                   "w64_h4_sat", "w3840_h16", "w3840_h2", "w1920_h2_fmt8"};
 
   // coefficient driver
-  logic [79:0] coef_queue [$];
+  logic [80:0] coef_queue [$];
   bit          driver_flush = 1'b0;
   int          coef_gap_percent = 0;
   int          coef_long_gap_permille = 0;
@@ -340,7 +345,7 @@
   int          coef_block_cycles = 0;
 
   initial begin : coef_driver
-    logic [79:0] beat;
+    logic [80:0] beat;
     forever begin
       @(negedge clk);
       if (coef_valid && coef_taken) begin
@@ -360,14 +365,14 @@
           coef_gap_left = 20 + int'(driver_random[15:0]) % 200;
         end else if (coef_queue.size() > 0 && int'(driver_random[19:8]) % 100 >= coef_gap_percent) begin
           beat = coef_queue.pop_front();
-          {coef_sof, coef_band, coef_pos, coef_data} = beat;
+          {coef_pos[10], coef_sof, coef_band, coef_pos[9:0], coef_data} = beat;
           coef_valid = 1'b1;
         end
         // idle cycles carry junk so a beat is only ever taken with valid
         if (!coef_valid) begin
           coef_data = {driver_random, xorshift(driver_random)};
           coef_band = driver_random[4:0];
-          coef_pos  = driver_random[17:8];
+          coef_pos  = driver_random[18:8];
           coef_sof  = driver_random[21];
         end
       end
@@ -403,7 +408,7 @@
   end
 
   task automatic push_beats(input int slot, input int count, input int corrupt_index, input int corrupt_kind);
-    logic [79:0] beat;
+    logic [80:0] beat;
     for (int i = 0; i < count; i++) begin
       beat = coef_store[slot][i];
       if (i == corrupt_index) begin
@@ -430,7 +435,7 @@
   endtask
 
   task automatic push_stray_beat(input int slot);
-    logic [79:0] beat;
+    logic [80:0] beat;
     beat = coef_store[slot][3];
     beat[79] = 1'b0;
     coef_queue.push_back(beat);
@@ -1147,8 +1152,8 @@
     end
     run_start_cycle = cycle;
     apb_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h4944_03) begin
-      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x03", id));
+    if (id[31:8] !== 24'h4944_04) begin
+      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x04", id));
     end
     lanes = int'(id[7:0]);
     if (lanes != 3 && lanes != 4) begin
@@ -1282,55 +1287,70 @@
   end
 
   // tests
-  task automatic test_workload();
-    longint flush_cycles;
+  // line time against the input bound plus 4%, scaled to the lanes
+  function automatic real judge_line_time(input int slot, input real bound);
     real line_cycles;
     real limit;
+    line_cycles = steady_line_cycles(case_height[slot]);
+    limit = bound * 1.04 * 4.0 / real'(lanes);
+    note($sformatf("steady line time %0.2f cycles at %0d lanes, limit %0.2f", line_cycles, lanes, limit));
+    if (line_cycles > limit) begin
+      fail($sformatf("%0d-wide line time %0.2f cycles exceeds %0.2f", case_width[slot], line_cycles, limit));
+    end
+    return line_cycles;
+  endfunction
+
+  // the flush pass reads two words a cycle, so the last line takes about one line time
+  function automatic void judge_flush(input int slot, input real bound);
+    longint flush_cycles;
+    flush_cycles = tlast_cycle[case_height[slot] - 1] - tlast_cycle[case_height[slot] - 2];
+    note($sformatf("last line %0d cycles after the one before", flush_cycles));
+    if (real'(flush_cycles) > 1.25 * bound * 4.0 / real'(lanes)) begin
+      fail($sformatf("the %0d-wide flush pass line took %0d cycles, more than 1.25 line times", case_width[slot],
+                     flush_cycles));
+    end
+  endfunction
+
+  task automatic test_workload();
+    real line_cycles;
     int  slot;
     bring_up();
-    load_case("w1920_h16", slot);
-    send_frame("w1920_h16");
+    load_case("w3840_h16", slot);
+    send_frame("w3840_h16");
 
     // frame start once per frame: set by line 0, and not again once cleared
     wait_start_taken(0);
     expect_irq_exact(IRQ_FRAME_START, "frame start of the workload frame");
     clear_irq_status(IRQ_FRAME_START);
     wait_output(80000, "workload frame");
-    line_cycles = steady_line_cycles(case_height[slot]);
-    limit = 961.0 * 1.04 * 4.0 / real'(lanes);
-    note($sformatf("steady line time %0.2f cycles at %0d lanes, limit %0.2f", line_cycles, lanes, limit));
+    line_cycles = judge_line_time(slot, 1920.0);
     $display("FIGURE line_cycles %0d", $rtoi(line_cycles + 0.5));
     $display("FIGURE lanes %0d", lanes);
     $display("FIGURE frame_start_ns %0d", $rtoi(frame_first_ns));
     $display("FIGURE frame_end_ns %0d", $rtoi(frame_last_ns));
-    if (line_cycles > limit) begin
-      fail($sformatf("1920-wide line time %0.2f cycles exceeds %0.2f", line_cycles, limit));
-    end
-
-    // the flush pass reads two words a cycle, so the last line takes about one line time
-    flush_cycles = tlast_cycle[case_height[slot] - 1] - tlast_cycle[case_height[slot] - 2];
-    note($sformatf("last line %0d cycles after the one before", flush_cycles));
-    if (real'(flush_cycles) > 1.25 * 961.0 * 4.0 / real'(lanes)) begin
-      fail($sformatf("the flush pass line took %0d cycles, more than 1.25 line times", flush_cycles));
-    end
+    judge_flush(slot, 1920.0);
     expect_irq_exact(IRQ_FRAME_DONE, "frame done after the workload, frame start cleared after line 0");
   endtask
 
   task automatic test_rate1280();
     real line_cycles;
-    real limit;
     int  slot;
     bring_up();
     load_case("w1280_h8", slot);
     send_frame("w1280_h8");
     wait_output(30000, "1280-wide frame");
-    line_cycles = steady_line_cycles(case_height[slot]);
-    limit = 640.0 * 1.04 * 4.0 / real'(lanes);
-    note($sformatf("steady line time %0.2f cycles at %0d lanes, limit %0.2f", line_cycles, lanes, limit));
-    if (line_cycles > limit) begin
-      fail($sformatf("1280-wide line time %0.2f cycles exceeds %0.2f", line_cycles, limit));
-    end
+    void'(judge_line_time(slot, 640.0));
     expect_irq_status(IRQ_FRAME_DONE, "frame done after the 1280-wide frame");
+
+    // 1080p60 width at full rate
+    clear_irq_status(IRQ_FRAME_DONE);
+    load_case("w1920_h16", slot);
+    send_frame("w1920_h16");
+    wait_output(40000, "1920-wide frame");
+    line_cycles = judge_line_time(slot, 961.0);
+    $display("FIGURE line_cycles_1920 %0d", $rtoi(line_cycles + 0.5));
+    judge_flush(slot, 961.0);
+    expect_irq_status(IRQ_FRAME_DONE, "frame done after the 1920-wide frame");
   endtask
 
   bit stalls_running = 1'b0;
@@ -1380,6 +1400,7 @@
   endtask
 
   task automatic test_sizes();
+    int slot;
     bring_up();
     sink_mode = SINK_ALWAYS;
     send_frame("w64_h2");
@@ -1392,6 +1413,29 @@
     send_frame("w66_h4");
     wait_output(20000, "smallest and odd chroma widths");
     expect_irq_status(IRQ_FRAME_DONE, "frame done after the size frames");
+    clear_irq_status(IRQ_FRAME_DONE);
+
+    // widest frames back to back, with an 8-bit 1920-wide frame between them
+    send_frame("w3840_h2");
+    send_frame("w1920_h2_fmt8");
+    send_frame("w3840_h2");
+    send_frame("w64_h2");
+    wait_output(20000, "widest frames back to back");
+    expect_irq_status(IRQ_FRAME_DONE, "frame done after the widest frames");
+    clear_irq_status(IRQ_FRAME_DONE);
+
+    // one step past the widest width is refused whole
+    load_case("w3840_h2", slot);
+    program_size_format(MAX_WIDTH + 2, case_height[slot], 0);
+    apb_write(ADDR_CTRL, 32'h1);
+    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
+    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
+    wait_output(10000, "frame above the width range");
+    expect_irq_status(IRQ_SIZE, "width 3842");
+    clear_irq_status(IRQ_SIZE);
+    send_frame("w3840_h2");
+    wait_output(20000, "widest frame after the size error");
+    expect_irq_status(IRQ_FRAME_DONE, "frame done after the width 3842");
   endtask
 
   task automatic test_formats();
@@ -1410,6 +1454,7 @@
 
   task automatic test_errors();
     int slot;
+    int index;
     bring_up();
     set_irq_enable(IRQ_ORDER);
 
@@ -1463,6 +1508,25 @@
     if (frames_since_presetn != 7) begin
       fail($sformatf("bench: %0d good frames counted, 7 planned", frames_since_presetn));
     end
+
+    // bit 10 of a position inverted at 3840
+    // The frame is held in front of the beat, so an error raised earlier,
+    // as by a width cut to eleven bits, shows before the wrong tag is sent.
+    load_case("w3840_h2", slot);
+    index = 0;
+    while (index < case_coef_beats[slot] && coef_store[slot][index][80] !== 1'b1) begin
+      index++;
+    end
+    send_frame("w3840_h2", ABORTED, index, CORRUPT_POS, index);
+    wait_driver_empty();
+    repeat (100) @(negedge clk);
+    expect_irq_status(32'h0, "widest frame held at its first position above 1023");
+    coef_queue.push_back(coef_store[slot][index] ^ (81'd1 << 80));
+    push_range(slot, index + 1, case_coef_beats[slot]);
+    send_frame("w64_h2");
+    wait_output(20000, "frame after a wrong position bit 10");
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "position bit 10 inverted");
+    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);
   endtask
 
   task automatic test_backpressure();
@@ -1860,7 +1924,7 @@
     repeat (4) @(negedge pclk);
     presetn = 1'b1;
     #(LATE_EVENT_NS);
-    coef_queue.push_back(coef_store[slot][40] ^ (80'd1 << 66));
+    coef_queue.push_back(coef_store[slot][40] ^ (81'd1 << 66));
     frames_since_presetn = 0;
     irq_enable_shadow    = '0;
     repeat (60) @(negedge pclk);
@@ -1958,9 +2022,11 @@
 
     // read and write
     apb_write(ADDR_SIZE, 32'hFFFF_FFFF);
-    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0FFF_07FF, "SIZE with every bit written");
+    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0FFF_0FFF, "SIZE with every bit written");
     apb_write(ADDR_SIZE, 32'hA5A5_5A5A);
-    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h05A5_025A, "SIZE pattern");
+    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h05A5_0A5A, "SIZE pattern");
+    apb_write(ADDR_SIZE, 32'h5A5A_A5A5);
+    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0A5A_05A5, "SIZE inverse pattern");
     apb_write(ADDR_FORMAT, 32'hFFFF_FFFF);
     apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h3, "FORMAT with every bit written");
     apb_write(ADDR_FORMAT, 32'hFFFF_FFFE);
@@ -1980,6 +2046,7 @@
     apb_read(ADDR_ID, data);
     apb_write(ADDR_ID, ~data);
     apb_expect(ADDR_ID, 32'hFFFF_FFFF, data, "ID after a write");
+    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID of the 4K derivative");
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
     apb_expect(ADDR_STATUS, ~STATUS_PENDING, 32'h0, "STATUS after a write");
     apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
@@ -2059,12 +2126,12 @@
     wait_output(2000, "frame below the width range");
     expect_irq_status(IRQ_SIZE, "width 62");
     clear_irq_status(IRQ_SIZE);
-    program_size_format(1922, 2, 0);
+    program_size_format(MAX_WIDTH + 2, 2, 0);
     apb_write(ADDR_CTRL, 32'h1);
     repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
     push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
     wait_output(2000, "frame above the width range");
-    expect_irq_status(IRQ_SIZE, "width 1922");
+    expect_irq_status(IRQ_SIZE, "width 3842");
     clear_irq_status(IRQ_SIZE);
     program_size_format(64, 0, 0);
     apb_write(ADDR_CTRL, 32'h1);
