module strip_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_request,
  input  logic         read_stop,
  input  logic [1:0]   head_slot,
  input  logic [10:0]  head_width,
  input  logic [1:0]   head_format,
  input  logic         head_tuser,
  input  logic         head_frame_end,

  output logic         read_issue,
  output logic [4:0]   read_next,
  output logic [44:0]  read_row,
  output logic         active,
  output logic [1:0]   slot,
  output logic [9:0]   beat,
  output logic         finishing,

  input  logic [299:0] capture,

  output logic         unpack_valid,
  output logic [19:0]  unpack_luma,
  output logic [39:0]  unpack_cb,
  output logic [39:0]  unpack_cr,
  output logic         unpack_first,
  output logic         unpack_last,
  output logic         unpack_next_last,
  output logic         unpack_tuser,
  output logic         unpack_frame_end,
  output logic [1:0]   unpack_format
);

  // line sequencer
  logic [9:0] remaining;
  logic [2:0] phase;
  logic       group_zero;
  logic [2:0] base_bank;
  logic [6:0] base_row;
  logic [1:0] line_format;
  logic       line_tuser;
  logic       line_frame_end;

  logic [1:0] slot_now;
  logic [9:0] beat_now;
  logic [9:0] remaining_now;
  logic [2:0] phase_now;
  logic       group_zero_now;
  logic [2:0] bank_now;
  logic [6:0] row_now;
  logic [1:0] format_now;
  logic       tuser_now;
  logic       frame_end_now;

  assign read_issue     = line_request | (active & ~read_stop);
  assign slot_now       = line_request ? head_slot : slot;
  assign beat_now       = line_request ? 10'd0 : beat;
  assign remaining_now  = line_request ? head_width[10:1] : remaining;
  assign phase_now      = line_request ? 3'd0 : phase;
  assign group_zero_now = line_request | group_zero;
  assign bank_now       = line_request ? 3'd0 : base_bank;
  assign row_now        = line_request ? 7'd0 : base_row;
  assign format_now     = line_request ? head_format : line_format;
  assign tuser_now      = line_request ? head_tuser : line_tuser;
  assign frame_end_now  = line_request ? head_frame_end : line_frame_end;
  assign finishing      = active & read_issue & (remaining == 10'd1);

  // word positions of group g relative to 4g
  logic [2:0] bank_plus_1;
  logic [2:0] bank_plus_2;
  logic       wrap_1;
  logic       wrap_2;
  logic [6:0] row_luma_1;
  logic [6:0] row_chroma_b;
  logic [6:0] row_chroma_r;
  logic       lookahead;

  assign wrap_1       = bank_now == 3'd4;
  assign wrap_2       = bank_now >= 3'd3;
  assign bank_plus_1  = wrap_1 ? 3'd0 : bank_now + 3'd1;
  assign bank_plus_2  = wrap_2 ? 3'(bank_now - 3'd3) : bank_now + 3'd2;
  assign row_luma_1   = row_now + {6'd0, wrap_1};
  assign row_chroma_b = row_now + 7'd1 + {6'd0, wrap_1};
  assign row_chroma_r = row_now + 7'd1 + {6'd0, wrap_2};
  assign lookahead    = remaining_now >= 10'd6;

  logic [4:0] luma_select;
  logic [4:0] chroma_select;

  always_comb begin
    read_next     = 5'd0;
    read_row      = '0;
    luma_select   = 5'd0;
    chroma_select = 5'd0;
    if (read_issue) begin
      case (phase_now)
        3'd0: begin
          luma_select[bank_now] = 1'b1;
          read_next[bank_now]   = 1'b1;
          for (int b = 0; b < 5; b++) begin
            if (bank_now == 3'(b)) begin
              read_row[9*b +: 9] = {slot_now, row_now};
            end
          end
          if (group_zero_now) begin
            chroma_select[2]  = 1'b1;
            read_next[2]      = 1'b1;
            read_next[3]      = 1'b1;
            read_row[18 +: 9] = {slot_now, 7'd0};
            read_row[27 +: 9] = {slot_now, 7'd0};
          end
        end
        // chroma words of the next group, for the filter's two-sample lookahead
        3'd1: begin
          if (lookahead) begin
            chroma_select[bank_plus_1] = 1'b1;
            read_next[bank_plus_1]     = 1'b1;
            read_next[bank_plus_2]     = 1'b1;
            for (int b = 0; b < 5; b++) begin
              if (bank_plus_1 == 3'(b)) begin
                read_row[9*b +: 9] = {slot_now, row_chroma_b};
              end
              if (bank_plus_2 == 3'(b)) begin
                read_row[9*b +: 9] = {slot_now, row_chroma_r};
              end
            end
          end
        end
        3'd3: begin
          luma_select[bank_plus_1] = 1'b1;
          read_next[bank_plus_1]   = 1'b1;
          for (int b = 0; b < 5; b++) begin
            if (bank_plus_1 == 3'(b)) begin
              read_row[9*b +: 9] = {slot_now, row_luma_1};
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // sequencer registers
  logic count_clk;

  clock_gate u_count_gate (.clk(clk), .enable(read_issue), .test_enable(scan_en), .gated_clk(count_clk));

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= 10'd0;
      remaining <= 10'd0;
      base_row  <= 7'd0;
    end else begin
      beat      <= beat_now + 10'd1;
      remaining <= remaining_now - 10'd1;
      if (phase_now == 3'd5) begin
        base_row <= row_now + {6'd0, bank_now != 3'd0};
      end else begin
        base_row <= row_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      slot           <= 2'd0;
      phase          <= 3'd0;
      group_zero     <= 1'b0;
      base_bank      <= 3'd0;
      line_format    <= 2'd0;
      line_tuser     <= 1'b0;
      line_frame_end <= 1'b0;
    end else begin
      if (line_request) begin
        slot           <= head_slot;
        line_format    <= head_format;
        line_tuser     <= head_tuser;
        line_frame_end <= head_frame_end;
      end
      if (read_issue) begin
        active <= remaining_now != 10'd1;
        if (phase_now == 3'd5) begin
          phase      <= 3'd0;
          group_zero <= 1'b0;
          base_bank  <= (bank_now == 3'd0) ? 3'd4 : bank_now - 3'd1;
        end else begin
          phase      <= phase_now + 3'd1;
          group_zero <= group_zero_now;
          base_bank  <= bank_now;
        end
      end
    end
  end

  // beat tags through address, array and capture
  localparam int TagBits = 22;

  logic [TagBits-1:0] tag_issue;
  logic [TagBits-1:0] tag_address;
  logic [TagBits-1:0] tag_array;
  logic [TagBits-1:0] tag_capture;

  assign tag_issue = {read_issue, phase_now, group_zero_now, luma_select, chroma_select,
                      beat_now == 10'd0, remaining_now == 10'd1, remaining_now == 10'd2,
                      tuser_now & (beat_now == 10'd0), frame_end_now & (remaining_now == 10'd1),
                      format_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_address <= '0;
      tag_array   <= '0;
      tag_capture <= '0;
    end else begin
      tag_address <= tag_issue;
      tag_array   <= tag_address;
      tag_capture <= tag_array;
    end
  end

  logic       beat_valid;
  logic [2:0] beat_phase;
  logic       beat_group_zero;
  logic [4:0] beat_luma_select;
  logic [4:0] beat_chroma_select;
  logic [4:0] beat_cr_select;
  logic       beat_first;
  logic       beat_last;
  logic       beat_next_last;
  logic       beat_tuser;
  logic       beat_frame_end;
  logic [1:0] beat_format;

  assign {beat_valid, beat_phase, beat_group_zero, beat_luma_select, beat_chroma_select, beat_first,
          beat_last, beat_next_last, beat_tuser, beat_frame_end, beat_format} = tag_capture;

  assign beat_cr_select = {beat_chroma_select[3:0], beat_chroma_select[4]};

  // bank select
  logic [59:0] luma_word;
  logic [59:0] cb_word;
  logic [59:0] cr_word;

  always_comb begin
    luma_word = '0;
    cb_word   = '0;
    cr_word   = '0;
    for (int b = 0; b < 5; b++) begin
      luma_word = luma_word | ({60{beat_luma_select[b]}} & capture[60*b +: 60]);
      cb_word   = cb_word | ({60{beat_chroma_select[b]}} & capture[60*b +: 60]);
      cr_word   = cr_word | ({60{beat_cr_select[b]}} & capture[60*b +: 60]);
    end
  end

  // held words
  logic [39:0] luma_hold;
  logic [59:0] cb_current;
  logic [59:0] cr_current;
  logic [59:0] cb_ahead;
  logic [59:0] cr_ahead;
  logic        luma_load;
  logic        current_load;
  logic        ahead_load;
  logic        luma_clk;
  logic        current_clk;
  logic        ahead_clk;
  logic [59:0] cb_group;
  logic [59:0] cr_group;

  assign luma_load    = beat_valid & (beat_phase == 3'd0 | beat_phase == 3'd3);
  assign current_load = beat_valid & (beat_phase == 3'd0);
  assign ahead_load   = beat_valid & (beat_phase == 3'd1);
  assign cb_group     = beat_group_zero ? cb_word : cb_ahead;
  assign cr_group     = beat_group_zero ? cr_word : cr_ahead;

  clock_gate u_luma_gate (.clk(clk), .enable(luma_load), .test_enable(scan_en), .gated_clk(luma_clk));
  clock_gate u_current_gate (.clk(clk), .enable(current_load), .test_enable(scan_en), .gated_clk(current_clk));
  clock_gate u_ahead_gate (.clk(clk), .enable(ahead_load), .test_enable(scan_en), .gated_clk(ahead_clk));

  always_ff @(posedge luma_clk) begin
    luma_hold <= luma_word[59:20];
  end

  always_ff @(posedge current_clk) begin
    cb_current <= cb_group;
    cr_current <= cr_group;
  end

  always_ff @(posedge ahead_clk) begin
    cb_ahead <= cb_word;
    cr_ahead <= cr_word;
  end

  // sample windows C[i-1] .. C[i+2]
  logic [19:0] luma_pair;
  logic [39:0] cb_window;
  logic [39:0] cr_window;

  always_comb begin
    case (beat_phase)
      3'd0, 3'd3: luma_pair = luma_word[19:0];
      3'd1, 3'd4: luma_pair = luma_hold[19:0];
      default:    luma_pair = luma_hold[39:20];
    endcase
    case (beat_phase)
      3'd0:    cb_window = {cb_group[29:0], cb_current[59:50]};
      3'd1:    cb_window = cb_current[39:0];
      3'd2:    cb_window = cb_current[49:10];
      3'd3:    cb_window = cb_current[59:20];
      3'd4:    cb_window = {cb_ahead[9:0], cb_current[59:30]};
      default: cb_window = {cb_ahead[19:0], cb_current[59:40]};
    endcase
    case (beat_phase)
      3'd0:    cr_window = {cr_group[29:0], cr_current[59:50]};
      3'd1:    cr_window = cr_current[39:0];
      3'd2:    cr_window = cr_current[49:10];
      3'd3:    cr_window = cr_current[59:20];
      3'd4:    cr_window = {cr_ahead[9:0], cr_current[59:30]};
      default: cr_window = {cr_ahead[19:0], cr_current[59:40]};
    endcase
  end

  // unpacked beat
  logic unpack_clk;

  clock_gate u_unpack_gate (.clk(clk), .enable(beat_valid), .test_enable(scan_en), .gated_clk(unpack_clk));

  always_ff @(posedge unpack_clk) begin
    unpack_luma <= luma_pair;
    unpack_cb   <= cb_window;
    unpack_cr   <= cr_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid     <= 1'b0;
      unpack_first     <= 1'b0;
      unpack_last      <= 1'b0;
      unpack_next_last <= 1'b0;
      unpack_tuser     <= 1'b0;
      unpack_frame_end <= 1'b0;
      unpack_format    <= 2'd0;
    end else begin
      unpack_valid     <= beat_valid;
      unpack_first     <= beat_first;
      unpack_last      <= beat_last;
      unpack_next_last <= beat_next_last;
      unpack_tuser     <= beat_tuser;
      unpack_frame_end <= beat_frame_end;
      unpack_format    <= beat_format;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(line_request && active))
        else $error("strip: line request while a line is being read");
      assert (!(read_issue && phase_now == 3'd0 && group_zero_now && bank_now != 3'd0))
        else $error("strip: first group does not start in bank 0");
    end
  end

endmodule
