module neenah_idwt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SLOTS  = 11;
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_LINE   = 1024;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_LINES  = 4096;
  localparam int FAIL_LIMIT = 20;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_SIZE       = 12'h008;
  localparam logic [11:0] ADDR_FORMAT     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_PENDING    = 32'h4;
  localparam logic [31:0] STATUS_COUNT      = 32'hFFFF_0000;

  localparam logic [31:0] IRQ_FRAME_DONE = 32'h1;
  localparam logic [31:0] IRQ_ORDER      = 32'h2;
  localparam logic [31:0] IRQ_SIZE       = 32'h4;

  localparam int EXACT   = 0;
  localparam int ABORTED = 1;

  localparam int CORRUPT_POS       = 0;
  localparam int CORRUPT_COMPONENT = 1;
  localparam int CORRUPT_BAND      = 2;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_BURSTS = 3;
  localparam int SINK_LONG   = 4;
  localparam int SINK_EDGES  = 5;

  // the snapshot crosses to clk through a handshake whose latency no port shows
  localparam int SNAPSHOT_MARGIN_PCLK = 16;

  // from presetn rising to a wrong beat that raises its event well inside the drop window
  localparam real LATE_EVENT_NS = 70.0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [63:0] coef_data = '0;
  logic [4:0]  coef_band = '0;
  logic [9:0]  coef_pos = '0;
  logic        coef_sof = 1'b0;
  logic        vid_tvalid;
  logic        vid_tready = 1'b0;
  logic [63:0] vid_tdata;
  logic        vid_tuser;
  logic        vid_tlast;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  neenah_idwt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .coef_band   (coef_band),
    .coef_pos    (coef_pos),
    .coef_sof    (coef_sof),
    .vid_tvalid  (vid_tvalid),
    .vid_tready  (vid_tready),
    .vid_tdata   (vid_tdata),
    .vid_tuser   (vid_tuser),
    .vid_tlast   (vid_tlast),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_mode   (test_mode)
  );

  // run control
  string       test_name = "";
  int unsigned seed = 1;
  real         clk_period_ns = 8.695;
  int          lanes = 4;
  int          fail_count = 0;
  longint      cycle = 0;
  longint      run_start_cycle = 0;
  bit          checks_on = 1'b0;

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL [%0s] at %0.1f ns, cycle %0d: %0s", test_name, $realtime, cycle, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL [%0s] stopped after %0d failed checks", test_name, fail_count);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0s] %0.1f ns: %0s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%0s] %0d checks failed", test_name, fail_count);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (clk_period_ns < 1.0) begin
      clk_period_ns = 8.695;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk has its own phase so the two clocks never keep a fixed relation
  initial begin
    #3.3;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    string  name;
    int     limit;
    name = "";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload":     limit = 90000;
      "rate1280":     limit = 40000;
      "stalls":       limit = 150000;
      "backpressure": limit = 100000;
      default:        limit = 60000;
    endcase
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog expired after %0d cycles", limit));
    finish_run();
  end

  // case store
  logic [79:0] coef_store [MAX_SLOTS][MAX_BEATS];
  logic [65:0] vid_store  [MAX_SLOTS][MAX_BEATS];
  logic [79:0] coef_file  [MAX_BEATS];
  logic [65:0] vid_file   [MAX_BEATS];
  logic [31:0] cfg_file   [5];
  string       case_name        [MAX_SLOTS];
  int          case_width       [MAX_SLOTS];
  int          case_height      [MAX_SLOTS];
  int          case_format      [MAX_SLOTS];
  int          case_coef_beats  [MAX_SLOTS];
  int          case_vid_beats   [MAX_SLOTS];
  int          case_line_beats  [MAX_SLOTS];
  int          case_precinct    [MAX_SLOTS];
  int          case_count = 0;

  // a beat with sof, component 3 and spare bits set can never occur in a case
  localparam logic [79:0] COEF_EMPTY = {80{1'b1}};
  localparam logic [65:0] VID_EMPTY  = {66{1'b1}};

  task automatic load_file(input string name);
    string path;
    int    file;
    int    width;
    int    height;
    int    coef_beats;
    int    vid_beats;
    int    slot;

    if (case_count >= MAX_SLOTS) begin
      fail($sformatf("too many cases loaded for %0s", name));
      finish_run();
    end

    path = {"tests/cases/", name, "/"};
    foreach (cfg_file[i]) begin
      cfg_file[i] = '0;
    end
    file = $fopen({path, "cfg.mem"}, "r");
    if (file == 0) begin
      fail($sformatf("test vectors %0scfg.mem not found (run from the project root)", path));
      finish_run();
    end
    $fclose(file);
    $readmemh({path, "cfg.mem"}, cfg_file);
    width      = int'(cfg_file[0]);
    height     = int'(cfg_file[1]);
    coef_beats = int'(cfg_file[3]);
    vid_beats  = int'(cfg_file[4]);
    if (width < 64 || width > 1920 || width % 2 != 0 || height < 2 || height > MAX_LINES || height % 2 != 0
        || coef_beats <= 0 || coef_beats > MAX_BEATS || coef_beats % (height / 2) != 0
        || vid_beats != width / 2 * height || vid_beats > MAX_BEATS) begin
      fail($sformatf("case %0s: cfg.mem does not describe a valid frame (%0d x %0d, %0d coefficient beats, %0d output beats)",
                     name, width, height, coef_beats, vid_beats));
      finish_run();
    end

    foreach (coef_file[i]) begin
      coef_file[i] = COEF_EMPTY;
    end
    foreach (vid_file[i]) begin
      vid_file[i] = VID_EMPTY;
    end
    $readmemh({path, "coef.mem"}, coef_file);
    $readmemh({path, "vid.mem"}, vid_file);
    if (coef_file[coef_beats - 1] === COEF_EMPTY || (coef_beats < MAX_BEATS && coef_file[coef_beats] !== COEF_EMPTY)) begin
      fail($sformatf("case %0s: coef.mem does not hold %0d beats", name, coef_beats));
      finish_run();
    end
    if (vid_file[vid_beats - 1] === VID_EMPTY || (vid_beats < MAX_BEATS && vid_file[vid_beats] !== VID_EMPTY)) begin
      fail($sformatf("case %0s: vid.mem does not hold %0d beats", name, vid_beats));
      finish_run();
    end
    if (coef_file[0][79] !== 1'b1 || vid_file[0][65] !== 1'b1 || vid_file[width / 2 - 1][64] !== 1'b1) begin
      fail($sformatf("case %0s: first beats carry no sof, tuser or tlast", name));
      finish_run();
    end

    slot = case_count;
    case_count++;
    case_name[slot]       = name;
    case_width[slot]      = width;
    case_height[slot]     = height;
    case_format[slot]     = int'(cfg_file[2] & 32'h3);
    case_coef_beats[slot] = coef_beats;
    case_vid_beats[slot]  = vid_beats;
    case_line_beats[slot] = width / 2;
    case_precinct[slot]   = coef_beats / (height / 2);
    for (int i = 0; i < coef_beats; i++) begin
      coef_store[slot][i] = coef_file[i];
    end
    for (int i = 0; i < vid_beats; i++) begin
      vid_store[slot][i] = vid_file[i];
    end
  endtask

  // every case is loaded once at time 0 and looked up by name
  task automatic load_case(input string name, output int slot);
    slot = 0;
    for (int s = 0; s < case_count; s++) begin
      if (case_name[s] == name) begin
        slot = s;
        return;
      end
    end
    fail($sformatf("bench: case %0s is not in the case list", name));
  endtask

  string case_list [MAX_SLOTS] = '{"w1920_h16", "w1280_h8", "w64_h2", "w66_h4", "w130_h6", "w194_h4_fmt8",
                                   "w96_h4_rep", "w128_h4_full", "w256_h2", "w640_h4_fmt8rep",
                                   "w64_h4_sat"};

  // coefficient driver
  logic [79:0] coef_queue [$];
  bit          driver_flush = 1'b0;
  int          coef_gap_percent = 0;
  int          coef_long_gap_permille = 0;
  int          coef_gap_left = 0;
  logic [31:0] driver_random = 32'h2545_F491;
  logic        coef_taken = 1'b0;
  longint      coef_accepted = 0;
  longint      coef_refused = 0;
  longint      sof_queued = 0;
  longint      sof_accepted = 0;
  longint      sof_accepted_at = 0;
  int          coef_block_cycles = 0;

  initial begin : coef_driver
    logic [79:0] beat;
    forever begin
      @(negedge clk);
      if (coef_valid && coef_taken) begin
        coef_valid = 1'b0;
      end
      if (driver_flush) begin
        coef_queue.delete();
        coef_valid    = 1'b0;
        coef_gap_left = 0;
        driver_flush  = 1'b0;
      end
      if (!coef_valid) begin
        driver_random = xorshift(driver_random);
        if (coef_queue.size() > 0 && coef_gap_left > 0) begin
          coef_gap_left--;
        end else if (coef_queue.size() > 0 && int'(driver_random[31:20]) % 1000 < coef_long_gap_permille) begin
          coef_gap_left = 20 + int'(driver_random[15:0]) % 200;
        end else if (coef_queue.size() > 0 && int'(driver_random[19:8]) % 100 >= coef_gap_percent) begin
          beat = coef_queue.pop_front();
          {coef_sof, coef_band, coef_pos, coef_data} = beat;
          coef_valid = 1'b1;
        end
        // idle cycles carry junk so a beat is only ever taken with valid
        if (!coef_valid) begin
          coef_data = {driver_random, xorshift(driver_random)};
          coef_band = driver_random[4:0];
          coef_pos  = driver_random[17:8];
          coef_sof  = driver_random[21];
        end
      end
    end
  end

  always @(posedge clk) begin
    coef_taken = coef_valid && coef_ready === 1'b1;
    if (checks_on) begin
      if ($isunknown(coef_ready) && rst_n) begin
        fail("coef_ready is unknown");
      end
      if (!rst_n && coef_ready !== 1'b0) begin
        fail("coef_ready is high while rst_n holds the core in reset");
      end
      if (coef_taken && coef_block_cycles > 0) begin
        fail("a coefficient beat was accepted in the first cycles after core reset, before the snapshot can have returned");
      end
    end
    if (coef_block_cycles > 0 && rst_n) begin
      coef_block_cycles--;
    end
    if (coef_valid && !coef_taken) begin
      coef_refused++;
    end
    if (coef_taken) begin
      if (coef_sof) begin
        sof_accepted++;
        sof_accepted_at = coef_accepted;
      end
      coef_accepted++;
    end
  end

  task automatic push_beats(input int slot, input int count, input int corrupt_index, input int corrupt_kind);
    logic [79:0] beat;
    for (int i = 0; i < count; i++) begin
      beat = coef_store[slot][i];
      if (i == corrupt_index) begin
        case (corrupt_kind)
          CORRUPT_POS:       beat[66] = ~beat[66];
          CORRUPT_COMPONENT: beat[77] = ~beat[77];
          default:           beat[74] = ~beat[74];
        endcase
      end
      coef_queue.push_back(beat);
      if (beat[79]) begin
        sof_queued++;
      end
    end
  endtask

  task automatic push_range(input int slot, input int first, input int last);
    for (int i = first; i < last; i++) begin
      coef_queue.push_back(coef_store[slot][i]);
      if (coef_store[slot][i][79]) begin
        sof_queued++;
      end
    end
  endtask

  task automatic push_stray_beat(input int slot);
    logic [79:0] beat;
    beat = coef_store[slot][3];
    beat[79] = 1'b0;
    coef_queue.push_back(beat);
  endtask

  task automatic flush_driver();
    driver_flush = 1'b1;
    wait (driver_flush == 1'b0);
    sof_queued = sof_accepted;
  endtask

  // sink
  int          sink_mode = SINK_ALWAYS;
  int          sink_percent = 100;
  int          sink_stall_left = 0;
  int          sink_run_left = 0;
  int          sink_long_stalls = 0;
  longint      sink_mark = -1;
  logic [31:0] sink_random = 32'h9E37_79B9;

  initial begin : sink
    forever begin
      @(negedge clk);
      vid_tready = sink_next();
    end
  end

  // scoreboard
  int          sb_slot       [MAX_FRAMES];
  int          sb_kind       [MAX_FRAMES];
  int          sb_max_lines  [MAX_FRAMES];
  int          sb_next_line  [MAX_FRAMES];
  int          sb_count = 0;
  int          sb_frame = 0;
  int          sb_exact_done = 0;
  int          sb_aborted_lines = 0;
  int          frames_since_presetn = 0;
  logic [65:0] line_buffer [MAX_LINE];
  int          line_length = 0;
  longint      vid_beats = 0;
  longint      vid_lines = 0;
  longint      tlast_cycle [MAX_LINES];
  longint      frame_first_cycle = 0;
  longint      frame_last_cycle = 0;
  real         frame_first_ns = 0.0;
  real         frame_last_ns = 0.0;

  function automatic logic sink_next();
    longint mark;
    sink_random = xorshift(sink_random);
    case (sink_mode)
      SINK_RANDOM: begin
        return int'(sink_random[23:8]) % 100 < sink_percent;
      end
      SINK_TOGGLE: begin
        return !vid_tready;
      end
      SINK_BURSTS: begin
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          return 1'b0;
        end
        if (int'(sink_random[23:8]) % 100 < sink_percent) begin
          sink_stall_left = int'(sink_random[30:28]);
          return 1'b0;
        end
        return 1'b1;
      end
      SINK_LONG: begin
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          return 1'b0;
        end
        if (sink_run_left > 0 || sink_long_stalls == 0) begin
          sink_run_left--;
          return 1'b1;
        end
        sink_long_stalls--;
        sink_stall_left = 1000 + int'(sink_random[15:0]) % 1500;
        sink_run_left   = 100 + int'(sink_random[31:20]) % 600;
        return 1'b0;
      end
      SINK_EDGES: begin
        // stall once in front of the first two beats and the last beat of every line
        mark = vid_beats;
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          return 1'b0;
        end
        if ((line_length < 2 || (vid_tvalid === 1'b1 && vid_tlast === 1'b1)) && sink_mark != mark) begin
          sink_mark       = mark;
          sink_stall_left = int'(sink_random[9:8]);
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  function automatic int sb_expect(input int slot, input int kind, input int max_lines);
    int index;
    if (sb_count >= MAX_FRAMES) begin
      fail("too many frames for the scoreboard");
      return 0;
    end
    index = sb_count;
    sb_slot[index]      = slot;
    sb_kind[index]      = kind;
    sb_max_lines[index] = max_lines;
    sb_next_line[index] = 0;
    sb_count++;
    return index;
  endfunction

  function automatic bit line_matches(input int slot, input int line);
    int beats;
    beats = case_line_beats[slot];
    if (line_length != beats) begin
      return 1'b0;
    end
    for (int b = 0; b < beats; b++) begin
      if (line_buffer[b] !== vid_store[slot][line * beats + b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string beat_text(input logic [65:0] beat);
    return $sformatf("tuser %b tlast %b tdata %016h", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic void report_line(input int frame, input int line, input string reason);
    int slot;
    int beats;
    slot  = sb_slot[frame];
    beats = case_line_beats[slot];
    if (line_length != beats) begin
      fail($sformatf("frame %0d (%0s) line %0d: %0s; %0d beats received up to tlast, %0d expected",
                     frame, case_name[slot], line, reason, line_length, beats));
      return;
    end
    for (int b = 0; b < beats; b++) begin
      if (line_buffer[b] !== vid_store[slot][line * beats + b]) begin
        fail($sformatf("frame %0d (%0s) line %0d beat %0d: %0s; got %0s, expected %0s",
                       frame, case_name[slot], line, b, reason, beat_text(line_buffer[b]),
                       beat_text(vid_store[slot][line * beats + b])));
        return;
      end
    end
  endfunction

  function automatic void exact_line(input int frame, input int line);
    int slot;
    slot = sb_slot[frame];
    if (!line_matches(slot, line)) begin
      report_line(frame, line, "output differs from the reference");
    end
    if (line == 0) begin
      frame_first_cycle = cycle;
      frame_first_ns    = $realtime;
    end
    if (line < MAX_LINES) begin
      tlast_cycle[line] = cycle;
    end
    sb_frame = frame;
    sb_next_line[frame] = line + 1;
    if (line + 1 == case_height[slot]) begin
      sb_exact_done++;
      frames_since_presetn++;
      frame_last_cycle = cycle;
      frame_last_ns    = $realtime;
      sb_frame = frame + 1;
    end
  endfunction

  // A line belongs to the current frame, or to a later one when every frame
  // in between was aborted; an aborted frame may send any of its lines that
  // were complete, in order, and the next frame must start with its line 0.
  function automatic void sb_line();
    int frame;
    int first;
    int limit;
    int slot;
    vid_lines++;
    if (line_length > MAX_LINE) begin
      fail($sformatf("line of %0d beats without tlast", line_length));
      return;
    end
    frame = sb_frame;
    while (frame < sb_count) begin
      slot = sb_slot[frame];
      if (sb_kind[frame] == EXACT) begin
        if (frame == sb_frame) begin
          exact_line(frame, sb_next_line[frame]);
        end else begin
          if (!line_matches(slot, 0)) begin
            report_line(frame, 0, "line matches neither a line of the aborted frame before nor line 0 of this frame");
          end
          exact_line(frame, 0);
        end
        return;
      end
      first = (frame == sb_frame) ? sb_next_line[frame] : 0;
      limit = sb_max_lines[frame] < case_height[slot] ? sb_max_lines[frame] : case_height[slot];
      for (int line = first; line < limit; line++) begin
        if (line_matches(slot, line)) begin
          sb_frame = frame;
          sb_next_line[frame] = line + 1;
          sb_aborted_lines++;
          note($sformatf("aborted frame %0d (%0s) sent its line %0d", frame, case_name[slot], line));
          return;
        end
      end
      frame++;
    end
    fail($sformatf("output line %0d (%0d beats, first %0s) matches no expected frame",
                   vid_lines - 1, line_length, beat_text(line_buffer[0])));
  endfunction

  function automatic bit sb_exact_pending();
    for (int frame = sb_frame; frame < sb_count; frame++) begin
      if (sb_kind[frame] == EXACT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // vid monitor
  bit          in_line = 1'b0;
  bit          held = 1'b0;
  logic [65:0] held_beat = '0;
  bit          vid_quiet = 1'b0;

  always @(posedge clk) begin
    logic [65:0] beat;
    beat = {vid_tuser, vid_tlast, vid_tdata};
    if (checks_on && rst_n) begin
      if ($isunknown(vid_tvalid)) begin
        fail("vid_tvalid is unknown");
      end
      if (vid_quiet && vid_tvalid !== 1'b0) begin
        fail("vid_tvalid is high after core reset before any coefficient beat was accepted");
      end
      if (held && (vid_tvalid !== 1'b1 || beat !== held_beat)) begin
        fail($sformatf("a vid beat changed or was withdrawn while vid_tready was low (held %0s)", beat_text(held_beat)));
      end
      if (in_line && vid_tready && vid_tvalid !== 1'b1) begin
        fail($sformatf("gap in line after %0d beats while vid_tready was high", line_length));
      end
      if (vid_tvalid === 1'b1 && vid_tready) begin
        if (line_length < MAX_LINE) begin
          line_buffer[line_length] = beat;
        end
        line_length++;
        vid_beats++;
        in_line = 1'b1;
        if (vid_tlast === 1'b1) begin
          sb_line();
          line_length = 0;
          in_line = 1'b0;
        end else if (line_length == MAX_LINE + 1) begin
          fail("line runs past the largest width without tlast");
        end
      end
      held = vid_tvalid === 1'b1 && !vid_tready;
      held_beat = beat;
    end else if (!rst_n) begin
      if (checks_on && vid_tvalid !== 1'b0) begin
        fail("vid_tvalid is high while rst_n holds the core in reset");
      end
      in_line = 1'b0;
      held = 1'b0;
    end
  end

  // Everything in flight in the core is lost at a core reset; the scoreboard
  // drops the partial line and moves on to the frames queued afterwards.
  function automatic void core_reset_cut();
    for (int frame = sb_frame; frame < sb_count; frame++) begin
      if (sb_kind[frame] == EXACT) begin
        fail($sformatf("bench: frame %0d was expected whole but is cut by a core reset", frame));
      end
    end
    sb_frame    = sb_count;
    line_length = 0;
    in_line     = 1'b0;
    held        = 1'b0;
    vid_quiet   = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (coef_taken) begin
      vid_quiet = 1'b0;
    end
  end

  // apb master
  int apb_waits = 0;

  // One process runs every APB transfer, for the same reason as the
  // services below: inlined at each call site, the transfers alone made the
  // bench take over twenty minutes to build.
  bit          apb_call = 1'b0;
  bit          apb_call_write = 1'b0;
  logic [11:0] apb_call_address = '0;
  logic [31:0] apb_call_wdata = '0;
  int          apb_call_max_waits = 0;
  logic [31:0] apb_call_rdata = '0;
  logic        apb_call_error = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input int max_waits, output logic [31:0] rdata, output logic error);
    apb_call_write     = write;
    apb_call_address   = address;
    apb_call_wdata     = wdata;
    apb_call_max_waits = max_waits;
    apb_call           = 1'b1;
    wait (apb_call == 1'b0);
    rdata = apb_call_rdata;
    error = apb_call_error;
  endtask

  initial begin : apb_service
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    int          max_waits;
    forever begin
      wait (apb_call == 1'b1);
      write     = apb_call_write;
      address   = apb_call_address;
      wdata     = apb_call_wdata;
      max_waits = apb_call_max_waits;
      apb_transfer(write, address, wdata, max_waits, apb_call_rdata, apb_call_error);
      apb_call = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input int max_waits, output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'hDEAD_BEEF;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits   = 0;
    while (apb_pready !== 1'b1) begin
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready is unknown at offset 0x%03h", address));
      end
      @(negedge pclk);
      apb_waits++;
      if (apb_waits > 64) begin
        fail($sformatf("APB %0s at offset 0x%03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    if (apb_waits > max_waits && apb_waits <= 64) begin
      fail($sformatf("APB %0s at offset 0x%03h took %0d wait states, %0d allowed",
                     write ? "write" : "read", address, apb_waits, max_waits));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, data, 0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write to offset 0x%03h answered with apb_pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of offset 0x%03h answered with apb_pslverr", address));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of offset 0x%03h returned unknown bits %08h", address, data));
    end
  endtask

  task automatic expect_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%0s: offset 0x%03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_access(write, address, 32'hFFFF_FFFF, 0, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("%0s of unmapped offset 0x%03h completed without apb_pslverr", write ? "write" : "read", address));
    end
    if (!write && data !== 32'h0) begin
      fail($sformatf("read of unmapped offset 0x%03h returned %08h, not 0", address, data));
    end
  endtask

  task automatic poll_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input int timeout_pclk, input string what);
    logic [31:0] data;
    int          start;
    start = 0;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (expected & mask)) begin
        return;
      end
      start += 4;
      if (start > timeout_pclk) begin
        fail($sformatf("%0s: offset 0x%03h still reads %08h after %0d pclk cycles, waiting for %08h under mask %08h",
                       what, address, data, timeout_pclk, expected, mask));
        return;
      end
    end
  endtask

  // interrupts
  logic [31:0] irq_enable_shadow = '0;

  task automatic set_irq_enable(input logic [31:0] value);
    apb_write(ADDR_IRQ_ENABLE, value);
    irq_enable_shadow = value & 32'h7;
  endtask

  task automatic expect_irq(input logic [31:0] status, input string what);
    repeat (3) @(negedge pclk);
    if (irq !== ((status & irq_enable_shadow) != 0)) begin
      fail($sformatf("%0s: irq is %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", what, irq, status, irq_enable_shadow));
    end
  endtask

  // Events cross from clk, so the expected bits are waited for, then the
  // whole register must match. Frame done can still be set by an earlier
  // frame, so the frame count is waited for first, and a clear that follows
  // never comes before the event of the last frame out.
  task automatic irq_status_body(input logic [31:0] expected, input string what);
    if ((expected & IRQ_FRAME_DONE) != 0) begin
      poll_body(ADDR_STATUS, STATUS_COUNT, frames_since_presetn << 16, 400, what);
    end
    if (expected != 0) begin
      poll_body(ADDR_IRQ_STATUS, expected, expected, 400, what);
    end
    expect_body(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, expected, what);
    expect_irq(expected, what);
  endtask

  task automatic clear_irq_status(input logic [31:0] bits);
    apb_write(ADDR_IRQ_STATUS, bits);
  endtask

  task automatic expect_frame_count(input int count, input string what);
    apb_expect(ADDR_STATUS, STATUS_COUNT, count << 16, what);
  endtask

  // configuration
  task automatic program_size_format(input int width, input int height, input int format);
    apb_write(ADDR_SIZE, (height << 16) | width);
    apb_write(ADDR_FORMAT, format);
  endtask

  task automatic program_slot(input int slot);
    program_size_format(case_width[slot], case_height[slot], case_format[slot]);
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_pending_clear(input string what);
    poll(ADDR_STATUS, STATUS_PENDING, 32'h0, 60000, what);
  endtask

  // Program the frame's snapshot once the previous one has been latched,
  // then queue its beats behind whatever the driver still holds.
  task automatic frame_body(input string name, input int kind, input int corrupt_index,
                            input int corrupt_kind, input int stop_index, input bit configure);
    int slot;
    int count;
    int error_index;
    int precincts;
    int max_lines;
    load_case(name, slot);
    if (configure) begin
      while (sof_accepted < sof_queued) begin
        @(negedge clk);
      end
      wait_pending_clear($sformatf("snapshot before %0s latched", name));
      program_slot(slot);
      apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, "STATUS.pending after a CTRL write");
      repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    end
    count = stop_index >= 0 ? stop_index : case_coef_beats[slot];
    error_index = corrupt_index >= 0 ? corrupt_index : count;
    precincts = error_index / case_precinct[slot];
    max_lines = kind == EXACT ? case_height[slot] : (precincts == 0 ? 0 : 2 * precincts - 1);
    push_beats(slot, count, corrupt_index, corrupt_kind);
    void'(sb_expect(slot, kind, max_lines));
  endtask

  task automatic wait_output_body(input longint timeout_cycles, input string what);
    longint start;
    start = cycle;
    while (coef_queue.size() > 0 || coef_valid || sb_exact_pending() || line_length != 0) begin
      @(negedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%0s: output incomplete after %0d cycles: %0d beats queued, frame %0d of %0d, line %0d, %0d beats into a line",
                       what, timeout_cycles, coef_queue.size(), sb_frame, sb_count,
                       sb_frame < sb_count ? sb_next_line[sb_frame] : -1, line_length));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input longint count);
    while (coef_accepted < count) begin
      @(negedge clk);
    end
  endtask

  // hold until the output is partway through a line, or the input is nearly done
  task automatic wait_mid_line(input longint accepted_limit);
    while (line_length < 20 && coef_accepted < accepted_limit - 100) begin
      @(negedge clk);
    end
  endtask

  task automatic bring_up(input bit release_core = 1'b1);
    logic [31:0] id;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    checks_on = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    if (release_core) begin
      @(negedge clk);
      rst_n = 1'b1;
    end
    run_start_cycle = cycle;
    apb_read(ADDR_ID, id);
    if (id[31:8] !== 24'h4944_01) begin
      fail($sformatf("ID reads %08h, expected block code 0x4944 and version 0x01", id));
    end
    lanes = int'(id[7:0]);
    if (lanes != 3 && lanes != 4) begin
      fail($sformatf("ID reports %0d lanes; only 3 and 4 are planned", lanes));
      lanes = 4;
    end
  endtask

  task automatic end_checks();
    repeat (300) @(negedge clk);
    if (coef_queue.size() != 0 || coef_valid) begin
      fail($sformatf("%0d coefficient beats were never accepted", coef_queue.size() + coef_valid));
    end
    if (sb_exact_pending()) begin
      fail($sformatf("frames still expected at the end: frame %0d of %0d", sb_frame, sb_count));
    end
    if (line_length != 0) begin
      fail($sformatf("a line of %0d beats was left without tlast", line_length));
    end
    if (vid_tvalid !== 1'b0) begin
      fail("vid_tvalid is still high with no frame left");
    end
    poll(ADDR_STATUS, STATUS_BUSY, 32'h0, 400, "STATUS.busy once every frame has left");
    expect_frame_count(frames_since_presetn, "STATUS.frame_count at the end");
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    note($sformatf("%0d frames exact, %0d lines of aborted frames, %0d coefficient beats, %0d output beats",
                   sb_exact_done, sb_aborted_lines, coef_accepted, vid_beats));
  endtask

  // Mean cycles from one tlast to the next over the frame's steady lines,
  // leaving out the first two passes and the flush pass.
  function automatic real steady_line_cycles(input int height);
    int first;
    int last;
    first = 3;
    last  = height - 3;
    return real'(tlast_cycle[last] - tlast_cycle[first]) / real'(last - first);
  endfunction

  // services
  // The sign-off simulator inlines every task at each call, and waits in
  // inlined tasks multiply the generated code, so the checks that wait run
  // in processes of their own and the tests only post requests to them.
  localparam int CHECK_EXPECT     = 1;
  localparam int CHECK_POLL       = 2;
  localparam int CHECK_IRQ_STATUS = 3;
  localparam int CHECK_OUTPUT     = 4;

  int          check_call = 0;
  logic [11:0] check_address = '0;
  logic [31:0] check_mask = '0;
  logic [31:0] check_expected = '0;
  longint      check_timeout = 0;
  string       check_what = "";

  task automatic run_check(input int command, input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] expected, input longint timeout, input string what);
    check_address  = address;
    check_mask     = mask;
    check_expected = expected;
    check_timeout  = timeout;
    check_what     = what;
    check_call     = command;
    wait (check_call == 0);
  endtask

  initial begin : check_service
    forever begin
      wait (check_call != 0);
      case (check_call)
        CHECK_EXPECT:     expect_body(check_address, check_mask, check_expected, check_what);
        CHECK_POLL:       poll_body(check_address, check_mask, check_expected, int'(check_timeout), check_what);
        CHECK_IRQ_STATUS: irq_status_body(check_expected, check_what);
        default:          wait_output_body(check_timeout, check_what);
      endcase
      check_call = 0;
    end
  end

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    run_check(CHECK_EXPECT, address, mask, expected, 0, what);
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input int timeout_pclk, input string what);
    run_check(CHECK_POLL, address, mask, expected, longint'(timeout_pclk), what);
  endtask

  task automatic expect_irq_status(input logic [31:0] expected, input string what);
    run_check(CHECK_IRQ_STATUS, 12'h0, 32'h0, expected, 0, what);
  endtask

  task automatic wait_output(input longint timeout_cycles, input string what);
    run_check(CHECK_OUTPUT, 12'h0, 32'h0, 32'h0, timeout_cycles, what);
  endtask

  bit          frame_call = 1'b0;
  string       frame_name = "";
  int          frame_kind = EXACT;
  int          frame_corrupt_index = -1;
  int          frame_corrupt_kind = CORRUPT_POS;
  int          frame_stop_index = -1;
  bit          frame_configure = 1'b1;

  task automatic send_frame(input string name, input int kind = EXACT, input int corrupt_index = -1,
                            input int corrupt_kind = CORRUPT_POS, input int stop_index = -1,
                            input bit configure = 1'b1);
    frame_name          = name;
    frame_kind          = kind;
    frame_corrupt_index = corrupt_index;
    frame_corrupt_kind  = corrupt_kind;
    frame_stop_index    = stop_index;
    frame_configure     = configure;
    frame_call          = 1'b1;
    wait (frame_call == 1'b0);
  endtask

  initial begin : frame_service
    forever begin
      wait (frame_call == 1'b1);
      frame_body(frame_name, frame_kind, frame_corrupt_index, frame_corrupt_kind, frame_stop_index, frame_configure);
      frame_call = 1'b0;
    end
  end

  // tests
  task automatic test_workload();
    longint flush_cycles;
    real line_cycles;
    real limit;
    int  slot;
    bring_up();
    load_case("w1920_h16", slot);
    send_frame("w1920_h16");
    wait_output(80000, "workload frame");
    line_cycles = steady_line_cycles(case_height[slot]);
    limit = 961.0 * 1.04 * 4.0 / real'(lanes);
    note($sformatf("steady line time %0.2f cycles at %0d lanes, limit %0.2f", line_cycles, lanes, limit));
    $display("FIGURE line_cycles %0d", $rtoi(line_cycles + 0.5));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE frame_start_ns %0d", $rtoi(frame_first_ns));
    $display("FIGURE frame_end_ns %0d", $rtoi(frame_last_ns));
    if (line_cycles > limit) begin
      fail($sformatf("1920-wide line time %0.2f cycles exceeds %0.2f", line_cycles, limit));
    end

    // the flush pass reads two words a cycle, so the last line takes about one line time
    flush_cycles = tlast_cycle[case_height[slot] - 1] - tlast_cycle[case_height[slot] - 2];
    note($sformatf("last line %0d cycles after the one before", flush_cycles));
    if (real'(flush_cycles) > 1.25 * 961.0 * 4.0 / real'(lanes)) begin
      fail($sformatf("the flush pass line took %0d cycles, more than 1.25 line times", flush_cycles));
    end
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the workload");
  endtask

  task automatic test_rate1280();
    real line_cycles;
    real limit;
    int  slot;
    bring_up();
    load_case("w1280_h8", slot);
    send_frame("w1280_h8");
    wait_output(30000, "1280-wide frame");
    line_cycles = steady_line_cycles(case_height[slot]);
    limit = 640.0 * 1.04 * 4.0 / real'(lanes);
    note($sformatf("steady line time %0.2f cycles at %0d lanes, limit %0.2f", line_cycles, lanes, limit));
    if (line_cycles > limit) begin
      fail($sformatf("1280-wide line time %0.2f cycles exceeds %0.2f", line_cycles, limit));
    end
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the 1280-wide frame");
  endtask

  bit stalls_running = 1'b0;

  task automatic shuffle_stalls();
    logic [31:0] state;
    state = xorshift(32'h6A09_E667 ^ seed);
    while (stalls_running) begin
      state = xorshift(state);
      coef_gap_percent       = int'(state[7:0]) % 70;
      coef_long_gap_permille = int'(state[11:8]) % 8;
      case (int'(state[14:12]) % 4)
        0: begin sink_mode = SINK_RANDOM; sink_percent = 20 + int'(state[23:16]) % 75; end
        1: begin sink_mode = SINK_BURSTS; sink_percent = 2 + int'(state[23:16]) % 20; end
        2: begin sink_mode = SINK_RANDOM; sink_percent = 90; end
        default: begin sink_mode = SINK_EDGES; end
      endcase
      repeat (200 + int'(state[31:24]) * 8) begin
        if (stalls_running) begin
          @(negedge clk);
        end
      end
    end
  endtask

  task automatic test_stalls();
    string names [8];
    bring_up();
    driver_random = xorshift(32'h2545_F491 ^ (seed * 32'h9E37_79B9));
    sink_random   = xorshift(32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B));
    stalls_running = 1'b1;
    fork
      shuffle_stalls();
    join_none
    names = '{"w64_h2", "w66_h4", "w130_h6", "w96_h4_rep", "w194_h4_fmt8", "w128_h4_full", "w256_h2", "w640_h4_fmt8rep"};
    for (int n = 0; n < 8; n++) begin
      send_frame(names[(n + seed) % 8]);
    end
    send_frame(names[(7 + seed) % 8], EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_output(120000, "frames under random stalls");
    stalls_running = 1'b0;
    @(negedge clk);
    coef_gap_percent = 0;
    coef_long_gap_permille = 0;
    sink_mode = SINK_ALWAYS;
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the stalled frames");
  endtask

  task automatic test_sizes();
    bring_up();
    sink_mode = SINK_ALWAYS;
    send_frame("w64_h2");
    send_frame("w66_h4");
    send_frame("w130_h6");
    send_frame("w194_h4_fmt8");
    send_frame("w64_h4_sat");
    send_frame("w64_h2");
    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    send_frame("w66_h4");
    wait_output(20000, "smallest and odd chroma widths");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the size frames");
  endtask

  task automatic test_formats();
    bring_up();
    send_frame("w194_h4_fmt8");
    send_frame("w96_h4_rep");
    send_frame("w128_h4_full");
    send_frame("w128_h4_full", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    send_frame("w640_h4_fmt8rep");
    send_frame("w256_h2");
    send_frame("w96_h4_rep");
    send_frame("w194_h4_fmt8");
    wait_output(30000, "format frames");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the format frames");
  endtask

  task automatic test_errors();
    int slot;
    bring_up();
    set_irq_enable(IRQ_ORDER);

    // wrong tag in the middle of the second pass
    load_case("w130_h6", slot);
    send_frame("w130_h6", ABORTED, case_precinct[slot] + case_precinct[slot] / 2, CORRUPT_POS);
    send_frame("w66_h4");
    wait_output(20000, "frame after a wrong tag");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "wrong tag mid-pass");
    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);
    expect_irq_status(32'h0, "after clearing the order error");

    // errors in two frames running
    send_frame("w130_h6", ABORTED, 2 * case_precinct[slot] + 40, CORRUPT_COMPONENT);
    send_frame("w66_h4", ABORTED, 20, CORRUPT_BAND);
    send_frame("w64_h2");
    wait_output(20000, "frame after two faulty frames");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "errors in two frames running");
    clear_irq_status(IRQ_ORDER);
    expect_irq_status(IRQ_FRAME_DONE, "after clearing only the order error");
    clear_irq_status(IRQ_FRAME_DONE);

    // early start of frame
    send_frame("w130_h6", ABORTED, -1, CORRUPT_POS, case_precinct[slot] + 50);
    send_frame("w96_h4_rep");
    wait_output(20000, "frame started early");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "early start of frame");
    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);

    // stray beat after a complete frame
    send_frame("w64_h2");
    load_case("w64_h2", slot);
    push_stray_beat(slot);
    send_frame("w66_h4");
    wait_output(20000, "frame after a stray beat");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "stray beat without sof");
    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);

    // wrong second beat while the previous good frame is still flushing
    sink_mode    = SINK_RANDOM;
    sink_percent = 50;
    send_frame("w640_h4_fmt8rep");
    send_frame("w640_h4_fmt8rep", ABORTED, 1, CORRUPT_POS, -1, 1'b0);
    wait_output(20000, "good frame ahead of a faulty one");
    sink_mode = SINK_ALWAYS;
    send_frame("w66_h4");
    wait_output(20000, "frame after the faulty one");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "abort while the good frame flushes");
    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);
    expect_irq_status(32'h0, "after clearing");
    if (frames_since_presetn != 7) begin
      fail($sformatf("bench: %0d good frames counted, 7 planned", frames_since_presetn));
    end
  endtask

  task automatic test_backpressure();
    longint refused;
    bring_up();

    sink_mode = SINK_TOGGLE;
    send_frame("w256_h2");
    send_frame("w130_h6");
    wait_output(20000, "ready toggling every cycle");

    sink_mode = SINK_EDGES;
    send_frame("w640_h4_fmt8rep");
    send_frame("w66_h4");
    wait_output(20000, "stalls at line edges");

    sink_mode    = SINK_BURSTS;
    sink_percent = 10;
    send_frame("w194_h4_fmt8");
    send_frame("w128_h4_full");
    wait_output(20000, "short stalls mid-line");

    sink_mode        = SINK_LONG;
    sink_long_stalls = 4;
    refused = coef_refused;
    send_frame("w1280_h8");
    wait_output(60000, "long stalls");
    if (coef_refused == refused) begin
      fail("long output stalls never held back the coefficient port; the buffers were not filled");
    end
    sink_mode = SINK_ALWAYS;
    expect_irq_status(IRQ_FRAME_DONE, "frame done after back-pressure");
  endtask

  task automatic test_core_reset();
    int     slot;
    longint base;
    longint sof_count;
    bring_up();
    set_irq_enable(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_SIZE);

    // one frame done and one order error behind the reset
    send_frame("w130_h6");
    wait_output(20000, "frame before the core reset");
    load_case("w130_h6", slot);
    push_stray_beat(slot);
    wait_output(2000, "stray beat");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "events before the core reset");
    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_SIZE);
    expect_irq_status(32'h0, "cleared before the core reset");

    // long core reset in the middle of a frame
    load_case("w640_h4_fmt8rep", slot);
    base = coef_accepted;
    send_frame("w640_h4_fmt8rep", ABORTED, -1, CORRUPT_POS, -1, 1'b1);
    sb_max_lines[sb_count - 1] = 1;
    wait_mid_line(base + longint'(case_coef_beats[slot]));
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_cut();
    flush_driver();
    send_frame("w640_h4_fmt8rep", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    poll(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 40, "STATUS.core_in_reset during rst_n");
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    coef_block_cycles = 4;
    poll(ADDR_STATUS, STATUS_CORE_RESET, 32'h0, 40, "STATUS.core_in_reset after rst_n");
    repeat (30) @(negedge pclk);
    expect_irq_status(32'h0, "no event from the core reset");
    expect_frame_count(1, "frame count across the core reset");
    wait_output(20000, "frame after the core reset");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the core reset");
    expect_frame_count(2, "frame count after the first good frame behind the core reset");

    // three frames done behind a reset pulse shorter than a clk period
    send_frame("w130_h6");
    wait_output(20000, "frame before the short reset");
    expect_irq_status(IRQ_FRAME_DONE, "frame done before the short reset");
    clear_irq_status(IRQ_FRAME_DONE);
    base = coef_accepted;
    send_frame("w640_h4_fmt8rep", ABORTED, -1, CORRUPT_POS, -1, 1'b1);
    sb_max_lines[sb_count - 1] = 1;
    wait_mid_line(base + longint'(case_coef_beats[slot]));
    @(negedge clk);
    flush_driver();
    #(clk_period_ns * 0.05);
    core_reset_cut();
    rst_n = 1'b0;
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    coef_block_cycles = 4;
    send_frame("w640_h4_fmt8rep", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    repeat (40) @(negedge pclk);
    expect_irq_status(32'h0, "no event from the short core reset");
    wait_output(20000, "frame after the short core reset");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the short core reset");
    expect_frame_count(4, "frame count after the short core reset");
    clear_irq_status(IRQ_FRAME_DONE);

    // reset straight from rst_n, within the cycle that raises the latched event
    // test_mode bypasses the reset synchronizer, so the pulse lasts less than a
    // clk period and catches the start-of-frame event still in the core.
    load_case("w64_h2", slot);
    program_slot(slot);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    sof_count = sof_accepted;
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    void'(sb_expect(slot, ABORTED, 0));
    wait (sof_accepted != sof_count);
    @(posedge clk);
    #(clk_period_ns * 0.2);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    core_reset_cut();
    flush_driver();
    #(clk_period_ns * 0.1);
    rst_n = 1'b1;
    coef_block_cycles = 4;

    // test_mode falls only once the synchronizer has let go, or it would hold the reset on
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (100) @(negedge pclk);
    apb_expect(ADDR_STATUS, STATUS_PENDING | STATUS_CORE_RESET, STATUS_PENDING,
               "STATUS.pending after a reset that caught the start-of-frame event");
    expect_irq_status(32'h0, "no event from the reset within the start-of-frame cycle");
    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_pending_clear("STATUS.pending once a frame after the reset is latched");
    wait_output(5000, "frame after the reset within the start-of-frame cycle");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the reset within the start-of-frame cycle");
    expect_frame_count(5, "frame count after the reset within the start-of-frame cycle");
  endtask

  task automatic test_apb_reset();
    int          slot;
    int          waits;
    longint      base;
    longint      accepted;
    longint      sof_count;
    longint      output_beats;
    longint      waiting;
    bit          ready_seen;
    logic [31:0] data;
    logic        error;
    bring_up();
    set_irq_enable(IRQ_FRAME_DONE | IRQ_ORDER | IRQ_SIZE);

    // one frame done and one order error behind the reset, left set
    send_frame("w130_h6");
    wait_output(20000, "frame before the APB reset");
    load_case("w130_h6", slot);
    push_stray_beat(slot);
    wait_output(2000, "stray beat");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "events before the APB reset");

    // APB reset while a frame streams, with an access held across it
    load_case("w640_h4_fmt8rep", slot);
    base = coef_accepted;
    send_frame("w640_h4_fmt8rep");
    wait_accepted(base + 300);
    @(negedge pclk);
    presetn     = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (6) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) begin
        fail("apb_pready is high while presetn is low");
      end
      if (irq !== 1'b0) begin
        fail("irq is high while presetn is low");
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);

    // access starting in the first pclk cycle after presetn rises
    // The reset synchronizer still holds the APB logic for two pclk cycles,
    // with apb_pready low, so this access may take more than one wait state.
    presetn     = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_IRQ_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 64) begin
      @(negedge pclk);
      waits++;
    end
    data  = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (waits > 64) begin
      fail("the first APB access after presetn never completed");
    end else begin
      note($sformatf("first access after presetn completed after %0d wait states", waits));
      if (waits > 3) begin
        fail($sformatf("the first APB access after presetn took %0d wait states", waits));
      end
      if (error !== 1'b0 || data !== 32'h0) begin
        fail($sformatf("the first access after presetn read IRQ_STATUS %08h with pslverr %b; a stale event or no reset", data, error));
      end
    end
    frames_since_presetn = 0;
    irq_enable_shadow    = '0;

    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after presetn");
    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0, "SIZE after presetn");
    apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h0, "FORMAT after presetn");
    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after presetn");
    apb_expect(ADDR_STATUS, ~STATUS_PENDING, STATUS_BUSY, "STATUS after presetn, frame still in flight");
    repeat (30) @(negedge pclk);
    expect_irq_status(32'h0, "no stale event after presetn");

    // the frame in flight completes, and the next one waits for enable
    load_case("w66_h4", slot);
    sof_count = sof_accepted;
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    void'(sb_expect(slot, EXACT, case_height[slot]));
    base = cycle;
    while (sb_frame < sb_count - 1 && cycle - base < 20000) begin
      @(negedge clk);
    end
    if (sb_frame != sb_count - 1) begin
      fail("the frame in flight at presetn did not complete");
    end
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL while the next frame waits");
    poll(ADDR_STATUS, STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 400, "STATUS.busy while the next frame waits for enable");

    // coef_ready is registered, so the start-of-frame beat and one more can
    // enter the input buffer while the last beats of the frame before are taken
    accepted = coef_accepted;
    output_beats = vid_beats;
    ready_seen = 1'b0;
    repeat (400) begin
      @(negedge clk);
      ready_seen |= coef_ready !== 1'b0 || vid_tvalid !== 1'b0;
    end
    waiting = sof_accepted == sof_count ? 0 : coef_accepted - sof_accepted_at;
    note($sformatf("%0d beats of the next frame taken with enable low", waiting));
    if (sof_accepted > sof_count + 1 || waiting > 2) begin
      fail($sformatf("%0d beats of the next frame were taken after presetn before enable was written again, at most 2 allowed",
                     waiting));
    end
    if (coef_accepted != accepted || ready_seen) begin
      fail("coef_ready or vid_tvalid rose while a frame waited for enable after presetn");
    end
    if (vid_beats != output_beats) begin
      fail("the frame waiting for enable after presetn sent output");
    end
    apb_expect(ADDR_STATUS, STATUS_BUSY | STATUS_CORE_RESET, 32'h0, "STATUS while the next frame waits for enable");
    expect_irq_status(IRQ_FRAME_DONE, "frame done of the frame that ran through presetn");
    clear_irq_status(IRQ_FRAME_DONE);
    expect_irq_status(32'h0, "frame done cleared after presetn");

    // enable starts the waiting frame with the new snapshot
    program_slot(slot);
    poll(ADDR_STATUS, STATUS_PENDING, 32'h0, 200, "STATUS.pending once the waiting frame starts");
    wait_output(20000, "frame enabled again after presetn");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after enable");
    expect_frame_count(2, "frame count after enable");

    // order error raised about 65 ns after the APB logic leaves reset is dropped
    // The frame is held mid-pass so coef_ready stays high through presetn, and
    // a beat with a wrong tag then raises the event at a known clk edge.
    load_case("w640_h4_fmt8rep", slot);
    program_slot(slot);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    base = coef_accepted;
    push_beats(slot, 40, -1, CORRUPT_POS);
    void'(sb_expect(slot, ABORTED, 0));
    wait_accepted(base + 40);
    repeat (40) @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    #(LATE_EVENT_NS);
    coef_queue.push_back(coef_store[slot][40] ^ (80'd1 << 66));
    frames_since_presetn = 0;
    irq_enable_shadow    = '0;
    repeat (60) @(negedge pclk);
    expect_irq_status(32'h0, "order error raised just after presetn");
    expect_frame_count(0, "frame count after the second presetn");
    send_frame("w66_h4");
    wait_output(20000, "frame after the second presetn");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the second presetn");
    expect_frame_count(1, "frame count after the second presetn");
  endtask

  task automatic test_registers();
    int          slot;
    logic [31:0] data;
    bit          busy_seen;
    longint      base;
    longint      sof_count;

    // reset values with the core still in reset
    bring_up(1'b0);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0, "SIZE reset value");
    apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h0, "FORMAT reset value");
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_CORE_RESET, "STATUS with the core in reset");
    apb_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset value");
    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    if (irq !== 1'b0) begin
      fail("irq is high after reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    poll(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, 40, "STATUS after rst_n");

    // read and write
    apb_write(ADDR_SIZE, 32'hFFFF_FFFF);
    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0FFF_07FF, "SIZE with every bit written");
    apb_write(ADDR_SIZE, 32'hA5A5_5A5A);
    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h05A5_025A, "SIZE pattern");
    apb_write(ADDR_FORMAT, 32'hFFFF_FFFF);
    apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h3, "FORMAT with every bit written");
    apb_write(ADDR_FORMAT, 32'hFFFF_FFFE);
    apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h2, "FORMAT pattern");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFA);
    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE pattern");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE with every bit written");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with bit 0 clear");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL with every bit written");
    apb_write(ADDR_CTRL, 32'h0);
    apb_read(ADDR_ID, data);
    apb_write(ADDR_ID, ~data);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, data, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, ~STATUS_PENDING, 32'h0, "STATUS after a write");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after clearing nothing");

    // unmapped offsets
    apb_write(ADDR_SIZE, 32'h0004_0040);
    apb_write(ADDR_FORMAT, 32'h1);
    apb_expect_error(1'b0, 12'h01C);
    apb_expect_error(1'b1, 12'h01C);
    apb_expect_error(1'b0, 12'h020);
    apb_expect_error(1'b1, 12'h100);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b1, 12'h804);
    apb_expect_error(1'b1, 12'h009);
    apb_expect_error(1'b0, 12'h00E);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
    apb_expect(ADDR_SIZE, 32'hFFFF_FFFF, 32'h0004_0040, "SIZE after unmapped writes");
    apb_expect(ADDR_FORMAT, 32'hFFFF_FFFF, 32'h1, "FORMAT after unmapped writes");
    apb_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after unmapped writes");
    apb_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after unmapped writes");

    // a frame offered while the snapshot has enable clear waits
    load_case("w64_h2", slot);
    program_size_format(case_width[slot], case_height[slot], case_format[slot]);
    apb_write(ADDR_CTRL, 32'h0);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    void'(sb_expect(slot, EXACT, case_height[slot]));
    repeat (300) @(negedge clk);
    if (coef_accepted != 0) begin
      fail("a start-of-frame beat was accepted while CTRL.enable was clear");
    end

    // STATUS.pending from the CTRL write to the accepted sof
    apb_write(ADDR_CTRL, 32'h1);
    poll(ADDR_STATUS, STATUS_PENDING, 32'h0, 200, "STATUS.pending once the waiting frame starts");
    wait_output(5000, "frame once enabled");
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, "STATUS.pending after CTRL write");
    repeat (100) @(negedge pclk);
    apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, "STATUS.pending with no frame offered");
    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_pending_clear("STATUS.pending after the next sof");
    wait_output(5000, "frame after pending");

    // frame done, irq and RW1C
    expect_irq_status(IRQ_FRAME_DONE, "frame done");
    set_irq_enable(IRQ_ORDER | IRQ_SIZE);
    expect_irq(IRQ_FRAME_DONE, "frame done masked");
    set_irq_enable(IRQ_FRAME_DONE);
    expect_irq(IRQ_FRAME_DONE, "frame done enabled");
    clear_irq_status(32'h0);
    clear_irq_status(IRQ_ORDER | IRQ_SIZE);
    expect_irq_status(IRQ_FRAME_DONE, "RW1C of clear bits changes nothing");
    clear_irq_status(IRQ_FRAME_DONE);
    expect_irq_status(32'h0, "frame done cleared");

    // order error from a stray beat
    set_irq_enable(IRQ_ORDER);
    push_stray_beat(slot);
    wait_output(2000, "stray beat");
    expect_irq_status(IRQ_ORDER, "stray beat");
    clear_irq_status(IRQ_ORDER);
    expect_irq_status(32'h0, "order error cleared");

    // size errors: the frame is dropped whole and sends nothing
    set_irq_enable(IRQ_SIZE);
    program_size_format(62, 2, 0);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    wait_output(2000, "frame below the width range");
    expect_irq_status(IRQ_SIZE, "width 62");
    clear_irq_status(IRQ_SIZE);
    program_size_format(1922, 2, 0);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    wait_output(2000, "frame above the width range");
    expect_irq_status(IRQ_SIZE, "width 1922");
    clear_irq_status(IRQ_SIZE);
    program_size_format(64, 0, 0);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    wait_output(2000, "frame of height 0");
    expect_irq_status(IRQ_SIZE, "height 0");
    clear_irq_status(IRQ_SIZE);
    set_irq_enable(32'h0);
    repeat (200) @(negedge clk);
    send_frame("w64_h2");
    wait_output(5000, "good frame after size errors");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after size errors");
    clear_irq_status(IRQ_FRAME_DONE);

    // busy, and register writes during a frame
    load_case("w640_h4_fmt8rep", slot);
    send_frame("w640_h4_fmt8rep");
    wait_pending_clear("snapshot of the 640-wide frame");
    busy_seen = 1'b0;
    apb_read(ADDR_STATUS, data);
    busy_seen = data[0];
    program_size_format(64, 2, 0);
    apb_read(ADDR_STATUS, data);
    busy_seen |= data[0];
    if (!busy_seen) begin
      fail("STATUS.busy is low while a frame is in flight");
    end
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    void'(sb_expect(slot, EXACT, case_height[slot]));
    wait_output(20000, "frames around SIZE and FORMAT writes");
    poll(ADDR_STATUS, STATUS_BUSY, 32'h0, 100, "STATUS.busy with nothing in flight");

    // busy while hsynth alone holds a frame
    // The first beats of a frame are LL5 beats, which only fill a buffer, so
    // with the rest withheld no unit past hsynth has seen the frame.
    load_case("w640_h4_fmt8rep", slot);
    base = coef_accepted;
    send_frame("w640_h4_fmt8rep", EXACT, -1, CORRUPT_POS, 4);
    wait_accepted(base + 4);
    repeat (12) @(negedge pclk);
    apb_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.busy with a frame held at its fourth beat");
    if (vid_tvalid !== 1'b0) begin
      fail("vid_tvalid rose while the frame was held at its fourth beat");
    end
    push_range(slot, 4, case_coef_beats[slot]);
    wait_output(20000, "frame held at its fourth beat");

    // commit just after a start-of-frame beat whose event waits behind an order error
    // The frame's latched event names the older delivery, so it must leave
    // STATUS.pending set until the next start-of-frame beat latches the commit.
    load_case("w64_h2", slot);
    program_slot(slot);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    load_case("w96_h4_rep", slot);
    program_size_format(case_width[slot], case_height[slot], case_format[slot]);
    load_case("w64_h2", slot);
    sof_count = sof_accepted;
    push_stray_beat(slot);
    push_beats(slot, case_coef_beats[slot], -1, CORRUPT_POS);
    void'(sb_expect(slot, EXACT, case_height[slot]));
    while (sof_accepted == sof_count) begin
      @(posedge clk);
    end
    apb_write(ADDR_CTRL, 32'h1);
    repeat (40) @(negedge pclk);
    apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, "STATUS.pending after a commit behind the start-of-frame beat");
    wait_output(5000, "frame ahead of the commit");
    repeat (40) @(negedge pclk);
    apb_expect(ADDR_STATUS, STATUS_PENDING, STATUS_PENDING, "STATUS.pending with the commit not yet latched");
    send_frame("w96_h4_rep", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_pending_clear("STATUS.pending once the commit is latched");
    wait_output(5000, "frame of the commit behind the start-of-frame beat");
    expect_irq_status(IRQ_FRAME_DONE | IRQ_ORDER, "frame done and the stray beat ahead of the commit");
    clear_irq_status(IRQ_FRAME_DONE | IRQ_ORDER);
    program_size_format(64, 2, 0);

    // SIZE and FORMAT written apart take effect together at CTRL
    apb_write(ADDR_CTRL, 32'h1);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_output(5000, "frame committed by CTRL after SIZE and FORMAT were written mid-frame");
    load_case("w96_h4_rep", slot);
    apb_write(ADDR_SIZE, (case_height[slot] << 16) | case_width[slot]);
    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_output(5000, "frame between the SIZE write and the FORMAT write");
    apb_write(ADDR_FORMAT, case_format[slot]);
    send_frame("w64_h2", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_output(5000, "frame between the FORMAT write and the CTRL write");
    apb_write(ADDR_CTRL, 32'h1);
    repeat (SNAPSHOT_MARGIN_PCLK) @(negedge pclk);
    send_frame("w96_h4_rep", EXACT, -1, CORRUPT_POS, -1, 1'b0);
    wait_output(5000, "frame after the CTRL write");
    expect_irq_status(IRQ_FRAME_DONE, "frame done after the register frames");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    note($sformatf("clk period %0.3f ns, seed %0d", clk_period_ns, seed));
    foreach (case_list[i]) begin
      load_file(case_list[i]);
    end
    case (test_name)
      "workload":     test_workload();
      "rate1280":     test_rate1280();
      "stalls":       test_stalls();
      "sizes":        test_sizes();
      "formats":      test_formats();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      default: begin
        fail($sformatf("unknown test '%0s'", test_name));
        finish_run();
      end
    endcase
    end_checks();
    finish_run();
  end

endmodule
