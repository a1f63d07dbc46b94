`timescale 1ns/1ps
package width_sweep_pkg;
  localparam real ClockPeriod = 7.407;
  localparam int ReportLimit = 2;

  // run state that the read-rule monitors print with a violation
  longint cycle = 0;
  bit     checking = 1'b0;
  int     input_frame = -1;
  int     input_width = 0;
  int     output_frame = 0;
  int     output_width = 0;
  int     output_beat = 0;

  // one entry per monitored macro
  string  macro_name [$];
  longint macro_reads [$];
  longint macro_reread [$];
  longint macro_written [$];
  longint macro_clocked [$];
  longint macro_unknown [$];
  string  macro_first [$];
  string  macro_first_access [$];
  int     reported [string];

  function automatic int register_macro(input string path);
    macro_name.push_back(path);
    macro_reads.push_back(0);
    macro_reread.push_back(0);
    macro_written.push_back(0);
    macro_clocked.push_back(0);
    macro_unknown.push_back(0);
    macro_first.push_back("");
    macro_first_access.push_back("");
    return macro_name.size() - 1;
  endfunction

  function automatic void violation(input int index, input string kind);
    string message;
    message = $sformatf("%s at cycle %0d (%0.1f ns), input frame %0d (width %0d), output frame %0d (width %0d) beat %0d",
                        kind, cycle, $realtime, input_frame, input_width, output_frame, output_width, output_beat);
    if (macro_first[index] == "") macro_first[index] = message;
    if (macro_first_access[index] == "" && kind.substr(0, 4) != "clock") macro_first_access[index] = message;
    if (!reported.exists({macro_name[index], kind})) reported[{macro_name[index], kind}] = 0;
    if (reported[{macro_name[index], kind}] < ReportLimit) begin
      $display("FAIL width-sweep: %s %s", macro_name[index], message);
      reported[{macro_name[index], kind}]++;
    end
  endfunction
endpackage

// the two-cycle read rule at one macro's pins, bound to every 1024x64 instance
module width_sweep_read_rule #(
  parameter real Period = width_sweep_pkg::ClockPeriod
) (
  input logic clock,
  input logic enable,
  input logic read,
  input logic write
);
  int      index;
  bit      read_before = 1'b0;
  realtime read_time = 0.0;

  initial begin
    string path;
    path  = $sformatf("%m");
    index = width_sweep_pkg::register_macro(path.substr(0, path.len() - 13));
  end

  // An edge less than one and a half periods after a read is edge N+1. Time is used
  // rather than the core clock because a gated A_CLK skips edges.
  always @(posedge clock) begin
    if (width_sweep_pkg::checking) begin
      if (read_before && $realtime - read_time < 1.5 * Period) begin
        if (enable === 1'b1 && read === 1'b1 && write === 1'b0) begin
          width_sweep_pkg::macro_reread[index]++;
          width_sweep_pkg::violation(index, "read in the cycle after a read");
        end else if (enable !== 1'b0) begin
          width_sweep_pkg::macro_written[index]++;
          width_sweep_pkg::violation(index, "written in the cycle after a read");
        end else begin
          width_sweep_pkg::macro_clocked[index]++;
          width_sweep_pkg::violation(index, "clocked in the cycle after a read");
        end
      end
      if ($isunknown(enable) || (enable === 1'b1 && $isunknown(read))) begin
        width_sweep_pkg::macro_unknown[index]++;
        width_sweep_pkg::violation(index, "enable or read enable unknown at a clock edge");
      end
    end
    read_before = enable === 1'b1 && read === 1'b1;
    if (read_before) begin
      read_time = $realtime;
      width_sweep_pkg::macro_reads[index]++;
    end
  end
endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist width_sweep_read_rule u_read_rule (
  .clock  (A_CLK),
  .enable (A_MEN),
  .read   (A_REN),
  .write  (A_WEN)
);

module width_sweep_tb;
  import width_sweep_pkg::*;

  localparam int MaxFrames = 4096;
  localparam int SilenceCycles = 100000;
  localparam int FailLimit = 30;
  localparam int SnapshotMarginPclk = 16;

  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrSize = 12'h008;
  localparam logic [11:0] AddrFormat = 12'h00C;
  localparam logic [11:0] AddrStatus = 12'h010;
  localparam logic [11:0] AddrIrqStatus = 12'h014;

  // the nine macros that the rule covers, below the top
  localparam string Macros [9] = '{
    "u_strip.bank[0].u_sram.u_macro", "u_strip.bank[1].u_sram.u_macro", "u_strip.bank[2].u_sram.u_macro",
    "u_strip.bank[3].u_sram.u_macro", "u_strip.bank[4].u_sram.u_macro",
    "u_linemem.gen_bank[0].u_sram.u_macro", "u_linemem.gen_bank[1].u_sram.u_macro",
    "u_linemem.gen_bank[2].u_sram.u_macro", "u_linemem.gen_bank[3].u_sram.u_macro"};

  // release 2.0 names the line-memory generate blocks bank
  localparam string Alternates [9] = '{
    "", "", "", "", "",
    "u_linemem.bank[0].u_sram.u_macro", "u_linemem.bank[1].u_sram.u_macro",
    "u_linemem.bank[2].u_sram.u_macro", "u_linemem.bank[3].u_sram.u_macro"};

  function automatic bit ends_with(input string text, input string tail);
    if (tail == "" || tail.len() >= text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail && text[text.len() - tail.len() - 1] == ".";
  endfunction

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        coef_valid = 1'b0;
  wire         coef_ready;
  logic [63:0] coef_data = '0;
  logic [4:0]  coef_band = '0;
  logic [10:0] coef_pos = '0;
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

  // 135 MHz core, 50 MHz APB
  always #(ClockPeriod / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #10 pclk = ~pclk;
  end

  // run settings
  string stimulus = "";
  int    planned = -1;
  int    failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FailLimit) $display("FAIL width-sweep: %s", message);
  endfunction

  // plan
  int frames = 0;
  int frame_width [MaxFrames];
  int frame_height [MaxFrames];
  int frame_format [MaxFrames];
  int frame_stall [MaxFrames];
  int frame_gaps [MaxFrames];
  int frame_coef_beats [MaxFrames];
  int frame_vid_beats [MaxFrames];
  int coef_file;
  int vid_file;
  int widest = 0;
  int narrowest = 1 << 30;

  task automatic read_plan();
    int file;
    int fields;
    int index;
    int values [7];
    file = $fopen({stimulus, "/frames.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("no plan in %s/frames.txt", stimulus));
      finish_run();
    end
    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d\n", index, values[0], values[1], values[2], values[3], values[4],
                       values[5], values[6]);
      if (fields <= 0) break;
      if (fields != 8 || index != frames || frames == MaxFrames) begin
        fail($sformatf("line %0d of frames.txt could not be read", frames + 1));
        finish_run();
      end
      frame_width[frames]      = values[0];
      frame_height[frames]     = values[1];
      frame_format[frames]     = values[2];
      frame_stall[frames]      = values[3];
      frame_gaps[frames]       = values[4];
      frame_coef_beats[frames] = values[5];
      frame_vid_beats[frames]  = values[6];
      if (values[0] < 64 || values[0] > 3840 || values[0] % 2 != 0 || values[1] < 2 || values[1] % 2 != 0
          || values[5] <= 0 || values[6] != values[0] / 2 * values[1]) begin
        fail($sformatf("frame %0d of the plan is not a valid frame", frames));
        finish_run();
      end
      if (values[0] > widest) widest = values[0];
      if (values[0] < narrowest) narrowest = values[0];
      frames++;
    end
    $fclose(file);
    if (frames == 0 || frames != planned) begin
      fail($sformatf("the plan holds %0d frames, %0d were planned", frames, planned));
      finish_run();
    end
    output_width = frame_width[0];
    coef_file = $fopen({stimulus, "/coef.hex"}, "r");
    vid_file  = $fopen({stimulus, "/vid.hex"}, "r");
    if (coef_file == 0 || vid_file == 0) begin
      fail($sformatf("coef.hex or vid.hex missing in %s", stimulus));
      finish_run();
    end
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
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to 0x%03h ended with an error", address));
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

  // coefficient source, with a gap about one cycle in four in the frames that the plan marks
  logic [80:0] coef_queue [$];
  int          sof_accepted = 0;
  int          source_frame = -1;
  longint      coef_taken = 0;
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    if (coef_valid && coef_ready === 1'b1) begin
      coef_taken++;
      if (coef_sof) begin
        sof_accepted++;
        input_frame++;
        input_width = frame_width[input_frame];
      end
    end
    if (!coef_valid || coef_ready === 1'b1) begin
      if (coef_queue.size() > 0 && !(source_frame >= 0 && frame_gaps[source_frame] != 0 && lfsr[3:2] == 2'b00)) begin
        logic [80:0] word;
        word = coef_queue.pop_front();
        if (word[79]) source_frame++;
        coef_pos   <= {word[80], word[73:64]};
        coef_sof   <= word[79];
        coef_band  <= word[78:74];
        coef_data  <= word[63:0];
        coef_valid <= 1'b1;
      end else begin
        coef_valid <= 1'b0;
      end
    end
  end

  // video sink, stalling about one cycle in four for the frames that the plan marks
  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    vid_tready <= output_frame >= frames || frame_stall[output_frame] == 0 || lfsr[1:0] != 2'b00;
  end

  // output beats against the model
  longint beats_checked = 0;
  int     frame_beat = 0;
  int     frames_done = 0;
  longint last_beat_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (checking && $isunknown(vid_tvalid)) fail($sformatf("vid_tvalid unknown at cycle %0d", cycle));
    if (vid_tvalid === 1'b1 && vid_tready) begin
      logic [65:0] expected;
      logic [65:0] found;
      int          fields;
      last_beat_cycle = cycle;
      found = {vid_tuser, vid_tlast, vid_tdata};
      if (output_frame >= frames) begin
        fail($sformatf("beat %h after the last planned frame at cycle %0d", found, cycle));
      end else begin
        fields = $fscanf(vid_file, "%h\n", expected);
        if (fields != 1) begin
          fail($sformatf("vid.hex ends in frame %0d", output_frame));
          finish_run();
        end
        if (found !== expected) begin
          fail($sformatf("frame %0d (width %0d, format %0d) line %0d beat %0d is %h, expected %h",
                         output_frame, output_width, frame_format[output_frame], frame_beat / (output_width / 2),
                         frame_beat % (output_width / 2), found, expected));
        end
        beats_checked++;
        frame_beat++;
        output_beat = frame_beat;
        if (frame_beat == frame_vid_beats[output_frame]) begin
          frame_beat = 0;
          output_beat = 0;
          frames_done++;
          output_frame++;
          if (output_frame < frames) output_width = frame_width[output_frame];
        end
      end
    end
  end

  // nothing at the port for too long
  initial begin
    wait (checking);
    forever begin
      @(posedge clk);
      if (cycle - last_beat_cycle > SilenceCycles) begin
        fail($sformatf("no output beat for %0d cycles, frame %0d beat %0d, %0d coefficient beats taken, %0d queued",
                       SilenceCycles, output_frame, frame_beat, coef_taken, coef_queue.size()));
        finish_run();
      end
    end
  end

  // verdict
  task automatic finish_run();
    longint reads;
    longint bad;
    bit     found;
    reads = 0;
    bad = 0;
    foreach (Macros[m]) begin
      found = 1'b0;
      foreach (macro_name[i]) found |= ends_with(macro_name[i], Macros[m]) || ends_with(macro_name[i], Alternates[m]);
      if (!found) fail($sformatf("no read-rule monitor at %s", Macros[m]));
    end
    if (macro_name.size() != 9) fail($sformatf("%0d macros of RM_IHPSG13_1P_1024x64_c2_bm_bist found, 9 expected", macro_name.size()));
    foreach (macro_name[i]) begin
      $display("MACRO %s: %0d reads, then read %0d, written %0d, clocked %0d times in the next cycle, %0d unknown enables",
               macro_name[i], macro_reads[i], macro_reread[i], macro_written[i], macro_clocked[i], macro_unknown[i]);
      if (macro_first_access[i] != "") $display("MACRO %s: first %s", macro_name[i], macro_first_access[i]);
      if (macro_first[i] != "" && macro_first[i] != macro_first_access[i]) $display("MACRO %s: first %s", macro_name[i], macro_first[i]);
      if (frames_done == frames && macro_reads[i] == 0) fail($sformatf("%s was never read", macro_name[i]));
      reads += macro_reads[i];
      bad += macro_reread[i] + macro_written[i] + macro_clocked[i] + macro_unknown[i];
    end
    if (bad != 0) fail($sformatf("%0d violations of the two-cycle read rule", bad));
    $display("FIGURE width_sweep_cycles %0d", cycle);
    $display("FIGURE width_sweep_beats %0d", beats_checked);
    if (failures == 0) begin
      $display("PASS width-sweep: %0d frames of %0d planned, widths %0d to %0d, %0d beats exact, %0d reads at %0d macros, no access or clock edge in the cycle after a read, %0d cycles",
               frames_done, planned, narrowest, widest, beats_checked, reads, macro_name.size(), cycle);
    end else begin
      $display("FAIL width-sweep: %0d failed checks, %0d frames of %0d planned decoded, %0d beats checked, %0d read-rule violations",
               failures, frames_done, planned, beats_checked, bad);
      $error("width sweep failed");
    end
    $finish;
  endtask

  // workload
  initial begin
    logic [31:0] value;
    logic [80:0] word;
    int          fields;
    int          polls;

    // the monitors register at time 0, before the plan can fail the run
    #1;
    void'($value$plusargs("stimulus=%s", stimulus));
    void'($value$plusargs("frames=%d", planned));
    read_plan();

    repeat (10) @(posedge pclk);
    #3;
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge pclk);

    for (int n = 0; n < frames; n++) begin
      // the previous snapshot must be latched before this one is committed
      while (sof_accepted < n) @(negedge clk);
      polls = 0;
      do begin
        apb_read(AddrStatus, value);
        polls++;
        if (polls > 20000) begin
          fail($sformatf("STATUS.pending still set before frame %0d", n));
          finish_run();
        end
      end while (value[2] !== 1'b0);
      apb_write(AddrSize, (frame_height[n] << 16) | frame_width[n]);
      apb_write(AddrFormat, frame_format[n]);
      apb_write(AddrCtrl, 32'h1);
      repeat (SnapshotMarginPclk) @(negedge pclk);

      for (int i = 0; i < frame_coef_beats[n]; i++) begin
        fields = $fscanf(coef_file, "%h\n", word);
        if (fields != 1) begin
          fail($sformatf("coef.hex ends in frame %0d", n));
          finish_run();
        end
        if (word[79] != (i == 0)) fail($sformatf("frame %0d beat %0d has the start-of-frame flag %0d", n, i, word[79]));
        coef_queue.push_back(word);
      end
    end

    if ($fscanf(coef_file, "%h\n", word) == 1) fail("coef.hex holds beats beyond the plan");
    wait (frames_done == frames);
    repeat (200) @(posedge clk);
    if ($fscanf(vid_file, "%h\n", word) == 1) fail("vid.hex holds beats beyond the plan");

    // the block counted every frame and raised no error
    repeat (40) @(posedge pclk);
    apb_read(AddrStatus, value);
    if (value[31:16] != 16'(frames)) fail($sformatf("STATUS counts %0d frames, %0d sent", value[31:16], frames));
    apb_read(AddrIrqStatus, value);
    if (value[2:1] != 2'b00) fail($sformatf("IRQ_STATUS is %b", value[3:0]));
    finish_run();
  end
endmodule
