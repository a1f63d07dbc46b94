diff -ruN a/tb/neenah_idwt_tb.sv b/tb/neenah_idwt_tb.sv
--- a/tb/neenah_idwt_tb.sv
+++ b/tb/neenah_idwt_tb.sv
@@ -7,7 +7,7 @@
   localparam int MAX_BEATS  = 32768;
   localparam int MAX_LINE   = 2048;
   localparam int MAX_WIDTH  = 3840;
-  localparam int MAX_FRAMES = 64;
+  localparam int MAX_FRAMES = 128;
   localparam int MAX_LINES  = 4096;
   localparam int FAIL_LIMIT = 20;
 
@@ -34,7 +34,7 @@
   localparam logic [31:0] IRQ_FRAME_START = 32'h8;
   localparam logic [31:0] IRQ_ALL        = 32'hF;
 
-  localparam logic [31:0] ID_VALUE = 32'h4944_0404;
+  localparam logic [31:0] ID_VALUE = 32'h4944_0504;
 
   localparam int EXACT   = 0;
   localparam int ABORTED = 1;
@@ -365,8 +365,12 @@
           coef_gap_left = 20 + int'(driver_random[15:0]) % 200;
         end else if (coef_queue.size() > 0 && int'(driver_random[19:8]) % 100 >= coef_gap_percent) begin
           beat = coef_queue.pop_front();
-          {coef_pos[10], coef_sof, coef_band, coef_pos[9:0], coef_data} = beat;
-          coef_valid = 1'b1;
+
+          // an empty word in the queue leaves the port idle for one cycle
+          if (beat !== COEF_EMPTY) begin
+            {coef_pos[10], coef_sof, coef_band, coef_pos[9:0], coef_data} = beat;
+            coef_valid = 1'b1;
+          end
         end
         // idle cycles carry junk so a beat is only ever taken with valid
         if (!coef_valid) begin
@@ -441,6 +445,20 @@
     coef_queue.push_back(beat);
   endtask
 
+  task automatic push_idle(input int count);
+    repeat (count) begin
+      coef_queue.push_back(COEF_EMPTY);
+    end
+  endtask
+
+  // beats first to last - 1, each followed by idle cycles
+  task automatic push_spaced(input int slot, input int first, input int last, input int idle);
+    for (int i = first; i < last; i++) begin
+      push_range(slot, i, i + 1);
+      push_idle(idle);
+    end
+  endtask
+
   task automatic flush_driver();
     driver_flush = 1'b1;
     wait (driver_flush == 1'b0);
@@ -1152,8 +1170,8 @@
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
@@ -1527,6 +1545,9 @@
     wait_output(20000, "frame after a wrong position bit 10");
     expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "position bit 10 inverted");
     clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);
+
+    // order errors where the first beat of a precinct is due
+    precinct_aborts();
   endtask
 
   task automatic test_backpressure();
@@ -2441,6 +2462,126 @@
     expect_irq_exact(32'h0, "frame start cleared at the end");
   endtask
 
+  function automatic string line_range(input int first, input int last);
+    return first == last ? $sformatf("line %0d", first) : $sformatf("lines %0d to %0d", first, last);
+  endfunction
+
+  // The frame is aborted where the first beat of a precinct is due, with the
+  // last beats of the precinct before it on fixed gaps. The port takes only
+  // the beats of the lines the aborted frame must send, so its events are
+  // read before the next frame's line 0 leaves.
+  task automatic abort_at_precinct(input string name, input string next_name, input int precinct, input bit by_sof,
+                                   input int last_gap, input int wrong_gap);
+    int          slot;
+    int          next_slot;
+    int          boundary;
+    int          frame;
+    int          lines;
+    int          sent;
+    longint      base;
+    longint      sof_count;
+    longint      taken [4];
+    logic [80:0] beat;
+    string       trial;
+    load_case(name, slot);
+    load_case(next_name, next_slot);
+    boundary = precinct * case_precinct[slot];
+    lines    = 2 * precinct - 1;
+    trial    = $sformatf("%0s aborted at precinct %0d by %0s, %0d idle before its last beat and %0d after it",
+                         name, precinct, by_sof ? "a start-of-frame beat" : "a wrong tag", last_gap, wrong_gap);
+
+    wait_pending_clear($sformatf("snapshot before %0s latched", name));
+    program_slot(slot);
+    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
+    sink_mode    = SINK_COUNT;
+    sink_allowed = vid_beats + longint'(lines * case_line_beats[slot]);
+    sent         = sb_aborted_lines;
+    base         = coef_accepted;
+    sof_count    = sof_accepted;
+
+    // a third of the beat rate up to the boundary
+    push_spaced(slot, 0, boundary - 3, 2);
+    push_range(slot, boundary - 3, boundary - 2);
+    push_idle(3);
+    push_range(slot, boundary - 2, boundary - 1);
+    push_idle(last_gap);
+    push_range(slot, boundary - 1, boundary);
+    push_idle(wrong_gap);
+    if (!by_sof) begin
+
+      // Y H4 beat 0 where Y LL5 beat 0 is due
+      beat = coef_store[slot][boundary];
+      beat[78:74] = 5'b00010;
+      coef_queue.push_back(beat);
+      push_range(slot, boundary + 1, case_coef_beats[slot]);
+    end
+    push_range(next_slot, 0, case_coef_beats[next_slot]);
+    frame = sb_expect(slot, ABORTED, lines);
+    void'(sb_expect(next_slot, EXACT, case_height[next_slot]));
+
+    // next snapshot while the aborted frame runs
+    while (sof_accepted == sof_count) begin
+      @(negedge clk);
+    end
+    wait_pending_clear($sformatf("snapshot of %0s latched", name));
+    program_slot(next_slot);
+    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
+    if (coef_accepted >= base + longint'(boundary - 3)) begin
+      fail($sformatf("bench: %0s: the boundary was reached before the next snapshot was written", trial));
+    end
+
+    for (int i = 0; i < 4; i++) begin
+      wait_accepted(base + longint'(boundary - 2 + i));
+      taken[i] = cycle;
+    end
+    note($sformatf("%0s: boundary beats taken %0d, %0d and %0d cycles apart", trial, taken[1] - taken[0],
+                   taken[2] - taken[1], taken[3] - taken[2]));
+
+    // aborted frame's lines out, next frame held
+    base = cycle;
+    while (!(vid_beats == sink_allowed && vid_tvalid === 1'b1) && cycle - base < 4000) begin
+      @(negedge clk);
+    end
+    sent = sb_aborted_lines - sent;
+    if (sent != lines || sb_next_line[frame] != lines) begin
+      if (sent == sb_next_line[frame]) begin
+        fail($sformatf("%0s: %0s of the aborted frame left the port, %0s expected", trial,
+                       sent == 0 ? "no line" : line_range(0, sent - 1), line_range(0, lines - 1)));
+      end else begin
+        fail($sformatf("%0s: %0d lines of the aborted frame left the port with gaps up to line %0d, %0s expected",
+                       trial, sent, sb_next_line[frame] - 1, line_range(0, lines - 1)));
+      end
+    end
+    expect_irq_exact(IRQ_ORDER | IRQ_FRAME_START, $sformatf("%0s, its lines out", trial));
+    expect_frame_count(frames_since_presetn, $sformatf("frame count after %0s", trial));
+
+    sink_mode = SINK_ALWAYS;
+    wait_output(20000, $sformatf("%0s after %0s", next_name, trial));
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_FRAME_START, $sformatf("%0s after %0s", next_name, trial));
+    clear_irq_status(IRQ_ALL);
+  endtask
+
+  task automatic precinct_aborts();
+    string names      [3];
+    string next_names [3];
+    int    precincts  [3];
+    int    last_gaps  [5];
+    int    wrong_gaps [5];
+    names      = '{"w128_h4_full", "w130_h6", "w130_h6"};
+    next_names = '{"w130_h6", "w128_h4_full", "w128_h4_full"};
+    precincts  = '{1, 1, 2};
+    last_gaps  = '{0, 0, 1, 2, 3};
+    wrong_gaps = '{0, 1, 2, 3, 0};
+    clear_irq_status(IRQ_ALL);
+    for (int by_sof = 0; by_sof < 2; by_sof++) begin
+      for (int run = 0; run < 3; run++) begin
+        for (int gaps = 0; gaps < 5; gaps++) begin
+          abort_at_precinct(names[run], next_names[run], precincts[run], by_sof == 1, last_gaps[gaps], wrong_gaps[gaps]);
+        end
+      end
+    end
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
