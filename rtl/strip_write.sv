module strip_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vs_valid,
  output logic        vs_ready,
  input  logic        vs_abort,
  input  logic [19:0] vs_odd,
  input  logic [19:0] vs_even,
  input  logic        vs_has_odd,
  input  logic        vs_has_even,
  input  logic        vs_flush,
  input  logic [1:0]  vs_comp,
  input  logic        vs_first,
  input  logic        vs_last,
  input  logic        vs_frame_first,
  input  logic        vs_frame_last,
  input  logic [10:0] vs_width,
  input  logic [1:0]  vs_format,

  input  logic [3:0]  free_slots,
  input  logic        share_valid,
  input  logic [1:0]  share_slot,
  input  logic        pending_busy,
  input  logic        reader_active,
  input  logic [1:0]  reader_slot,
  input  logic [9:0]  reader_beat,
  input  logic [9:0]  queue_room,

  output logic        push_consume,
  output logic        push_a_valid,
  output logic [2:0]  push_a_bank,
  output logic [8:0]  push_a_row,
  output logic [59:0] push_a_data,
  output logic        push_b_valid,
  output logic [2:0]  push_b_bank,
  output logic [8:0]  push_b_row,
  output logic [59:0] push_b_data,
  output logic        push_tag,

  output logic        start_valid,
  output logic [3:0]  start_slots,
  output logic        discard_valid,
  output logic [3:0]  discard_slots,
  output logic        done_valid,
  output logic        done_use_a,
  output logic        done_use_b,
  output logic [1:0]  done_slot_a,
  output logic [1:0]  done_slot_b,
  output logic        done_tuser,
  output logic        done_frame_end,
  output logic [10:0] done_width,
  output logic [1:0]  done_format,
  output logic        done_tag,

  output logic        busy
);

  localparam int ItemBits = 63;

  // input skid buffer
  logic [ItemBits-1:0] vs_item;
  logic [ItemBits-1:0] main_item;
  logic [ItemBits-1:0] skid_item;
  logic                main_valid;
  logic                skid_valid;
  logic                consume;
  logic                accept;
  logic                main_load;
  logic                skid_load;
  logic                main_clk;
  logic                skid_clk;

  assign vs_item = {vs_abort, vs_odd, vs_even, vs_has_odd, vs_has_even, vs_flush, vs_comp,
                    vs_first, vs_last, vs_frame_first, vs_frame_last, vs_width, vs_format};

  assign vs_ready  = ~skid_valid;
  assign accept    = vs_valid & ~skid_valid;
  assign main_load = (~main_valid | consume) & (skid_valid | accept);
  assign skid_load = accept & main_valid & ~consume;

  clock_gate u_main_gate (.clk(clk), .enable(main_load), .test_enable(scan_en), .gated_clk(main_clk));
  clock_gate u_skid_gate (.clk(clk), .enable(skid_load), .test_enable(scan_en), .gated_clk(skid_clk));

  always_ff @(posedge main_clk) begin
    main_item <= skid_valid ? skid_item : vs_item;
  end

  always_ff @(posedge skid_clk) begin
    skid_item <= vs_item;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (~main_valid | consume) begin
        main_valid <= skid_valid | accept;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (~main_valid | consume) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // item fields
  logic        item_abort;
  logic [19:0] item_odd;
  logic [19:0] item_even;
  logic        item_has_odd;
  logic        item_has_even;
  logic        item_flush;
  logic [1:0]  item_comp;
  logic        item_first;
  logic        item_last;
  logic        item_frame_first;
  logic        item_frame_last;
  logic [10:0] item_width;
  logic [1:0]  item_format;

  assign {item_abort, item_odd, item_even, item_has_odd, item_has_even, item_flush, item_comp,
          item_first, item_last, item_frame_first, item_frame_last, item_width, item_format} = main_item;

  // pass state
  logic       pass_open;
  logic [1:0] slot_a;
  logic [1:0] slot_b;
  logic       use_a;
  logic       use_b;
  logic       pass_frame_first;
  logic       pass_frame_last;
  logic       tag;
  logic [1:0] pair_count;
  logic [2:0] word_bank;
  logic [6:0] word_row;
  logic [9:0] word_beat;
  logic       luma_odd_word;

  // slot allocation
  logic       is_start;
  logic       need_a;
  logic       need_b;
  logic       two_lines;
  logic [1:0] free_first;
  logic [1:0] free_second;
  logic       free_one;
  logic       free_two;
  logic       alloc_ok;
  logic [1:0] alloc_single;
  logic [1:0] alloc_a;
  logic [1:0] alloc_b;

  assign is_start  = ~pass_open & ~item_abort;
  assign need_a    = item_has_odd;
  assign need_b    = item_has_even & ~item_flush;
  assign two_lines = need_a & need_b;

  always_comb begin
    free_first  = 2'd0;
    free_second = 2'd0;
    free_one    = 1'b0;
    free_two    = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (free_slots[s]) begin
        free_second = free_first;
        free_first  = s[1:0];
        free_two    = free_one;
        free_one    = 1'b1;
      end
    end
  end

  assign alloc_single = free_one ? free_first : share_slot;
  assign alloc_ok     = two_lines ? (free_two | (free_one & share_valid)) : (free_one | share_valid);
  assign alloc_a      = alloc_single;
  assign alloc_b      = two_lines ? (free_two ? free_second : share_slot) : alloc_single;

  // word completion
  logic       wide;
  logic [2:0] pair_total;
  logic       complete;
  logic       second_word;

  assign wide        = item_flush & item_has_even;
  assign pair_total  = {1'b0, pair_count} + (wide ? 3'd2 : 3'd1);
  assign complete    = (pair_total >= 3'd3) | item_last;
  assign second_word = item_last & (pair_total == 3'd4);

  // next word address
  logic [2:0] bank_step;
  logic [3:0] bank_sum;
  logic [2:0] bank_next;
  logic [6:0] row_next;
  logic [9:0] beat_next;

  assign bank_step = (item_comp != 2'd0) ? 3'd4 : (luma_odd_word ? 3'd3 : 3'd1);
  assign bank_sum  = {1'b0, word_bank} + {1'b0, bank_step};
  assign bank_next = (bank_sum >= 4'd5) ? 3'(bank_sum - 4'd5) : bank_sum[2:0];
  assign row_next  = word_row + {6'd0, bank_sum >= 4'd5};
  assign beat_next = (item_comp == 2'd0) ? word_beat + 10'd3 : ((word_beat == 10'd0) ? 10'd1 : word_beat + 10'd6);

  // word assembly
  logic [19:0] acc_a_low;
  logic [19:0] acc_a_high;
  logic [19:0] acc_b_low;
  logic [19:0] acc_b_high;
  logic [19:0] extra;
  logic [59:0] word_a;
  logic [59:0] word_b;

  assign extra = wide ? item_even : 20'd0;

  always_comb begin
    case (pair_count)
      2'd0:    word_a = {20'd0, extra, item_odd};
      2'd1:    word_a = {extra, item_odd, acc_a_low};
      default: word_a = {item_odd, acc_a_high, acc_a_low};
    endcase
    case (pair_count)
      2'd0:    word_b = {40'd0, item_even};
      2'd1:    word_b = {20'd0, item_even, acc_b_low};
      default: word_b = {item_even, acc_b_high, acc_b_low};
    endcase
  end

  // push ports
  logic push_a_want;
  logic push_b_want;
  logic push_b_second;

  assign push_a_want   = ~item_abort & need_a & complete;
  assign push_b_second = ~item_abort & item_flush & second_word;
  assign push_b_want   = (~item_abort & need_b & complete) | push_b_second;

  // no word completes on the item that opens a pass, so the registered slots serve
  assign push_a_bank = word_bank;
  assign push_a_row  = {slot_a, word_row};
  assign push_a_data = word_a;
  assign push_b_bank = push_b_second ? bank_next : word_bank;
  assign push_b_row  = push_b_second ? {slot_a, row_next} : {slot_b, word_row};
  assign push_b_data = push_b_second ? {40'd0, item_even} : word_b;
  assign push_tag    = tag;

  // bank room
  logic       room_ok;
  logic [1:0] room_need [5];

  always_comb begin
    room_ok = 1'b1;
    for (int b = 0; b < 5; b++) begin
      room_need[b] = {1'b0, push_a_want && push_a_bank == 3'(b)} + {1'b0, push_b_want && push_b_bank == 3'(b)};
      if (room_need[b] > queue_room[2*b +: 2]) begin
        room_ok = 1'b0;
      end
    end
  end

  // a word of a line still being read waits until the reader has passed it
  logic unread_a;
  logic unread_b;
  logic [9:0] beat_b;

  assign beat_b   = push_b_second ? beat_next : word_beat;
  assign unread_a = reader_active && reader_slot == push_a_row[8:7] && word_beat >= reader_beat;
  assign unread_b = reader_active && reader_slot == push_b_row[8:7] && beat_b >= reader_beat;

  logic pass_end;
  logic stall;

  assign pass_end = ~item_abort & (item_comp == 2'd2) & item_last;

  always_comb begin
    stall = 1'b0;
    if (!item_abort) begin
      if (is_start && !alloc_ok) stall = 1'b1;
      if (!room_ok) stall = 1'b1;
      if (push_a_want && unread_a) stall = 1'b1;
      if (push_b_want && unread_b) stall = 1'b1;
      if (pass_end && pending_busy) stall = 1'b1;
    end
  end

  assign consume = main_valid & ~stall;

  assign push_consume = consume;
  assign push_a_valid = push_a_want;
  assign push_b_valid = push_b_want;

  // pass events
  logic [3:0] slot_mask_a;
  logic [3:0] slot_mask_b;

  assign slot_mask_a = 4'b0001 << alloc_a;
  assign slot_mask_b = 4'b0001 << alloc_b;

  assign start_valid   = consume & is_start;
  assign start_slots   = (need_a ? slot_mask_a : 4'd0) | (need_b ? slot_mask_b : 4'd0);
  assign discard_valid = consume & item_abort & pass_open;
  assign discard_slots = (use_a ? (4'b0001 << slot_a) : 4'd0) | (use_b ? (4'b0001 << slot_b) : 4'd0);

  logic [10:0] frame_width;
  logic [1:0]  frame_format;

  // the end of a pass is reported a cycle late, while its registers still hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= consume & pass_end;
    end
  end

  assign done_use_a     = use_a;
  assign done_use_b     = use_b;
  assign done_slot_a    = slot_a;
  assign done_slot_b    = slot_b;
  assign done_tuser     = pass_frame_first;
  assign done_frame_end = pass_frame_last;
  assign done_width     = frame_width;
  assign done_format    = frame_format;
  assign done_tag       = ~tag;

  // frame configuration
  logic config_load;
  logic config_clk;

  assign config_load = consume & is_start & item_frame_first;

  clock_gate u_config_gate (.clk(clk), .enable(config_load), .test_enable(scan_en), .gated_clk(config_clk));

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width  <= 11'd0;
      frame_format <= 2'd0;
    end else begin
      frame_width  <= item_width;
      frame_format <= item_format;
    end
  end

  // accumulators
  logic acc_a_low_load;
  logic acc_a_high_load;
  logic acc_b_low_load;
  logic acc_b_high_load;
  logic acc_a_low_clk;
  logic acc_a_high_clk;
  logic acc_b_low_clk;
  logic acc_b_high_clk;

  assign acc_a_low_load  = consume & ~item_abort & need_a & ((pair_count == 2'd0) | ((pair_count == 2'd2) & wide));
  assign acc_a_high_load = consume & ~item_abort & need_a & (((pair_count == 2'd0) & wide) | ((pair_count == 2'd1) & ~wide));
  assign acc_b_low_load  = consume & ~item_abort & need_b & (pair_count == 2'd0);
  assign acc_b_high_load = consume & ~item_abort & need_b & (pair_count == 2'd1);

  clock_gate u_acc_a_low_gate (.clk(clk), .enable(acc_a_low_load), .test_enable(scan_en), .gated_clk(acc_a_low_clk));
  clock_gate u_acc_a_high_gate (.clk(clk), .enable(acc_a_high_load), .test_enable(scan_en), .gated_clk(acc_a_high_clk));
  clock_gate u_acc_b_low_gate (.clk(clk), .enable(acc_b_low_load), .test_enable(scan_en), .gated_clk(acc_b_low_clk));
  clock_gate u_acc_b_high_gate (.clk(clk), .enable(acc_b_high_load), .test_enable(scan_en), .gated_clk(acc_b_high_clk));

  always_ff @(posedge acc_a_low_clk) begin
    acc_a_low <= (pair_count == 2'd0) ? item_odd : item_even;
  end

  always_ff @(posedge acc_a_high_clk) begin
    acc_a_high <= (pair_count == 2'd0) ? item_even : item_odd;
  end

  always_ff @(posedge acc_b_low_clk) begin
    acc_b_low <= item_even;
  end

  always_ff @(posedge acc_b_high_clk) begin
    acc_b_high <= item_even;
  end

  // plane counters, set up for the next plane when a plane ends
  logic word_load;
  logic word_clk;

  assign word_load = consume & (complete | item_abort);

  clock_gate u_word_gate (.clk(clk), .enable(word_load), .test_enable(scan_en), .gated_clk(word_clk));

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bank     <= 3'd0;
      word_row      <= 7'd0;
      word_beat     <= 10'd0;
      luma_odd_word <= 1'b0;
    end else if (item_abort || item_last) begin
      word_bank     <= (item_abort || item_comp == 2'd2) ? 3'd0 : {1'b0, 1'b1, item_comp == 2'd1};
      word_row      <= 7'd0;
      word_beat     <= 10'd0;
      luma_odd_word <= 1'b0;
    end else begin
      word_bank     <= bank_next;
      word_row      <= row_next;
      word_beat     <= beat_next;
      luma_odd_word <= ~luma_odd_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 2'd0;
    end else if (consume) begin
      if (item_abort || item_last) begin
        pair_count <= 2'd0;
      end else begin
        pair_count <= complete ? {1'b0, pair_total[2]} : pair_total[1:0];
      end
    end
  end

  // pass registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open        <= 1'b0;
      slot_a           <= 2'd0;
      slot_b           <= 2'd0;
      use_a            <= 1'b0;
      use_b            <= 1'b0;
      pass_frame_first <= 1'b0;
      pass_frame_last  <= 1'b0;
      tag              <= 1'b0;
    end else if (consume) begin
      if (item_abort) begin
        pass_open <= 1'b0;
      end else if (is_start) begin
        pass_open        <= 1'b1;
        slot_a           <= alloc_a;
        slot_b           <= alloc_b;
        use_a            <= need_a;
        use_b            <= need_b;
        pass_frame_first <= item_frame_first;
        pass_frame_last  <= item_frame_last;
      end else if (pass_end) begin
        pass_open <= 1'b0;
        tag       <= ~tag;
      end
    end
  end

  assign busy = main_valid | skid_valid | pass_open;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && consume && is_start) begin
      assert (item_first && item_comp == 2'd0)
        else $error("strip: pass opened by an item that is not the first luma item");
    end
    if (rst_n && consume && !item_abort && item_first) begin
      assert (!complete || item_last)
        else $error("strip: word completed on the first item of a plane");
      assert (pair_count == 2'd0 && word_beat == 10'd0 && word_row == 7'd0)
        else $error("strip: plane counters not cleared at the first item");
    end
  end

endmodule
