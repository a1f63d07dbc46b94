module strip (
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
  input  logic [11:0] vs_height,
  input  logic [1:0]  vs_format,
  output logic        busy,

  input  logic        line_request,
  input  logic        read_stop,
  output logic        line_ready,
  output logic        read_issue,

  output logic        unpack_valid,
  output logic [19:0] unpack_luma,
  output logic [39:0] unpack_cb,
  output logic [39:0] unpack_cr,
  output logic        unpack_first,
  output logic        unpack_last,
  output logic        unpack_next_last,
  output logic        unpack_tuser,
  output logic        unpack_frame_end,
  output logic [1:0]  unpack_format
);

  // slot state
  logic [3:0] writing;
  logic [3:0] queued;
  logic [3:0] pending;
  logic       pending_tag;
  logic [3:0] reading;
  logic [3:0] free_slots;
  logic       share_valid;

  logic       reader_active;
  logic [1:0] reader_slot;
  logic [9:0] reader_beat;
  logic       reader_finishing;

  assign reading     = reader_active ? (4'b0001 << reader_slot) : 4'd0;
  assign free_slots  = ~(writing | queued | reading);
  assign share_valid = reader_active & ~writing[reader_slot] & ~queued[reader_slot];

  // writer
  logic        push_consume;
  logic        push_a_valid;
  logic [2:0]  push_a_bank;
  logic [8:0]  push_a_row;
  logic [59:0] push_a_data;
  logic        push_b_valid;
  logic [2:0]  push_b_bank;
  logic [8:0]  push_b_row;
  logic [59:0] push_b_data;
  logic        push_tag;
  logic        start_valid;
  logic [3:0]  start_slots;
  logic        discard_valid;
  logic [3:0]  discard_slots;
  logic        done_valid;
  logic        done_use_a;
  logic        done_use_b;
  logic [1:0]  done_slot_a;
  logic [1:0]  done_slot_b;
  logic        done_tuser;
  logic        done_frame_end;
  logic [10:0] done_width;
  logic [1:0]  done_format;
  logic        done_tag;
  logic        write_busy;
  logic [9:0]  queue_room;

  strip_write u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .vs_valid       (vs_valid),
    .vs_ready       (vs_ready),
    .vs_abort       (vs_abort),
    .vs_odd         (vs_odd),
    .vs_even        (vs_even),
    .vs_has_odd     (vs_has_odd),
    .vs_has_even    (vs_has_even),
    .vs_flush       (vs_flush),
    .vs_comp        (vs_comp),
    .vs_first       (vs_first),
    .vs_last        (vs_last),
    .vs_frame_first (vs_frame_first),
    .vs_frame_last  (vs_frame_last),
    .vs_width       (vs_width),
    .vs_format      (vs_format),
    .free_slots     (free_slots),
    .share_valid    (share_valid),
    .share_slot     (reader_slot),
    .pending_busy   (pending != 4'd0),
    .reader_active  (reader_active),
    .reader_slot    (reader_slot),
    .reader_beat    (reader_beat),
    .queue_room     (queue_room),
    .push_consume   (push_consume),
    .push_a_valid   (push_a_valid),
    .push_a_bank    (push_a_bank),
    .push_a_row     (push_a_row),
    .push_a_data    (push_a_data),
    .push_b_valid   (push_b_valid),
    .push_b_bank    (push_b_bank),
    .push_b_row     (push_b_row),
    .push_b_data    (push_b_data),
    .push_tag       (push_tag),
    .start_valid    (start_valid),
    .start_slots    (start_slots),
    .discard_valid  (discard_valid),
    .discard_slots  (discard_slots),
    .done_valid     (done_valid),
    .done_use_a     (done_use_a),
    .done_use_b     (done_use_b),
    .done_slot_a    (done_slot_a),
    .done_slot_b    (done_slot_b),
    .done_tuser     (done_tuser),
    .done_frame_end (done_frame_end),
    .done_width     (done_width),
    .done_format    (done_format),
    .done_tag       (done_tag),
    .busy           (write_busy)
  );

  // line queue, in output order
  logic [16:0] line_entry [4];
  logic [1:0]  line_head;
  logic [1:0]  line_tail;
  logic [2:0]  line_count;
  logic [16:0] entry_a;
  logic [16:0] entry_b;
  logic [1:0]  head_slot;
  logic [10:0] head_width;
  logic [1:0]  head_format;
  logic        head_tuser;
  logic        head_frame_end;
  logic [3:0]  entry_load;
  logic [16:0] entry_next [4];

  assign entry_a = {done_slot_a, done_width, done_format, 1'b0, done_frame_end};
  assign entry_b = {done_slot_b, done_width, done_format, done_tuser, 1'b0};
  assign {head_slot, head_width, head_format, head_tuser, head_frame_end} = line_entry[line_head];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_load[e] = 1'b0;
      entry_next[e] = entry_a;
      if (done_valid) begin
        if (done_use_a && line_tail == 2'(e)) begin
          entry_load[e] = 1'b1;
        end
        if (done_use_b && line_tail + 2'(done_use_a) == 2'(e)) begin
          entry_load[e] = 1'b1;
          entry_next[e] = entry_b;
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : line
    logic        entry_clk;
    logic [16:0] value;

    clock_gate u_gate (.clk(clk), .enable(entry_load[e]), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      value <= entry_next[e];
    end

    assign line_entry[e] = value;
  end

  // per-bank write queues and SRAM channels
  logic [4:0]   read_next;
  logic [44:0]  read_row;
  logic [4:0]   queue_occupied;
  logic [1:0]   queue_tags [5];
  logic [299:0] capture;
  logic [4:0]   bank_read;
  logic [4:0]   bank_write;
  logic [44:0]  bank_address;

  for (genvar b = 0; b < 5; b++) begin : bank
    logic        want_a;
    logic        want_b;
    logic        write_next;
    logic [8:0]  write_row;
    logic [59:0] head_data;
    logic        read_enable;
    logic        write_enable;
    logic [8:0]  address;
    logic        address_load;
    logic        address_clk;
    logic        capture_enable;
    logic        capture_clk;
    logic [63:0] read_data;
    logic [59:0] captured;

    assign want_a = push_a_valid & (push_a_bank == 3'(b));
    assign want_b = push_b_valid & (push_b_bank == 3'(b));

    strip_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (push_consume),
      .want_a      (want_a),
      .push_a_row  (push_a_row),
      .push_a_data (push_a_data),
      .want_b      (want_b),
      .push_b_row  (push_b_row),
      .push_b_data (push_b_data),
      .push_tag    (push_tag),
      .writing     (write_enable),
      .read_next   (read_next[b]),
      .read_row    (read_row[9*b +: 9]),
      .write_next  (write_next),
      .write_row   (write_row),
      .head_data   (head_data),
      .room        (queue_room[2*b +: 2]),
      .holds_tag   (queue_tags[b]),
      .occupied    (queue_occupied[b])
    );

    // reads win the bank
    assign address_load = read_next[b] | write_next;

    clock_gate u_address_gate (.clk(clk), .enable(address_load), .test_enable(scan_en), .gated_clk(address_clk));

    always_ff @(posedge address_clk) begin
      address <= read_next[b] ? read_row[9*b +: 9] : write_row;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable    <= 1'b0;
        write_enable   <= 1'b0;
        capture_enable <= 1'b0;
      end else begin
        read_enable    <= read_next[b];
        write_enable   <= write_next;
        capture_enable <= read_enable;
      end
    end

    sram_512x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   ({4'd0, head_data}),
      .read_data    (read_data)
    );

    clock_gate u_capture_gate (.clk(clk), .enable(capture_enable), .test_enable(scan_en), .gated_clk(capture_clk));

    always_ff @(posedge capture_clk) begin
      captured <= read_data[59:0];
    end

    assign capture[60*b +: 60]      = captured;
    assign bank_read[b]             = read_enable;
    assign bank_write[b]            = write_enable;
    assign bank_address[9*b +: 9]   = address;
  end

  // reader
  strip_read u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .line_request     (line_request),
    .read_stop        (read_stop),
    .head_slot        (head_slot),
    .head_width       (head_width),
    .head_format      (head_format),
    .head_tuser       (head_tuser),
    .head_frame_end   (head_frame_end),
    .read_issue       (read_issue),
    .read_next        (read_next),
    .read_row         (read_row),
    .active           (reader_active),
    .slot             (reader_slot),
    .beat             (reader_beat),
    .finishing        (reader_finishing),
    .capture          (capture),
    .unpack_valid     (unpack_valid),
    .unpack_luma      (unpack_luma),
    .unpack_cb        (unpack_cb),
    .unpack_cr        (unpack_cr),
    .unpack_first     (unpack_first),
    .unpack_last      (unpack_last),
    .unpack_next_last (unpack_next_last),
    .unpack_tuser     (unpack_tuser),
    .unpack_frame_end (unpack_frame_end),
    .unpack_format    (unpack_format)
  );

  // a line is requested only once its own writes have left the queues
  logic pending_drained;
  logic head_ready;

  always_comb begin
    pending_drained = 1'b1;
    for (int b = 0; b < 5; b++) begin
      if (queue_tags[b][pending_tag]) begin
        pending_drained = 1'b0;
      end
    end
  end

  assign head_ready = (line_count != 3'd0) & ~pending[head_slot];
  assign line_ready = head_ready & ~line_request & (~reader_active | reader_finishing);

  // slot and line queue registers
  logic [3:0] done_slots;
  logic [2:0] done_lines;
  logic [3:0] request_slot;

  assign done_slots   = (done_use_a ? (4'b0001 << done_slot_a) : 4'd0) | (done_use_b ? (4'b0001 << done_slot_b) : 4'd0);
  assign done_lines   = {2'd0, done_use_a} + {2'd0, done_use_b};
  assign request_slot = line_request ? (4'b0001 << head_slot) : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing     <= 4'd0;
      queued      <= 4'd0;
      pending     <= 4'd0;
      pending_tag <= 1'b0;
      line_head   <= 2'd0;
      line_tail   <= 2'd0;
      line_count  <= 3'd0;
    end else begin
      writing <= (writing | (start_valid ? start_slots : 4'd0))
                 & ~(discard_valid ? discard_slots : 4'd0)
                 & ~(done_valid ? done_slots : 4'd0);
      queued  <= (queued | (done_valid ? done_slots : 4'd0)) & ~request_slot;
      if (done_valid) begin
        pending     <= done_slots;
        pending_tag <= done_tag;
      end else if (pending_drained) begin
        pending <= 4'd0;
      end
      line_tail  <= line_tail + (done_valid ? done_lines[1:0] : 2'd0);
      line_head  <= line_head + 2'(line_request);
      line_count <= line_count + (done_valid ? done_lines : 3'd0) - 3'(line_request);
    end
  end

  assign busy = write_busy | (writing != 4'd0) | (queued != 4'd0) | reader_active | (queue_occupied != 5'd0);

  // checks
  logic [9:0] check_word [5];
  logic [9:0] check_beat [5];
  logic [1:0] check_slot [5];

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      check_word[b] = 10'(bank_address[9*b +: 7]) * 10'd5 + 10'(b);
      check_slot[b] = bank_address[9*b+7 +: 2];
      case (check_word[b][1:0])
        2'd0:    check_beat[b] = 10'(check_word[b][9:2]) * 10'd6;
        2'd1:    check_beat[b] = 10'(check_word[b][9:2]) * 10'd6 + 10'd3;
        default: check_beat[b] = (check_word[b][9:2] == 8'd0) ? 10'd0 : 10'(check_word[b][9:2]) * 10'd6 - 10'd5;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 5; b++) begin
        assert (!(bank_read[b] && bank_write[b]))
          else $error("strip: bank %0d read and written in one cycle", b);
        if (bank_write[b]) begin
          assert (!(queued[check_slot[b]] && !pending[check_slot[b]]))
            else $error("strip: write into a complete line in slot %0d", check_slot[b]);
          assert (!(reader_active && reader_slot == check_slot[b] && check_beat[b] >= reader_beat))
            else $error("strip: word %0d of slot %0d written before it was read", check_word[b], check_slot[b]);
        end
      end
      assert (!(done_valid && pending != 4'd0))
        else $error("strip: pass completed while the previous one is still draining");
      assert (!(line_request && !head_ready))
        else $error("strip: line requested before it is complete");
      assert (line_count <= 3'd4)
        else $error("strip: line queue overflow");
    end
  end

endmodule
