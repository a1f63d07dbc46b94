module hsynth_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        stop,
  input  logic [65:0] luma_size,
  input  logic [65:0] chroma_size,
  input  logic [10:0] precincts,
  output logic        expect_valid,
  input  logic        expect_take,
  output logic [1:0]  expect_comp,
  output logic [2:0]  expect_band,
  output logic [7:0]  expect_index,
  output logic        expect_last,
  output logic        expect_comp_first,
  output logic        expect_frame_last
);

  localparam int LL5 = 0;
  localparam int H5  = 1;
  localparam int H4  = 2;
  localparam int H3  = 3;
  localparam int H2  = 4;
  localparam int H1  = 5;
  localparam int HL1 = 6;
  localparam int HH1 = 7;
  localparam logic [2:0] STEPPING = 3'd5;

  logic        running;
  logic [2:0]  init_step;
  logic        opening;
  logic        fresh;
  logic [1:0]  comp;
  logic [10:0] precinct;
  logic [1:0]  phase;
  logic [7:0][7:0] beats;
  logic [7:0][7:0] count;
  logic [4:0][7:0] target_now;
  logic [4:0][7:0] target_next;
  logic [7:0]  lookahead;
  logic [7:0]  stage_t2;
  logic [7:0]  stage_t3;
  logic        stage_full3;

  // band beat counts of the component
  logic [65:0] size;
  logic [10:0] size_n [6];
  logic [10:0] band_length [8];

  assign size = (comp == 2'd0) ? luma_size : chroma_size;

  for (genvar j = 0; j < 6; j++) begin : gen_size
    assign size_n[j] = size[11*j +: 11];
  end

  assign band_length[LL5] = size_n[5];
  assign band_length[H5]  = {1'b0, size_n[4][10:1]};
  assign band_length[H4]  = {1'b0, size_n[3][10:1]};
  assign band_length[H3]  = {1'b0, size_n[2][10:1]};
  assign band_length[H2]  = {1'b0, size_n[1][10:1]};
  assign band_length[H1]  = {1'b0, size_n[0][10:1]};
  assign band_length[HL1] = size_n[1];
  assign band_length[HH1] = {1'b0, size_n[0][10:1]};

  logic beats_clk;
  logic load_beats;

  assign load_beats = running && init_step == 3'd1;

  clock_gate u_beats_gate (
    .clk         (clk),
    .enable      (load_beats),
    .test_enable (scan_en),
    .gated_clk   (beats_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_beats
    logic [10:0] rounded;
    assign rounded = band_length[b] + 11'd3;
    always_ff @(posedge beats_clk) begin
      beats[b] <= rounded[9:2];
    end
  end

  // targets as a function of the H1 count, two stages
  function automatic logic [7:0] next_target(input logic [7:0] previous, input logic [7:0] limit, input logic full);
    logic [8:0] wanted;
    wanted = {2'b00, previous[7:1]} + 9'd2;
    if (full || wanted >= {1'b0, limit}) begin
      return limit;
    end
    return wanted[7:0];
  endfunction

  logic [8:0] wanted1;
  logic [7:0] t1;
  logic       full1;
  logic [7:0] t2;
  logic       full2;
  logic [7:0] t3;
  logic       full3;

  assign wanted1 = {1'b0, lookahead} + 9'd1;
  assign full1   = wanted1 >= {1'b0, beats[H1]};
  assign t1      = full1 ? beats[H1] : wanted1[7:0];
  assign t2      = next_target(t1, beats[H2], full1);
  assign full2   = t2 == beats[H2];
  assign t3      = next_target(t2, beats[H3], full2);
  assign full3   = t3 == beats[H3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_t2    <= '0;
      stage_t3    <= '0;
      stage_full3 <= 1'b0;
    end else begin
      stage_t2    <= t2;
      stage_t3    <= t3;
      stage_full3 <= full3;
    end
  end

  logic [7:0] t4;
  logic       full4;
  logic [7:0] t5;
  logic       full5;
  logic [8:0] wanted_ll5;
  logic [7:0] t_ll5;

  assign t4         = next_target(stage_t3, beats[H4], stage_full3);
  assign full4      = t4 == beats[H4];
  assign t5         = next_target(t4, beats[H5], full4);
  assign full5      = t5 == beats[H5];
  assign wanted_ll5 = {1'b0, t5} + 9'd1;
  assign t_ll5      = (full5 || wanted_ll5 >= {1'b0, beats[LL5]}) ? beats[LL5] : wanted_ll5[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_next[0] <= '0;
      target_next[1] <= '0;
      target_next[2] <= '0;
      target_next[3] <= '0;
      target_next[4] <= '0;
    end else begin
      target_next[0] <= t_ll5;
      target_next[1] <= t5;
      target_next[2] <= t4;
      target_next[3] <= stage_t3;
      target_next[4] <= stage_t2;
    end
  end

  // next band
  logic [7:0] done;
  logic [4:0] below;
  logic       fifo_room;
  logic       advance;
  logic       step;
  logic [2:0] band;
  logic [1:0] turn;
  logic       turn_used;
  logic       band_last;
  logic       comp_done;
  logic       frame_end;

  for (genvar b = 0; b < 8; b++) begin : gen_done
    assign done[b] = count[b] == beats[b];
  end

  for (genvar b = 0; b < 5; b++) begin : gen_below
    assign below[b] = count[b] < target_now[b];
  end

  function automatic logic [2:0] round_band(input logic [1:0] position);
    case (position)
      2'd0:    return 3'(HL1);
      2'd1:    return 3'(H1);
      default: return 3'(HH1);
    endcase
  endfunction

  function automatic logic [1:0] round_after(input logic [1:0] position);
    return (position == 2'd2) ? 2'd0 : position + 2'd1;
  endfunction

  always_comb begin
    turn_used = 1'b0;
    turn      = phase;
    if (below[LL5]) begin
      band = 3'(LL5);
    end else if (below[H5]) begin
      band = 3'(H5);
    end else if (below[H4]) begin
      band = 3'(H4);
    end else if (below[H3]) begin
      band = 3'(H3);
    end else if (below[H2]) begin
      band = 3'(H2);
    end else begin
      turn_used = 1'b1;
      if (!done[round_band(phase)]) begin
        turn = phase;
      end else if (!done[round_band(round_after(phase))]) begin
        turn = round_after(phase);
      end else begin
        turn = round_after(round_after(phase));
      end
      band = round_band(turn);
    end
  end

  assign comp_done = &done;
  assign advance   = running && init_step == STEPPING;
  assign step      = advance && !comp_done && fifo_room;
  assign band_last = (count[band] + 8'd1) == beats[band];
  assign frame_end = comp == 2'd2 && precinct == precincts - 11'd1;

  // component sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      init_step <= '0;
      opening   <= 1'b0;
      comp      <= '0;
      precinct  <= '0;
    end else if (stop) begin
      running <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      init_step <= '0;
      opening   <= 1'b1;
      comp      <= '0;
      precinct  <= '0;
    end else if (running) begin
      if (init_step != STEPPING) begin
        init_step <= init_step + 3'd1;
      end else if (comp_done) begin
        if (frame_end) begin
          running <= 1'b0;
        end else begin
          init_step <= '0;
          opening   <= 1'b0;
          if (comp == 2'd2) begin
            comp     <= '0;
            precinct <= precinct + 11'd1;
          end else begin
            comp <= comp + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      fresh <= 1'b0;
    end else if (running && init_step == 3'd0) begin
      phase <= '0;
      fresh <= !opening;
    end else if (step) begin
      fresh <= 1'b0;
      if (turn_used) begin
        phase <= round_after(turn);
      end
    end
  end

  // band counters; the first LL5 beat of a frame is checked outside
  for (genvar b = 0; b < 8; b++) begin : gen_count
    logic count_clk;
    logic count_load;
    assign count_load = (running && init_step == 3'd0) || (step && band == b);
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[b] <= '0;
      end else if (init_step == 3'd0) begin
        count[b] <= (b == LL5 && opening) ? 8'd1 : 8'd0;
      end else begin
        count[b] <= count[b] + 8'd1;
      end
    end
  end

  // H1 lookahead and current targets
  logic lookahead_clk;
  logic lookahead_load;
  logic target_clk;
  logic target_load;
  logic h1_step;

  assign h1_step        = step && band == 3'(H1);
  assign lookahead_load = (running && (init_step == 3'd0 || init_step == 3'd2)) || h1_step;
  assign target_load    = (running && init_step == 3'd4) || h1_step;

  clock_gate u_lookahead_gate (
    .clk         (clk),
    .enable      (lookahead_load),
    .test_enable (scan_en),
    .gated_clk   (lookahead_clk)
  );

  always_ff @(posedge lookahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead <= '0;
    end else if (init_step == 3'd0) begin
      lookahead <= '0;
    end else begin
      lookahead <= lookahead + 8'd1;
    end
  end

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 5; b++) begin
        target_now[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 5; b++) begin
        target_now[b] <= target_next[b];
      end
    end
  end

  // expected beat queue
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0][15:0] entry;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  filled;
  logic [15:0] pushed;
  logic        take;
  logic        others_done;

  assign others_done = &(done | (8'd1 << band));
  assign pushed      = {band_last && others_done && frame_end, fresh, band_last, count[band], band, comp};
  assign take        = expect_take && expect_valid;
  assign fifo_room   = filled < 3'(ENTRIES) || take;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic entry_clk;
    clock_gate u_gate (
      .clk         (clk),
      .enable      (step && write_slot == e),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      entry[e] <= pushed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      filled     <= '0;
    end else if (stop || start) begin
      write_slot <= '0;
      read_slot  <= '0;
      filled     <= '0;
    end else begin
      if (step) begin
        write_slot <= write_slot + 2'd1;
      end
      if (take) begin
        read_slot <= read_slot + 2'd1;
      end
      filled <= filled + 3'(step) - 3'(take);
    end
  end

  assign expect_valid      = filled != 3'd0;
  assign expect_comp       = entry[read_slot][1:0];
  assign expect_band       = entry[read_slot][4:2];
  assign expect_index      = entry[read_slot][12:5];
  assign expect_last       = entry[read_slot][13];
  assign expect_comp_first = entry[read_slot][14];
  assign expect_frame_last = entry[read_slot][15];

endmodule
