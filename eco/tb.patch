diff --git a/tb/neenah_idwt_tb.sv b/tb/neenah_idwt_tb.sv
index 3238365..95184fb 100644
--- a/tb/neenah_idwt_tb.sv
+++ b/tb/neenah_idwt_tb.sv
@@ -26,6 +26,8 @@ module neenah_idwt_tb;
   localparam logic [31:0] IRQ_FRAME_DONE = 32'h1;
   localparam logic [31:0] IRQ_ORDER      = 32'h2;
   localparam logic [31:0] IRQ_SIZE       = 32'h4;
+  localparam logic [31:0] IRQ_FRAME_START = 32'h8;
+  localparam logic [31:0] IRQ_ALL        = 32'hF;
 
   localparam int EXACT   = 0;
   localparam int ABORTED = 1;
@@ -40,6 +42,7 @@ module neenah_idwt_tb;
   localparam int SINK_BURSTS = 3;
   localparam int SINK_LONG   = 4;
   localparam int SINK_EDGES  = 5;
+  localparam int SINK_COUNT  = 6;
 
   // the snapshot crosses to clk through a handshake whose latency no port shows
   localparam int SNAPSHOT_MARGIN_PCLK = 16;
@@ -47,6 +50,16 @@ module neenah_idwt_tb;
   // from presetn rising to a wrong beat that raises its event well inside the drop window
   localparam real LATE_EVENT_NS = 70.0;
 
+  // from presetn rising to the release of a held vid_tuser beat, taken inside the drop window
+  localparam real LATE_START_NS = 40.0;
+
+  // A frame start event is in IRQ_STATUS this long after its beat, behind a busy
+  // channel too. After presetn rises, a beat taken before START_DROP_NS is never
+  // reported and one taken after START_REPORT_NS always is.
+  localparam real START_SETTLE_NS = 600.0;
+  localparam real START_DROP_NS   = 70.0;
+  localparam real START_REPORT_NS = 300.0;
+
   // ports
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
@@ -432,6 +445,7 @@ module neenah_idwt_tb;
   int          sink_run_left = 0;
   int          sink_long_stalls = 0;
   longint      sink_mark = -1;
+  longint      sink_allowed = 0;
   logic [31:0] sink_random = 32'h9E37_79B9;
 
   initial begin : sink
@@ -496,6 +510,9 @@ module neenah_idwt_tb;
         sink_run_left   = 100 + int'(sink_random[31:20]) % 600;
         return 1'b0;
       end
+      SINK_COUNT: begin
+        return vid_beats < sink_allowed;
+      end
       SINK_EDGES: begin
         // stall once in front of the first two beats and the last beat of every line
         mark = vid_beats;
@@ -675,6 +692,9 @@ module neenah_idwt_tb;
         line_length++;
         vid_beats++;
         in_line = 1'b1;
+        if (vid_tuser === 1'b1) begin
+          start_taken();
+        end
         if (vid_tlast === 1'b1) begin
           sb_line();
           line_length = 0;
@@ -694,6 +714,58 @@ module neenah_idwt_tb;
     end
   end
 
+  // frame start model
+  // Each accepted beat with vid_tuser sets the bit. A clear or a core reset
+  // that comes while its event may still be in flight allows either value,
+  // and so does a beat taken around the end of the presetn drop window.
+  localparam int START_CLEAR  = 0;
+  localparam int START_SET    = 1;
+  localparam int START_EITHER = 2;
+
+  int     start_model = START_CLEAR;
+  int     start_beats = 0;
+  longint start_cycle = 0;
+  real    start_seen_ns = -1.0e6;
+  real    presetn_rise_ns = 0.0;
+
+  function automatic void start_taken();
+    real since;
+    start_beats++;
+    start_cycle   = cycle;
+    start_seen_ns = $realtime;
+    since = $realtime - presetn_rise_ns;
+    if (presetn !== 1'b1 || since < START_DROP_NS) begin
+      return;
+    end
+    if (since >= START_REPORT_NS) begin
+      start_model = START_SET;
+    end else if (start_model == START_CLEAR) begin
+      start_model = START_EITHER;
+    end
+  endfunction
+
+  function automatic void start_cleared();
+    if ($realtime - start_seen_ns >= START_SETTLE_NS) begin
+      start_model = START_CLEAR;
+    end else if (start_model == START_SET) begin
+      start_model = START_EITHER;
+    end
+  endfunction
+
+  always @(negedge presetn) begin
+    start_model = START_CLEAR;
+  end
+
+  always @(posedge presetn) begin
+    presetn_rise_ns = $realtime;
+  end
+
+  always @(negedge rst_n) begin
+    if (start_model == START_SET && $realtime - start_seen_ns < START_SETTLE_NS) begin
+      start_model = START_EITHER;
+    end
+  end
+
   // Everything in flight in the core is lost at a core reset; the scoreboard
   // drops the partial line and moves on to the frames queued afterwards.
   function automatic void core_reset_cut();
@@ -716,7 +788,13 @@ module neenah_idwt_tb;
   end
 
   // apb master
-  int apb_waits = 0;
+  int     apb_waits = 0;
+  longint apb_edge = 0;
+  longint pclk_edges = 0;
+
+  always @(posedge pclk) begin
+    pclk_edges++;
+  end
 
   // One process runs every APB transfer, for the same reason as the
   // services below: inlined at each call site, the transfers alone made the
@@ -779,6 +857,7 @@ module neenah_idwt_tb;
         break;
       end
     end
+    apb_edge = pclk_edges + 1;
     if (apb_waits > max_waits && apb_waits <= 64) begin
       fail($sformatf("APB %0s at offset 0x%03h took %0d wait states, %0d allowed",
                      write ? "write" : "read", address, apb_waits, max_waits));
@@ -789,6 +868,9 @@ module neenah_idwt_tb;
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite  = 1'b0;
+    if (write && address == ADDR_IRQ_STATUS && wdata[3] && error === 1'b0) begin
+      start_cleared();
+    end
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
@@ -856,31 +938,72 @@ module neenah_idwt_tb;
 
   task automatic set_irq_enable(input logic [31:0] value);
     apb_write(ADDR_IRQ_ENABLE, value);
-    irq_enable_shadow = value & 32'h7;
+    irq_enable_shadow = value & IRQ_ALL;
   endtask
 
-  task automatic expect_irq(input logic [31:0] status, input string what);
+  // with loose set, a frame start that arrives during the check may change irq
+  task automatic expect_irq(input logic [31:0] status, input string what, input bit loose = 1'b0);
+    logic other;
     repeat (3) @(negedge pclk);
-    if (irq !== ((status & irq_enable_shadow) != 0)) begin
-      fail($sformatf("%0s: irq is %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status, irq_enable_shadow));
+    other = ((status ^ IRQ_FRAME_START) & irq_enable_shadow) != 0;
+    if (irq !== ((status & irq_enable_shadow) != 0) && !(loose && irq === other)) begin
+      fail($sformatf("%0s: irq is %b with IRQ_STATUS %04b and IRQ_ENABLE %04b", what, irq, status, irq_enable_shadow));
     end
   endtask
 
   // Events cross from clk, so the expected bits are waited for, then the
   // whole register must match. Frame done can still be set by an earlier
   // frame, so the frame count is waited for first, and a clear that follows
-  // never comes before the event of the last frame out.
-  task automatic irq_status_body(input logic [31:0] expected, input string what);
-    if ((expected & IRQ_FRAME_DONE) != 0) begin
+  // never comes before the event of the last frame out. Frame start comes
+  // from the port model; with exact set the caller's bit 3 must agree with it.
+  task automatic irq_status_body(input logic [31:0] expected, input bit exact, input string what);
+    logic [31:0] data;
+    logic [31:0] full;
+    logic [31:0] mask;
+    int          beats;
+    while ($realtime - start_seen_ns < START_SETTLE_NS) begin
+      @(negedge pclk);
+    end
+    if (exact && start_model == START_EITHER) begin
+      fail($sformatf("bench: %0s: frame start may or may not be set here", what));
+    end else if (exact && ((expected & IRQ_FRAME_START) != 0) != (start_model == START_SET)) begin
+      fail($sformatf("%0s: frame start expected %0s, but %0s beat with vid_tuser was accepted since it was last cleared", what,
+                     (expected & IRQ_FRAME_START) != 0 ? "set" : "clear", start_model == START_SET ? "a" : "no"));
+    end
+    beats = start_beats;
+    full  = (expected & ~IRQ_FRAME_START) | (start_model == START_SET ? IRQ_FRAME_START : 32'h0);
+    mask  = start_model == START_EITHER ? ~IRQ_FRAME_START : 32'hFFFF_FFFF;
+    if ((full & IRQ_FRAME_DONE) != 0) begin
       poll_body(ADDR_STATUS, STATUS_COUNT, frames_since_presetn << 16, 400, what);
     end
-    if (expected != 0) begin
-      poll_body(ADDR_IRQ_STATUS, expected, expected, 400, what);
+    if (full != 0) begin
+      poll_body(ADDR_IRQ_STATUS, full, full, 400, what);
     end
-    expect_body(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, expected, what);
-    expect_irq(expected, what);
+    apb_read(ADDR_IRQ_STATUS, data);
+    if (start_beats != beats) begin
+      mask &= ~IRQ_FRAME_START;
+    end
+    if ((data & mask) !== (full & mask)) begin
+      fail($sformatf("%0s: offset 0x%03h reads %08h, expected %08h under mask %08h", what, ADDR_IRQ_STATUS, data, full, mask));
+    end
+    expect_irq((full & mask) | (data & ~mask), what, start_beats != beats);
   endtask
 
+  // pclk edges at which irq last rose and fell
+  longint irq_rise_edge = 0;
+  longint irq_fall_edge = 0;
+  logic   irq_last = 1'b0;
+
+  always @(negedge pclk) begin
+    if (irq === 1'b1 && irq_last !== 1'b1) begin
+      irq_rise_edge = pclk_edges;
+    end
+    if (irq !== 1'b1 && irq_last === 1'b1) begin
+      irq_fall_edge = pclk_edges;
+    end
+    irq_last = irq;
+  end
+
   task automatic clear_irq_status(input logic [31:0] bits);
     apb_write(ADDR_IRQ_STATUS, bits);
   endtask
@@ -958,6 +1081,54 @@ module neenah_idwt_tb;
     end
   endtask
 
+  // port holds and frame start waits
+  task automatic hold_port();
+    sink_mode    = SINK_COUNT;
+    sink_allowed = vid_beats;
+  endtask
+
+  task automatic wait_start_held();
+    longint start;
+    start = cycle;
+    while (!(vid_tvalid === 1'b1 && vid_tuser === 1'b1)) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        fail("no beat with vid_tuser became valid at the held port");
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_start_taken(input int beats);
+    longint start;
+    start = cycle;
+    while (start_beats == beats) begin
+      @(negedge clk);
+      if (cycle - start > 20000) begin
+        fail("no beat with vid_tuser was accepted");
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_driver_empty();
+    while (coef_queue.size() > 0 || coef_valid) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic wait_irq(input logic level, input string what);
+    int waited;
+    waited = 0;
+    while (irq !== level && waited < 400) begin
+      @(negedge pclk);
+      waited++;
+    end
+    if (irq !== level) begin
+      fail($sformatf("%0s: irq did not go to %b", what, level));
+    end
+  endtask
+
   task automatic bring_up(input bit release_core = 1'b1);
     logic [31:0] id;
     rst_n   = 1'b0;
@@ -972,8 +1143,8 @@ module neenah_idwt_tb;
     end
     run_start_cycle = cycle;
     apb_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h4944_01) begin
-      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x01", id));
+    if (id[31:8] !== 24'h4944_02) begin
+      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x02", id));
     end
     lanes = int'(id[7:0]);
     if (lanes != 3 && lanes != 4) begin
@@ -1021,6 +1192,7 @@ module neenah_idwt_tb;
   localparam int CHECK_POLL       = 2;
   localparam int CHECK_IRQ_STATUS = 3;
   localparam int CHECK_OUTPUT     = 4;
+  localparam int CHECK_IRQ_EXACT  = 5;
 
   int          check_call = 0;
   logic [11:0] check_address = '0;
@@ -1046,7 +1218,8 @@ module neenah_idwt_tb;
       case (check_call)
         CHECK_EXPECT:     expect_body(check_address, check_mask, check_expected, check_what);
         CHECK_POLL:       poll_body(check_address, check_mask, check_expected, int'(check_timeout), check_what);
-        CHECK_IRQ_STATUS: irq_status_body(check_expected, check_what);
+        CHECK_IRQ_STATUS: irq_status_body(check_expected, 1'b0, check_what);
+        CHECK_IRQ_EXACT:  irq_status_body(check_expected, 1'b1, check_what);
         default:          wait_output_body(check_timeout, check_what);
       endcase
       check_call = 0;
@@ -1067,6 +1240,10 @@ module neenah_idwt_tb;
     run_check(CHECK_IRQ_STATUS, 12'h0, 32'h0, expected, 0, what);
   endtask
 
+  task automatic expect_irq_exact(input logic [31:0] expected, input string what);
+    run_check(CHECK_IRQ_EXACT, 12'h0, 32'h0, expected, 0, what);
+  endtask
+
   task automatic wait_output(input longint timeout_cycles, input string what);
     run_check(CHECK_OUTPUT, 12'h0, 32'h0, 32'h0, timeout_cycles, what);
   endtask
@@ -1109,6 +1286,11 @@ module neenah_idwt_tb;
     bring_up();
     load_case("w1920_h16", slot);
     send_frame("w1920_h16");
+
+    // frame start once per frame: set by line 0, and not again once cleared
+    wait_start_taken(0);
+    expect_irq_exact(IRQ_FRAME_START, "frame start of the workload frame");
+    clear_irq_status(IRQ_FRAME_START);
     wait_output(80000, "workload frame");
     line_cycles = steady_line_cycles(case_height[slot]);
     limit = 961.0 * 1.04 * 4.0 / real'(lanes);
@@ -1127,7 +1309,7 @@ module neenah_idwt_tb;
     if (real'(flush_cycles) > 1.25 * 961.0 * 4.0 / real'(lanes)) begin
       fail($sformatf("the flush pass line took %0d cycles, more than 1.25 line times", flush_cycles));
     end
-    expect_irq_status(IRQ_FRAME_DONE, "frame done after the workload");
+    expect_irq_exact(IRQ_FRAME_DONE, "frame done after the workload, frame start cleared after line 0");
   endtask
 
   task automatic test_rate1280();
@@ -1312,11 +1494,14 @@ module neenah_idwt_tb;
   endtask
 
   task automatic test_core_reset();
-    int     slot;
-    longint base;
-    longint sof_count;
+    int          slot;
+    int          beats;
+    int          count;
+    longint      base;
+    longint      sof_count;
+    logic [31:0] data;
     bring_up();
-    set_irq_enable(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_SIZE);
+    set_irq_enable(IRQ_ALL);
 
     // one frame done and one order error behind the reset
     send_frame("w130_h6");
@@ -1325,7 +1510,7 @@ module neenah_idwt_tb;
     push_stray_beat(slot);
     wait_output(2000, "stray beat");
     expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "events before the core reset");
-    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_SIZE);
+    clear_irq_status(IRQ_ALL);
     expect_irq_status(32'h0, "cleared before the core reset");
 
     // long core reset in the middle of a frame
@@ -1408,10 +1593,118 @@ module neenah_idwt_tb;
     wait_output(5000, "frame after the reset within the start-of-frame cycle");
     expect_irq_status(IRQ_FRAME_DONE, "frame done after the reset within the start-of-frame cycle");
     expect_frame_count(5, "frame count after the reset within the start-of-frame cycle");
+
+    // a first beat held at the port through rst_n is never reported
+    clear_irq_status(IRQ_ALL);
+    expect_irq_exact(32'h0, "cleared before the frame start resets");
+    hold_port();
+    send_frame("w130_h6", ABORTED);
+    sb_max_lines[sb_count - 1] = 0;
+    wait_start_held();
+    repeat (50) @(negedge clk);
+    rst_n = 1'b0;
+    core_reset_cut();
+    flush_driver();
+    sink_mode = SINK_ALWAYS;
+    repeat (60) @(negedge clk);
+    @(posedge pclk);
+    #1;
+    rst_n = 1'b1;
+    coef_block_cycles = 4;
+
+    // this read's setup phase is the first pclk cycle after rst_n rises
+    apb_read(ADDR_IRQ_STATUS, data);
+    if (data !== 32'h0) begin
+      fail($sformatf("IRQ_STATUS reads %08h in the first access after rst_n; the held first beat was never taken", data));
+    end
+    expect_irq_exact(32'h0, "no frame start from a first beat held through rst_n");
+
+    // frame start set before rst_n is kept, with irq high throughout
+    beats = start_beats;
+    send_frame("w130_h6", ABORTED, -1, CORRUPT_POS, -1, 1'b0);
+    wait_start_taken(beats);
+    expect_irq_exact(IRQ_FRAME_START, "frame start before rst_n");
+    while (line_length < 10) begin
+      @(negedge clk);
+    end
+    rst_n = 1'b0;
+    core_reset_cut();
+    flush_driver();
+    repeat (20) begin
+      @(negedge pclk);
+      if (irq !== 1'b1) begin
+        fail("irq fell during rst_n with frame start set and enabled");
+      end
+    end
+    @(posedge pclk);
+    #1;
+    rst_n = 1'b1;
+    coef_block_cycles = 4;
+    apb_read(ADDR_IRQ_STATUS, data);
+    if (data !== IRQ_FRAME_START) begin
+      fail($sformatf("IRQ_STATUS reads %08h in the first access after rst_n, expected frame start alone", data));
+    end
+    expect_irq_exact(IRQ_FRAME_START, "frame start kept through rst_n");
+    clear_irq_status(IRQ_FRAME_START);
+    send_frame("w130_h6", EXACT, -1, CORRUPT_POS, -1, 1'b0);
+    wait_output(20000, "frame after the rst_n with frame start set");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame after the rst_n with frame start set");
+
+    // frame start queued behind frame done is lost at rst_n
+    // The last beat of a frame is held until the next frame's line 0 waits
+    // behind it. rst_n falls four cycles after the next frame's first beat is
+    // taken, while frame done still holds the event channel, so frame start
+    // has not left the core. Frame done itself may or may not be delivered.
+    clear_irq_status(IRQ_ALL);
+    load_case("w64_h2", slot);
+    base = vid_beats;
+    sink_mode    = SINK_COUNT;
+    sink_allowed = base + longint'(case_vid_beats[slot]) - 1;
+    send_frame("w64_h2");
+    send_frame("w64_h2", ABORTED, -1, CORRUPT_POS, -1, 1'b0);
+    while (vid_beats < sink_allowed || vid_tvalid !== 1'b1) begin
+      @(negedge clk);
+    end
+    repeat (3000) @(negedge clk);
+    clear_irq_status(IRQ_FRAME_START);
+    expect_irq_exact(32'h0, "before frame done meets the next frame start");
+    beats = start_beats;
+    sink_mode = SINK_ALWAYS;
+    wait_start_taken(beats);
+    if (start_cycle - frame_last_cycle != 1) begin
+      fail($sformatf("bench: the next frame's first beat came %0d cycles after frame done, not in the next cycle",
+                     start_cycle - frame_last_cycle));
+    end
+    repeat (4) @(negedge clk);
+    rst_n = 1'b0;
+    core_reset_cut();
+    flush_driver();
+    start_model = START_CLEAR;
+    repeat (60) @(negedge clk);
+    rst_n = 1'b1;
+    coef_block_cycles = 4;
+    repeat (40) @(negedge pclk);
+    apb_read(ADDR_STATUS, data);
+    count = int'(data[31:16]);
+    apb_read(ADDR_IRQ_STATUS, data);
+    if ((data & IRQ_FRAME_START) != 0) begin
+      fail($sformatf("frame start raised behind frame done just before rst_n was reported (IRQ_STATUS %08h)", data));
+    end
+    if (count != frames_since_presetn && count != frames_since_presetn - 1) begin
+      fail($sformatf("frame count %0d after frame done met rst_n, expected %0d or one less", count, frames_since_presetn));
+    end else if (data[0] !== (count == frames_since_presetn)) begin
+      fail($sformatf("frame done %b in IRQ_STATUS disagrees with frame count %0d after rst_n", data[0], count));
+    end
+    frames_since_presetn = count;
+    clear_irq_status(IRQ_ALL);
+    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
+    wait_output(5000, "frame after frame start was lost to rst_n");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame after frame start was lost to rst_n");
   endtask
 
   task automatic test_apb_reset();
     int          slot;
+    int          beats;
     int          waits;
     longint      base;
     longint      accepted;
@@ -1422,7 +1715,7 @@ module neenah_idwt_tb;
     logic [31:0] data;
     logic        error;
     bring_up();
-    set_irq_enable(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_SIZE);
+    set_irq_enable(IRQ_ALL);
 
     // one frame done and one order error behind the reset, left set
     send_frame("w130_h6");
@@ -1573,6 +1866,68 @@ module neenah_idwt_tb;
     wait_output(20000, "frame after the second presetn");
     expect_irq_status(IRQ_FRAME_DONE, "frame done after the second presetn");
     expect_frame_count(1, "frame count after the second presetn");
+
+    // first beat held through presetn and taken inside the drop window
+    set_irq_enable(IRQ_ALL);
+    clear_irq_status(IRQ_ALL);
+    expect_irq_exact(32'h0, "cleared before the frame start resets");
+    hold_port();
+    send_frame("w130_h6");
+    wait_start_held();
+    repeat (100) @(negedge clk);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    @(posedge pclk);
+    #1;
+    presetn = 1'b1;
+    frames_since_presetn = 0;
+    irq_enable_shadow    = '0;
+    fork
+      begin
+        #(LATE_START_NS);
+        sink_mode = SINK_ALWAYS;
+      end
+    join_none
+
+    // this write's setup phase is the first pclk cycle after presetn rises
+    apb_access(1'b1, ADDR_IRQ_ENABLE, IRQ_ALL, 3, data, error);
+    if (error !== 1'b0) begin
+      fail("the IRQ_ENABLE write in the first cycle after presetn answered with apb_pslverr");
+    end
+    irq_enable_shadow = IRQ_ALL;
+    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL, "IRQ_ENABLE written in the first cycle after presetn");
+    wait_output(20000, "frame through presetn with its first beat in the drop window");
+    expect_irq_exact(IRQ_FRAME_DONE, "first beat taken in the presetn drop window");
+    expect_frame_count(1, "frame count after the frame through presetn");
+    clear_irq_status(IRQ_FRAME_DONE);
+
+    // frame start set before presetn is cleared, and irq with it
+    beats = start_beats;
+    send_frame("w130_h6");
+    wait_start_taken(beats);
+    expect_irq_exact(IRQ_FRAME_START, "frame start before presetn");
+    while (line_length < 10) begin
+      @(negedge clk);
+    end
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (4) begin
+      @(negedge pclk);
+      if (irq !== 1'b0) begin
+        fail("irq is high while presetn is low");
+      end
+    end
+    presetn = 1'b1;
+    frames_since_presetn = 0;
+    irq_enable_shadow    = '0;
+    repeat (4) @(negedge pclk);
+    set_irq_enable(IRQ_ALL);
+    wait_output(20000, "frame through presetn with frame start set");
+    expect_irq_exact(IRQ_FRAME_DONE, "frame start from before presetn");
+    send_frame("w66_h4");
+    wait_output(20000, "frame after the frame start resets");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame after the frame start resets");
   endtask
 
   task automatic test_registers();
@@ -1607,9 +1962,11 @@ module neenah_idwt_tb;
     apb_write(ADDR_FORMAT, 32'hFFFF_FFFE);
     apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h2, "FORMAT pattern");
     apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFA);
-    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE pattern");
+    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hA, "IRQ_ENABLE pattern");
+    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5);
+    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "IRQ_ENABLE inverse pattern");
     apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE with every bit written");
+    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE with every bit written");
     apb_write(ADDR_IRQ_ENABLE, 32'h0);
     apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
     apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with bit 0 clear");
@@ -1796,6 +2153,219 @@ module neenah_idwt_tb;
     expect_irq_status(IRQ_FRAME_DONE, "frame done after the register frames");
   endtask
 
+  task automatic test_frame_start();
+    int          slot;
+    int          beats;
+    int          lines;
+    int          trial;
+    int          same;
+    int          earlier;
+    int          later;
+    longint      base;
+    longint      release_edge;
+    longint      clear_edge;
+    longint      event_edge;
+    logic [31:0] data;
+    bring_up();
+
+    // first beat held at the port with the event channel idle
+    set_irq_enable(IRQ_FRAME_START);
+    hold_port();
+    send_frame("w130_h6");
+    wait_start_held();
+    repeat (300) @(negedge clk);
+    expect_irq_exact(32'h0, "frame start while the first beat is held");
+    beats = start_beats;
+    sink_allowed = vid_beats + 1;
+    wait_start_taken(beats);
+    expect_irq_exact(IRQ_FRAME_START, "frame start with the rest of the frame held");
+    if (vid_beats != sink_allowed) begin
+      fail("the held port took more than the first beat");
+    end
+    sink_mode = SINK_ALWAYS;
+    wait_output(20000, "frame after the held first beat");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame done after the held first beat");
+    clear_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_START);
+    expect_irq_exact(32'h0, "cleared after the held first beat");
+
+    // first beat released while an order error holds the event channel
+    // irq rises one pclk after the order error is set, when the core still
+    // waits for the acknowledge to fall, so the frame start queues behind it.
+    load_case("w64_h2", slot);
+    set_irq_enable(IRQ_ORDER);
+    hold_port();
+    send_frame("w64_h2");
+    wait_start_held();
+    wait_driver_empty();
+    repeat (100) @(negedge clk);
+    push_stray_beat(slot);
+    wait_irq(1'b1, "order error behind the held first beat");
+    @(negedge clk);
+    beats = start_beats;
+    sink_allowed = vid_beats + 1;
+    wait_start_taken(beats);
+    expect_irq_exact(IRQ_ORDER | IRQ_FRAME_START, "frame start behind an order error");
+    sink_mode = SINK_ALWAYS;
+    wait_output(5000, "frame behind the order error");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_FRAME_START, "frame done behind the order error");
+    clear_irq_status(IRQ_ALL);
+    expect_irq_exact(32'h0, "cleared after the order error");
+
+    // clear of frame start against its own event
+    // The clear moves by a pclk each frame. irq rises one pclk after the bit
+    // is set, so the event's cycle is known, and the bit must be seen set at
+    // least once whenever the clear comes.
+    set_irq_enable(IRQ_FRAME_START);
+    same    = 0;
+    earlier = 0;
+    later   = 0;
+    trial   = 0;
+    while (trial < 12 && (same == 0 || earlier == 0 || later == 0)) begin
+      hold_port();
+      send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
+      wait_start_held();
+      repeat (100) @(negedge clk);
+      @(negedge pclk);
+      release_edge = pclk_edges;
+      beats = start_beats;
+      sink_allowed = vid_beats + 1;
+      repeat (trial % 6) @(negedge pclk);
+      clear_irq_status(IRQ_FRAME_START);
+      clear_edge = apb_edge;
+      repeat (40) @(negedge pclk);
+      apb_read(ADDR_IRQ_STATUS, data);
+      if (start_beats == beats) begin
+        fail("the held first beat was not taken");
+      end else if (irq_rise_edge <= release_edge) begin
+        fail($sformatf("frame start never reached irq; the clear at pclk edge %0d took it (first beat released at edge %0d)",
+                       clear_edge, release_edge));
+      end else begin
+        event_edge = irq_rise_edge - 1;
+        if (event_edge < clear_edge) begin
+          earlier++;
+          if (data[3] !== 1'b0 || irq !== 1'b0 || irq_fall_edge != clear_edge + 1) begin
+            fail($sformatf("clear at pclk edge %0d after frame start at %0d: IRQ_STATUS %08h, irq %b",
+                           clear_edge, event_edge, data, irq));
+          end
+        end else begin
+          if (event_edge == clear_edge) begin
+            same++;
+          end else begin
+            later++;
+          end
+          if (data[3] !== 1'b1 || irq !== 1'b1 || irq_fall_edge > irq_rise_edge) begin
+            fail($sformatf("clear at pclk edge %0d took frame start set at %0d: IRQ_STATUS %08h, irq %b",
+                           clear_edge, event_edge, data, irq));
+          end
+        end
+      end
+      sink_mode = SINK_ALWAYS;
+      wait_output(5000, "frame of a clear against frame start");
+      poll(ADDR_STATUS, STATUS_COUNT, frames_since_presetn << 16, 400, "frame count after a clear against frame start");
+      clear_irq_status(IRQ_FRAME_DONE | IRQ_FRAME_START);
+      trial++;
+    end
+    note($sformatf("clears against frame start: %0d before, %0d in the same pclk cycle, %0d after, in %0d frames",
+                   later, same, earlier, trial));
+    if (same == 0) begin
+      fail($sformatf("bench: no clear met its frame start in the same pclk cycle in %0d frames", trial));
+    end
+    expect_irq_exact(32'h0, "after the clears against frame start");
+
+    // plain clear, bit by bit
+    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
+    wait_output(5000, "frame before the plain clears");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame done and frame start before the plain clears");
+    clear_irq_status(IRQ_FRAME_DONE);
+    expect_irq_exact(IRQ_FRAME_START, "frame start left by a clear of frame done");
+    clear_irq_status(IRQ_FRAME_START);
+    expect_irq_exact(32'h0, "frame start cleared");
+
+    // frame done and the next frame's start meet while the channel is busy
+    // The last beat of a frame is held until the next frame's line 0 waits
+    // behind it, so the two events come in consecutive cycles.
+    set_irq_enable(IRQ_FRAME_DONE | IRQ_FRAME_START);
+    base = vid_beats;
+    sink_mode    = SINK_COUNT;
+    sink_allowed = base + longint'(case_vid_beats[slot]) - 1;
+    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
+    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
+    while (vid_beats < sink_allowed || vid_tvalid !== 1'b1) begin
+      @(negedge clk);
+    end
+    repeat (3000) @(negedge clk);
+    clear_irq_status(IRQ_FRAME_START);
+    expect_irq_exact(32'h0, "before frame done meets the next frame start");
+    beats = start_beats;
+    sink_mode = SINK_ALWAYS;
+    wait_start_taken(beats);
+    if (start_cycle - frame_last_cycle != 1) begin
+      fail($sformatf("bench: the next frame's first beat came %0d cycles after frame done, not in the next cycle",
+                     start_cycle - frame_last_cycle));
+    end
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame done and the next frame start on a busy channel");
+    wait_output(5000, "frame after the meeting events");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame done after the meeting events");
+    clear_irq_status(IRQ_ALL);
+
+    // abort with line 0 complete and its first beat held at the port
+    set_irq_enable(IRQ_ORDER | IRQ_FRAME_START);
+    load_case("w130_h6", slot);
+    lines = sb_aborted_lines;
+    hold_port();
+    send_frame("w130_h6", ABORTED, case_precinct[slot] + case_precinct[slot] / 2, CORRUPT_POS);
+    wait_start_held();
+    wait_driver_empty();
+    repeat (3000) @(negedge clk);
+    expect_irq_exact(IRQ_ORDER, "aborted frame with line 0 held at the port");
+    sink_mode = SINK_ALWAYS;
+    base = cycle;
+    while (sb_aborted_lines == lines && cycle - base < 2000) begin
+      @(negedge clk);
+    end
+    if (sb_aborted_lines == lines) begin
+      fail("the aborted frame did not send its complete line 0");
+    end
+    expect_irq_exact(IRQ_ORDER | IRQ_FRAME_START, "aborted frame with line 0 complete");
+    expect_frame_count(frames_since_presetn, "frame count after the aborted frame");
+    clear_irq_status(IRQ_ORDER | IRQ_FRAME_START);
+    send_frame("w66_h4");
+    wait_output(20000, "frame after the aborted frame");
+    expect_irq_exact(IRQ_FRAME_DONE | IRQ_FRAME_START, "frame after the aborted frame");
+    clear_irq_status(IRQ_ALL);
+
+    // abort before line 0 is complete
+    lines = sb_aborted_lines;
+    beats = start_beats;
+    send_frame("w130_h6", ABORTED, 40, CORRUPT_POS);
+    wait_driver_empty();
+    repeat (2000) @(negedge clk);
+    expect_irq_exact(IRQ_ORDER, "frame aborted before its line 0 was complete");
+    if (sb_aborted_lines != lines || start_beats != beats) begin
+      fail("a frame aborted before its line 0 was complete sent output");
+    end
+    clear_irq_status(IRQ_ORDER);
+    send_frame("w130_h6");
+    wait_start_taken(beats);
+    expect_irq_exact(IRQ_FRAME_START, "first beat of the frame after the early abort");
+    clear_irq_status(IRQ_FRAME_START);
+    wait_output(20000, "frame after the early abort");
+    expect_irq_exact(IRQ_FRAME_DONE, "frame after the early abort, frame start cleared after line 0");
+
+    // a release 1.0 driver: all ones to IRQ_ENABLE, clears with 0x7
+    send_frame("w64_h2");
+    wait_output(5000, "frame for the release 1.0 driver");
+    set_irq_enable(32'hFFFF_FFFF);
+    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL, "IRQ_ENABLE after all ones");
+    clear_irq_status(32'h7);
+    expect_irq_exact(IRQ_FRAME_START, "frame start left by a clear with 0x7, irq stays high");
+    set_irq_enable(32'h7);
+    wait_irq(1'b0, "IRQ_ENABLE bit 3 written 0");
+    expect_irq_exact(IRQ_FRAME_START, "frame start masked");
+    clear_irq_status(IRQ_FRAME_START);
+    expect_irq_exact(32'h0, "frame start cleared at the end");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1814,6 +2384,7 @@ module neenah_idwt_tb;
       "core_reset":   test_core_reset();
       "apb_reset":    test_apb_reset();
       "registers":    test_registers();
+      "frame_start":  test_frame_start();
       default: begin
         fail($sformatf("unknown test '%0s'", test_name));
         finish_run();
