diff -ruN a/tb/neenah_idwt_tb.sv b/tb/neenah_idwt_tb.sv
--- a/tb/neenah_idwt_tb.sv
+++ b/tb/neenah_idwt_tb.sv
@@ -7,7 +7,7 @@
   localparam int MAX_BEATS  = 32768;
   localparam int MAX_LINE   = 2048;
   localparam int MAX_WIDTH  = 3840;
-  localparam int MAX_FRAMES = 64;
+  localparam int MAX_FRAMES = 320;
   localparam int MAX_LINES  = 4096;
   localparam int FAIL_LIMIT = 20;
 
@@ -34,7 +34,7 @@
   localparam logic [31:0] IRQ_FRAME_START = 32'h8;
   localparam logic [31:0] IRQ_ALL        = 32'hF;
 
-  localparam logic [31:0] ID_VALUE = 32'h4944_0404;
+  localparam logic [31:0] ID_VALUE = 32'h4944_0504;
 
   localparam int EXACT   = 0;
   localparam int ABORTED = 1;
@@ -207,6 +207,7 @@
       "rate1280":     limit = 60000;
       "stalls":       limit = 150000;
       "backpressure": limit = 100000;
+      "errors":       limit = 150000;
       default:        limit = 60000;
     endcase
     void'($value$plusargs("watchdog=%d", limit));
@@ -365,8 +366,12 @@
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
@@ -441,6 +446,20 @@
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
@@ -1152,8 +1171,8 @@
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
@@ -1527,6 +1546,12 @@
     wait_output(20000, "frame after a wrong position bit 10");
     expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "position bit 10 inverted");
     clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);
+
+    // order errors at the first and second beat of a precinct
+    precinct_aborts();
+
+    // wrong tags over a whole precinct
+    abort_sweeps();
   endtask
 
   task automatic test_backpressure();
@@ -2441,6 +2466,322 @@
     expect_irq_exact(32'h0, "frame start cleared at the end");
   endtask
 
+  function automatic string line_range(input int first, input int last);
+    return first == last ? $sformatf("line %0d", first) : $sformatf("lines %0d to %0d", first, last);
+  endfunction
+
+  // The frame is aborted where beat 0 or 1 of a precinct is due (offset),
+  // with the beats ahead of it on fixed gaps. The port takes only the beats
+  // of the lines the aborted frame must send, so its events are read before
+  // the next frame's line 0 leaves.
+  task automatic abort_at_precinct(input string name, input string next_name, input int precinct, input int offset,
+                                   input bit by_sof, input int last_gap, input int wrong_gap);
+    int          slot;
+    int          next_slot;
+    int          boundary;
+    int          wrong_beat;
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
+    boundary   = precinct * case_precinct[slot];
+    wrong_beat = boundary + offset;
+    lines      = 2 * precinct - 1;
+    if (offset == 0) begin
+      trial = $sformatf("%0s aborted at precinct %0d by %0s, %0d idle before its last beat and %0d after it",
+                        name, precinct, by_sof ? "a start-of-frame beat" : "a wrong tag", last_gap, wrong_gap);
+    end else begin
+      trial = $sformatf("%0s aborted after the first beat of precinct %0d by %0s, %0d idle before that beat and %0d after it",
+                        name, precinct, by_sof ? "a start-of-frame beat" : "a wrong tag", last_gap, wrong_gap);
+    end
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
+    // a third of the beat rate up to the wrong beat
+    push_spaced(slot, 0, wrong_beat - 3, 2);
+    push_range(slot, wrong_beat - 3, wrong_beat - 2);
+    push_idle(3);
+    push_range(slot, wrong_beat - 2, wrong_beat - 1);
+    push_idle(last_gap);
+    push_range(slot, wrong_beat - 1, wrong_beat);
+    push_idle(wrong_gap);
+    if (!by_sof) begin
+
+      // Y H4 at the position of the due beat, which is Y LL5 or Y H5
+      beat = coef_store[slot][wrong_beat];
+      beat[78:74] = 5'b00010;
+      coef_queue.push_back(beat);
+      push_range(slot, wrong_beat + 1, case_coef_beats[slot]);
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
+    if (coef_accepted >= base + longint'(wrong_beat - 3)) begin
+      fail($sformatf("bench: %0s: the boundary was reached before the next snapshot was written", trial));
+    end
+
+    for (int i = 0; i < 4; i++) begin
+      wait_accepted(base + longint'(wrong_beat - 2 + i));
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
+          abort_at_precinct(names[run], next_names[run], precincts[run], 0, by_sof == 1, last_gaps[gaps], wrong_gaps[gaps]);
+        end
+      end
+    end
+
+    // wrong tag on beat 1, with beat 0 taken while precinct p-1 still issues
+    for (int run = 0; run < 3; run++) begin
+      for (int gaps = 0; gaps < 4; gaps++) begin
+        abort_at_precinct(names[run], next_names[run], precincts[run], 1, 1'b0, gaps / 2, gaps % 2);
+      end
+    end
+  endtask
+
+  // Wrong tags over one precinct, at every step-th beat, the second beat and
+  // the last beat of each component. Each aborted frame runs straight behind
+  // the one before, and the port takes only the lines it must send, so the
+  // beat then waiting there must open the next frame.
+  localparam int SWEEP_STALL = 2000;
+
+  // the dozen beats ahead of the wrong one are paced, and only a few behind it are sent to be dropped
+  task automatic push_swept_frame(input int slot, input int wrong_beat, input int trial);
+    logic [80:0] beat;
+    push_range(slot, 0, wrong_beat - 12);
+    push_spaced(slot, wrong_beat - 12, wrong_beat, (trial + 2) % 4);
+    push_idle((trial / 4) % 3);
+    beat = coef_store[slot][wrong_beat];
+    case (trial % 3)
+      CORRUPT_POS:       beat[66] = ~beat[66];
+      CORRUPT_COMPONENT: beat[77] = ~beat[77];
+      default:           beat[74] = ~beat[74];
+    endcase
+    coef_queue.push_back(beat);
+    push_range(slot, wrong_beat + 1, wrong_beat + 7 < case_coef_beats[slot] ? wrong_beat + 7 : case_coef_beats[slot]);
+  endtask
+
+  task automatic queue_swept_frame(input int slot, input int wrong_beat, input int lines, input int trial,
+                                   output int frame);
+    if (wrong_beat >= 0) begin
+      push_swept_frame(slot, wrong_beat, trial);
+      frame = sb_expect(slot, ABORTED, lines);
+    end else begin
+      push_range(slot, 0, case_coef_beats[slot]);
+      frame = sb_expect(slot, EXACT, case_height[slot]);
+    end
+  endtask
+
+  task automatic abort_sweep(input string name, input int precinct, input int step);
+    int     slot;
+    int     first;
+    int     lines;
+    int     wrong [$];
+    int     frame;
+    int     next_frame;
+    int     sent;
+    int     held;
+    int     hangs;
+    int     after;
+    longint base;
+    longint target;
+    longint limit;
+    longint moved;
+    longint seen_in;
+    longint seen_out;
+    string  trial;
+    load_case(name, slot);
+    first = precinct * case_precinct[slot];
+    lines = 2 * precinct - 1;
+    held  = 0;
+    hangs = 0;
+    for (int i = first; i < first + case_precinct[slot]; i++) begin
+      if ((i - first) % step == 0 || i == first + 1 || i + 1 == first + case_precinct[slot]
+          || coef_store[slot][i + 1][78:77] != coef_store[slot][i][78:77]) begin
+        wrong.push_back(i);
+      end
+    end
+    wrong.push_back(-1);
+
+    wait_pending_clear($sformatf("snapshot before the sweep of %0s", name));
+    program_slot(slot);
+    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
+    sink_mode    = SINK_COUNT;
+    sink_allowed = vid_beats;
+    target       = vid_beats;
+    base         = coef_accepted;
+    queue_swept_frame(slot, wrong[0], lines, 0, frame);
+
+    for (int t = 0; t + 1 < wrong.size(); t++) begin
+      trial = $sformatf("%0s with a wrong tag on beat %0d of precinct %0d", name, wrong[t] - first, precinct);
+      queue_swept_frame(slot, wrong[t + 1], lines, t + 1, next_frame);
+      sent   = sb_aborted_lines;
+      target += longint'(lines * case_line_beats[slot]);
+
+      // The port lets a beat through only every few cycles around the wrong
+      // beat, from the lines of the frame before or from a few beats ahead, so
+      // the output backs up into hsynth while the frame aborts.
+      if (t % 5 == 3) begin
+        sink_allowed = target;
+        while (coef_accepted < base + longint'(wrong[t] - 3 - 4 * ((t / 5) % 4))) begin
+          @(negedge clk);
+        end
+      end
+      if (t % 5 < 2 || t % 5 == 3) begin
+        held++;
+        after = -1;
+        limit = cycle + 4000;
+        while (after != 0 && cycle < limit) begin
+          if (after < 0 && coef_accepted > base + longint'(wrong[t])) begin
+            after = 10 + 30 * ((t / 5) % 4);
+          end else if (after > 0) begin
+            after--;
+          end
+          sink_allowed = cycle % (4 + 2 * (t % 4)) == 0 && vid_beats < target ? vid_beats + 1 : vid_beats;
+          @(negedge clk);
+        end
+      end
+      sink_allowed = target;
+
+      // lines out, next frame waiting
+      seen_in  = coef_accepted;
+      seen_out = vid_beats;
+      moved    = cycle;
+      while (!(vid_beats == target && vid_tvalid === 1'b1) && cycle - moved < SWEEP_STALL) begin
+        @(negedge clk);
+        if (coef_accepted != seen_in || vid_beats != seen_out) begin
+          seen_in  = coef_accepted;
+          seen_out = vid_beats;
+          moved    = cycle;
+        end
+      end
+
+      // A hung frame is cleared by a core reset, so the sweep goes on and
+      // every position that hangs is reported.
+      if (vid_beats != target || vid_tvalid !== 1'b1) begin
+        hangs++;
+        fail($sformatf("%0s: hsynth never released the aborted frame; %0d of its %0d lines out, nothing moved for %0d cycles",
+                       trial, sb_aborted_lines - sent, lines, SWEEP_STALL));
+        @(negedge clk);
+        rst_n = 1'b0;
+        for (int f = sb_frame; f < sb_count; f++) begin
+          sb_kind[f] = ABORTED;
+        end
+        core_reset_cut();
+        flush_driver();
+        repeat (60) @(negedge clk);
+        rst_n = 1'b1;
+        coef_block_cycles = 4;
+        target       = vid_beats;
+        sink_allowed = target;
+        base         = coef_accepted;
+        queue_swept_frame(slot, wrong[t + 1], lines, t + 1, frame);
+        continue;
+      end
+
+      sent = sb_aborted_lines - sent;
+      if (sent != lines || sb_next_line[frame] != lines) begin
+        if (sent == sb_next_line[frame]) begin
+          fail($sformatf("%0s: %0s of the aborted frame left the port, %0s expected", trial,
+                         sent == 0 ? "no line" : line_range(0, sent - 1), line_range(0, lines - 1)));
+        end else begin
+          fail($sformatf("%0s: %0d lines of the aborted frame left the port with gaps up to line %0d, %0s expected",
+                         trial, sent, sb_next_line[frame] - 1, line_range(0, lines - 1)));
+        end
+      end
+      if (vid_tuser !== 1'b1) begin
+        fail($sformatf("%0s: the beat waiting behind the lines of the aborted frame opens no frame (%0s)", trial,
+                       beat_text({vid_tuser, vid_tlast, vid_tdata})));
+      end
+      frame = next_frame;
+      base += longint'(wrong[t] + 7 < case_coef_beats[slot] ? wrong[t] + 7 : case_coef_beats[slot]);
+    end
+    note($sformatf("%0d wrong tags over precinct %0d of %0s, %0d with the port slowed, %0d hung", wrong.size() - 1,
+                   precinct, name, held, hangs));
+
+    // A core reset leaves the frame start event open, so the events are
+    // checked against the model rather than exactly.
+    expect_irq_status(IRQ_ORDER, $sformatf("sweep of %0s, aborted lines out", name));
+    expect_frame_count(frames_since_presetn, $sformatf("frame count after the sweep of %0s", name));
+    sink_mode = SINK_ALWAYS;
+    wait_output(20000, $sformatf("%0s after the sweep", name));
+    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, $sformatf("%0s after the sweep", name));
+    clear_irq_status(IRQ_ALL);
+  endtask
+
+  task automatic abort_sweeps();
+    string names      [2];
+    int    precincts  [2];
+    int    steps      [2];
+    names     = '{"w66_h4", "w130_h6"};
+    precincts = '{1, 2};
+    steps     = '{1, 4};
+    for (int run = 0; run < 2; run++) begin
+      abort_sweep(names[run], precincts[run], steps[run]);
+    end
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
