`timescale 1ns/1ps
module line_latency_tb;
  localparam int MaxBeats = 1024;
  localparam int FramesPerCase = 3;
  localparam int WatchdogCycles = 200000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        coef_valid = 1'b0;
  wire         coef_ready;
  logic [63:0] coef_data = '0;
  logic [4:0]  coef_band = '0;
  logic [9:0]  coef_pos = '0;
  logic        coef_sof = 1'b0;

  wire         vid_tvalid;
  logic        vid_tready = 1'b1;
  wire  [63:0] vid_tdata;
  wire         vid_tuser;
  wire         vid_tlast;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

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
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .test_mode   (1'b0)
  );

  always #4.3475 clk = ~clk;

  initial begin
    #3.3;
    forever #10 pclk = ~pclk;
  end

  // run settings
  int    limit = 8;
  string cases = "tests/cases";
  string case_name = "";
  bit    stalling = 1'b0;
  int    failures = 0;

  initial begin
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("cases=%s", cases));
  end

  function automatic void fail(input string message);
    failures++;
    $display("FAIL line-latency: %s", message);
  endfunction

  // case files
  logic [79:0] coef_file [MaxBeats];
  logic [65:0] vid_file  [MaxBeats];
  logic [31:0] cfg_file  [5];
  int          width;
  int          height;
  int          format;
  int          coef_beats;
  int          vid_beats;

  task automatic load_case(input string name);
    string folder;
    folder = {cases, "/", name, "/"};
    foreach (cfg_file[i]) cfg_file[i] = 'x;
    foreach (coef_file[i]) coef_file[i] = 'x;
    foreach (vid_file[i]) vid_file[i] = 'x;
    $readmemh({folder, "cfg.mem"}, cfg_file);
    $readmemh({folder, "coef.mem"}, coef_file);
    $readmemh({folder, "vid.mem"}, vid_file);
    if ($isunknown(cfg_file[4]) || cfg_file[3] > MaxBeats || cfg_file[4] > MaxBeats || cfg_file[3] == 0
        || $isunknown(coef_file[cfg_file[3] - 1]) || $isunknown(vid_file[cfg_file[4] - 1])) begin
      fail($sformatf("case %s could not be read from %s", name, folder));
      finish_run();
    end
    width      = int'(cfg_file[0]);
    height     = int'(cfg_file[1]);
    format     = int'(cfg_file[2]);
    coef_beats = int'(cfg_file[3]);
    vid_beats  = int'(cfg_file[4]);
    case_name  = name;
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h ended with an error", address));
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // coefficient source, no gaps
  logic [79:0] coef_queue [$];

  always @(posedge clk) begin
    if (!coef_valid || coef_ready === 1'b1) begin
      if (coef_queue.size() > 0) begin
        {coef_sof, coef_band, coef_pos, coef_data} <= coef_queue.pop_front();
        coef_valid <= 1'b1;
      end else begin
        coef_valid <= 1'b0;
      end
    end
  end

  // video sink, optionally stalling after every last beat
  int stall_left = 0;
  int lines_taken = 0;

  always @(posedge clk) begin
    if (stall_left > 1) begin
      stall_left--;
    end else if (stall_left == 1) begin
      stall_left = 0;
      vid_tready <= 1'b1;
    end
    if (vid_tvalid === 1'b1 && vid_tready && vid_tlast === 1'b1) begin
      lines_taken++;
      if (stalling) begin
        stall_left = 2 + (lines_taken * 5) % 23;
        vid_tready <= 1'b0;
      end
    end
  end

  // output beats against the case
  int beats_taken = 0;

  always @(posedge clk) begin
    if (vid_tvalid === 1'b1 && vid_tready) begin
      if ({vid_tuser, vid_tlast, vid_tdata} !== vid_file[beats_taken % vid_beats]) begin
        fail($sformatf("%s beat %0d is %h, expected %h", case_name, beats_taken,
                       {vid_tuser, vid_tlast, vid_tdata}, vid_file[beats_taken % vid_beats]));
      end
      beats_taken++;
    end
  end

  // request to first beat of every line
  longint cycle = 0;
  longint request_cycle [$];
  int     request_queued [$];
  bit     request_before = 1'b0;
  bit     line_open = 1'b0;
  int     lines_measured = 0;
  int     latency_max = -1;
  int     latency_max_mode [2] = '{-1, -1};

  always @(posedge clk) begin
    longint latency;
    cycle++;
    if (dut.u_raster.line_request === 1'b1 && !request_before) begin
      request_cycle.push_back(cycle);
      request_queued.push_back(int'(dut.u_raster.fifo_count) + int'(dut.u_raster.in_flight));
    end
    request_before = dut.u_raster.line_request === 1'b1;

    if (vid_tvalid === 1'b1 && !line_open) begin
      line_open = 1'b1;
      if (request_cycle.size() == 0) begin
        fail($sformatf("a line of %s started at cycle %0d with no line request", case_name, cycle));
      end else begin
        latency = cycle - request_cycle.pop_front();
        lines_measured++;
        $display("LINE %0d %s %s sink: request at cycle %0d with %0d beats queued or in flight, first beat after %0d cycles",
                 lines_measured, case_name, stalling ? "stalling" : "ready", cycle - latency, request_queued.pop_front(), latency);
        if (latency > latency_max) latency_max = int'(latency);
        if (latency > latency_max_mode[stalling]) latency_max_mode[stalling] = int'(latency);
        if (latency > limit) begin
          fail($sformatf("line %0d of %s: first beat %0d cycles after its request, over the limit of %0d",
                         lines_measured, case_name, latency, limit));
        end
      end
    end
    if (vid_tvalid === 1'b1 && vid_tready && vid_tlast === 1'b1) begin
      line_open = 1'b0;
    end
  end

  // verdict
  task automatic finish_run();
    if (latency_max >= 0) begin
      $display("FIGURE line_latency_max %0d", latency_max);
    end
    if (failures == 0) begin
      $display("PASS line-latency: %0d lines, first beat at most %0d cycles after the request (ready sink %0d, stalling sink %0d), limit %0d",
               lines_measured, latency_max, latency_max_mode[0], latency_max_mode[1], limit);
    end else begin
      $display("FAIL line-latency: %0d failed checks over %0d lines, limit %0d", failures, lines_measured, limit);
      $error("line latency check failed");
    end
    $finish;
  endtask

  initial begin
    repeat (WatchdogCycles) @(posedge clk);
    fail($sformatf("watchdog expired after %0d cycles in %s", WatchdogCycles, case_name));
    finish_run();
  end

  // workload
  initial begin
    string       names [2];
    logic [31:0] value;
    int          frames;
    int          lines;

    names  = '{"w64_h2", "w256_h2"};
    frames = 0;
    lines  = 0;

    repeat (10) @(posedge pclk);
    #3;
    rst_n   = 1'b1;
    presetn = 1'b1;

    for (int mode = 0; mode < 2; mode++) begin
      stalling = mode == 1;
      foreach (names[n]) begin
        load_case(names[n]);
        apb_write(12'h008, {4'd0, 12'(height), 5'd0, 11'(width)});
        apb_write(12'h00C, 32'(format));
        apb_write(12'h004, 32'd1);

        // the start-of-frame beat must find the new snapshot in the core
        while (!(dut.cfg_ok === 1'b1 && dut.cfg_enable === 1'b1 && dut.cfg_width === 11'(width)
                 && dut.cfg_height === 12'(height) && dut.cfg_format === 2'(format))) begin
          @(posedge clk);
        end

        beats_taken = 0;
        for (int f = 0; f < FramesPerCase; f++) begin
          for (int i = 0; i < coef_beats; i++) begin
            coef_queue.push_back(coef_file[i]);
          end
        end
        frames += FramesPerCase;
        lines  += FramesPerCase * height;
        wait (beats_taken == FramesPerCase * vid_beats);
        repeat (20) @(posedge clk);
      end
    end

    // every request answered and every frame counted
    repeat (40) @(posedge pclk);
    if (request_cycle.size() != 0) begin
      fail($sformatf("%0d line requests had no line", request_cycle.size()));
    end
    if (lines_measured != lines) begin
      fail($sformatf("%0d lines measured, expected %0d", lines_measured, lines));
    end
    apb_read(12'h010, value);
    if (value[31:16] != 16'(frames)) begin
      fail($sformatf("STATUS counts %0d frames, expected %0d", value[31:16], frames));
    end
    apb_read(12'h014, value);
    if (value[2:1] != 2'b00) begin
      fail($sformatf("IRQ_STATUS is %b", value[2:0]));
    end
    finish_run();
  end
endmodule
