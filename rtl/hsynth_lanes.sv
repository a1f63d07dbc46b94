module hsynth_lanes #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   hold,
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic                   op_fill,
  input  logic [2:0]             op_context,
  input  logic [8:0]             op_index,
  input  logic [2:0]             op_high_count,
  input  logic                   op_last,
  input  logic                   op_tail,
  input  logic [1:0]             op_comp,
  input  logic                   op_comp_first,
  input  logic [63:0]            op_data,
  input  logic [65:0]            luma_size,
  input  logic [65:0]            chroma_size,
  input  logic [10:0]            out_column,
  input  logic [1:0]             out_comp,
  output logic                   out_write_low,
  output logic                   out_write_high,
  output logic [8:0]             out_index,
  output logic                   out_done,
  output logic [2*LANES*16-1:0]  out_data,
  output logic                   empty
);

  localparam int CONTEXTS   = 6;
  localparam int HIGH_LINE  = 5;
  localparam int LEVEL_DEPTH = (LANES == 4) ? 32 : 30;
  localparam int LL5_DEPTH   = (LANES == 4) ? 16 : 24;
  localparam int L1_DEPTH    = (LANES == 4) ? 8 : 12;
  localparam int QUEUE_DEPTH = (LANES == 4) ? 40 : 24;

  // held op
  logic        head_valid;
  logic        head_fill;
  logic [2:0]  head_context;
  logic [8:0]  head_index;
  logic [2:0]  head_high_count;
  logic        head_last;
  logic        head_tail;
  logic [1:0]  head_comp;
  logic        head_comp_first;
  logic [63:0] head_data;
  logic        head_go;
  logic        head_clk;
  logic        head_load;

  logic        bypass;

  // with three lanes the last high-line op can wait on an L1 beat that comes after it, so that beat passes it
  assign bypass    = LANES != 4 && op_valid && op_fill && op_context == 3'(HIGH_LINE) && head_valid && !head_fill && !head_go;
  assign op_ready  = !head_valid || head_go || bypass;
  assign head_load = op_valid && op_ready && !bypass;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fill       <= op_fill;
    head_context    <= op_context;
    head_index      <= op_index;
    head_high_count <= op_high_count;
    head_last       <= op_last;
    head_tail       <= op_tail;
    head_comp       <= op_comp;
    head_comp_first <= op_comp_first;
    head_data       <= op_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (clear || head_go) begin
      head_valid <= 1'b0;
    end
  end

  // context sizes of the component being issued
  logic [1:0]  issue_comp;
  logic [CONTEXTS-1:0] context_odd;
  logic        head_odd;

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_size
    localparam int LEVEL = (c == HIGH_LINE) ? 0 : c;
    logic [10:0] issue_n;
    assign issue_n        = (issue_comp == 2'd0) ? luma_size[11*LEVEL +: 11] : chroma_size[11*LEVEL +: 11];
    assign context_odd[c] = issue_n[0];
  end

  logic [10:0] head_n;
  logic [2:0]  head_level;

  assign head_level = (head_context == 3'(HIGH_LINE)) ? 3'd0 : head_context;
  assign head_n     = (head_comp == 2'd0) ? luma_size[11*head_level +: 11] : chroma_size[11*head_level +: 11];
  assign head_odd = head_n[0];

  // first sample past an op, and the last one it writes
  function automatic logic [10:0] reach(input logic [8:0] index);
    return 11'(LANES) * {2'd0, index} + 11'(LANES);
  endfunction

  function automatic logic [10:0] span(input logic [8:0] index);
    return 11'(2 * LANES) * {2'd0, index} + 11'(2 * LANES - 1);
  endfunction

  // low sample bookkeeping
  logic [CONTEXTS-1:0][10:0] low_count;
  logic [CONTEXTS-1:0] low_full;
  logic [CONTEXTS-1:0] tail_pending;
  logic [CONTEXTS-1:0][8:0] tail_index;

  // output room for a level 1 op
  function automatic logic room(input logic [8:0] index, input logic [10:0] column);
    return {1'b0, span(index)} <= {1'b0, column} + 12'(QUEUE_DEPTH);
  endfunction

  // tail ops, deepest level first
  logic [CONTEXTS-1:0] tail_ready;
  logic                tail_go;
  logic [2:0]          tail_context;

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_tail_ready
    if (c == 0 || c == HIGH_LINE) begin : gen_line
      assign tail_ready[c] = tail_pending[c] && (low_full[c] || !context_odd[c]) && room(tail_index[c], out_column);
    end else begin : gen_level
      assign tail_ready[c] = tail_pending[c] && (low_full[c] || !context_odd[c]);
    end
  end

  always_comb begin
    tail_context = 3'd0;
    if (tail_ready[4]) begin
      tail_context = 3'd4;
    end else if (tail_ready[3]) begin
      tail_context = 3'd3;
    end else if (tail_ready[2]) begin
      tail_context = 3'd2;
    end else if (tail_ready[1]) begin
      tail_context = 3'd1;
    end else if (tail_ready[0]) begin
      tail_context = 3'd0;
    end else begin
      tail_context = 3'(HIGH_LINE);
    end
  end

  assign tail_go = |tail_ready && !hold;

  // held op checks
  logic low_present;
  logic line_room;
  logic fill_ok;
  logic op_ok;
  logic head_line;

  assign head_line   = head_context == 3'd0 || head_context == 3'(HIGH_LINE);
  assign low_present = low_full[head_context] || low_count[head_context] >= reach(head_index);
  assign line_room   = !head_line || (room(head_index, out_column) && (head_index != 9'd0 || out_comp == head_comp));
  assign fill_ok     = !(head_comp_first && |tail_pending);
  assign op_ok       = low_present && line_room;
  assign head_go     = head_valid && !hold && !tail_go && (head_fill ? fill_ok : op_ok);

  // issue
  logic                 issue;
  logic [2:0]           issue_context;
  logic [8:0]           issue_index;
  logic                 issue_first;
  logic                 issue_last;
  logic [LANES-1:0]     high_valid;
  logic [LANES-1:0]     low_valid;
  logic [2:0]           high_count;
  logic [2:0]           low_count_last;

  assign issue         = tail_go || (head_go && !head_fill);
  assign issue_context = tail_go ? tail_context : head_context;
  assign issue_index   = tail_go ? tail_index[tail_context] : head_index;
  assign issue_first   = !tail_go && head_index == 9'd0;
  assign issue_last    = tail_go || (head_last && !head_tail);

  assign high_count     = head_high_count;
  assign low_count_last = (head_high_count == 3'(LANES)) ? 3'(LANES) : head_high_count + 3'(head_odd);

  for (genvar i = 0; i < LANES; i++) begin : gen_valid
    assign high_valid[i] = !tail_go && (!head_last || high_count > 3'(i));
    assign low_valid[i]  = tail_go ? (i == 0 && context_odd[tail_context]) : (!head_last || low_count_last > 3'(i));
  end

  // filter contexts
  logic [CONTEXTS-1:0][15:0] context_high;
  logic [CONTEXTS-1:0][15:0] context_even;

  // low sample buffers
  logic [LANES*16-1:0] low_read [CONTEXTS];
  logic [LANES*16-1:0] low_quad;

  // stage registers
  logic                 stage1_valid;
  logic [2:0]           stage1_context;
  logic [8:0]           stage1_index;
  logic                 stage1_last;
  logic [LANES-1:0]     stage1_low_valid;
  logic                 stage2_valid;
  logic [2:0]           stage2_context;
  logic [8:0]           stage2_index;
  logic                 stage2_last;
  logic [LANES-1:0]     stage2_low_valid;
  logic [15:0]          stage2_even_left;

  logic issue_clk;
  logic even_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid     <= 1'b0;
      stage1_context   <= '0;
      stage1_index     <= '0;
      stage1_last      <= 1'b0;
      stage1_low_valid <= '0;
      stage2_valid     <= 1'b0;
      stage2_context   <= '0;
      stage2_index     <= '0;
      stage2_last      <= 1'b0;
      stage2_low_valid <= '0;
    end else begin
      stage1_valid     <= issue;
      stage1_context   <= issue_context;
      stage1_index     <= issue_index;
      stage1_last      <= issue_last;
      stage1_low_valid <= low_valid;
      stage2_valid     <= stage1_valid;
      stage2_context   <= stage1_context;
      stage2_index     <= stage1_index;
      stage2_last      <= stage1_last;
      stage2_low_valid <= stage1_low_valid;
    end
  end

  always_ff @(posedge even_clk) begin
    stage2_even_left <= context_even[stage1_context];
  end

  assign empty = !stage1_valid && !stage2_valid;

  // lanes
  logic [15:0] lane_low [LANES];
  logic [15:0] lane_high [LANES];
  logic [15:0] lane_high_left [LANES];
  logic [15:0] lane_even_next [LANES];
  logic [15:0] lane_even [LANES];
  logic [15:0] lane_odd [LANES];
  logic [15:0] slot [LANES];

  assign low_quad = low_read[issue_context];

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    assign slot[i]     = head_data[16*i +: 16];
    assign lane_low[i] = low_quad[16*i +: 16];

    if (i == 0) begin : gen_first
      assign lane_high_left[i] = issue_first ? slot[0] : context_high[issue_context];
    end else begin : gen_rest
      assign lane_high_left[i] = slot[i-1];
    end

    // past the band end the last high sample repeats
    assign lane_high[i] = high_valid[i] ? slot[i] : lane_high_left[i];

    hsynth_lane u_lane (
      .issue_clk (issue_clk),
      .even_clk  (even_clk),
      .low       (lane_low[i]),
      .high      (lane_high[i]),
      .high_left (lane_high_left[i]),
      .low_valid (stage2_low_valid[i]),
      .even_left ((i == 0) ? stage2_even_left : lane_even[(i == 0) ? 0 : i-1]),
      .even_next (lane_even_next[i]),
      .even      (lane_even[i]),
      .odd       (lane_odd[i])
    );

    assign out_data[32*i +: 16]      = lane_odd[i];
    assign out_data[32*i + 16 +: 16] = lane_even[i];
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    logic high_clk;
    logic even_context_clk;

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (head_go && !head_fill && head_context == c),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      context_high[c] <= slot[LANES-1];
    end

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (stage1_valid && stage1_context == c),
      .test_enable (scan_en),
      .gated_clk   (even_context_clk)
    );

    always_ff @(posedge even_context_clk) begin
      context_even[c] <= lane_even_next[LANES-1];
    end
  end

  // buffer slots; with three lanes they do not divide the op index, so they count
  localparam int LEVEL_GROUPS = LEVEL_DEPTH / (2 * LANES);
  localparam int LL5_GROUPS   = LL5_DEPTH / 4;
  localparam int L1_GROUPS    = L1_DEPTH / 4;

  logic [CONTEXTS-1:0][3:0] read_slot;
  logic [3:0][2:0]          write_group;
  logic [2:0]               ll5_group;
  logic [1:0]               l1_group;
  logic                     l1_write;
  logic [8:0]               l1_index;
  logic [63:0]              l1_data;

  assign l1_write = (head_go && head_fill && head_context == 3'(HIGH_LINE)) || bypass;
  assign l1_index = bypass ? op_index : head_index;
  assign l1_data  = bypass ? op_data : head_data;

  if (LANES == 4) begin : gen_bit_slots
    for (genvar c = 0; c < CONTEXTS; c++) begin : gen_read
      assign read_slot[c] = {1'b0, issue_index[2:0]};
    end
    for (genvar c = 0; c < 4; c++) begin : gen_write
      assign write_group[c] = {1'b0, stage2_index[1:0]};
    end
    assign ll5_group = {1'b0, head_index[1:0]};
    assign l1_group  = {1'b0, l1_index[0]};
  end else begin : gen_counted_slots
    logic [CONTEXTS-1:0][3:0] read_next;
    logic [3:0][2:0]          write_next;
    logic [2:0]               ll5_next;
    logic [1:0]               l1_next;

    for (genvar c = 0; c < CONTEXTS; c++) begin : gen_read
      localparam int SLOTS = (c < 4) ? LEVEL_DEPTH / LANES : (c == 4) ? LL5_DEPTH / LANES : L1_DEPTH / LANES;
      assign read_slot[c] = (issue_index == 9'd0) ? 4'd0 : read_next[c];
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_next[c] <= '0;
        end else if (issue && issue_context == c) begin
          read_next[c] <= (read_slot[c] == 4'(SLOTS - 1)) ? 4'd0 : read_slot[c] + 4'd1;
        end
      end
    end

    for (genvar c = 0; c < 4; c++) begin : gen_write
      assign write_group[c] = (stage2_index == 9'd0) ? 3'd0 : write_next[c];
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_next[c] <= '0;
        end else if (stage2_valid && stage2_context == c + 1) begin
          write_next[c] <= (write_group[c] == 3'(LEVEL_GROUPS - 1)) ? 3'd0 : write_group[c] + 3'd1;
        end
      end
    end

    assign ll5_group = (head_index == 9'd0) ? 3'd0 : ll5_next;
    assign l1_group  = (l1_index == 9'd0) ? 2'd0 : l1_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ll5_next <= '0;
        l1_next  <= '0;
      end else begin
        if (head_go && head_fill && head_context == 3'd4) begin
          ll5_next <= (ll5_group == 3'(LL5_GROUPS - 1)) ? 3'd0 : ll5_group + 3'd1;
        end
        if (l1_write) begin
          l1_next <= (l1_group == 2'(L1_GROUPS - 1)) ? 2'd0 : l1_group + 2'd1;
        end
      end
    end
  end

  // level buffers take the outputs of the level below them
  for (genvar c = 0; c < 4; c++) begin : gen_level_buffer
    hsynth_buffer #(
      .DEPTH (LEVEL_DEPTH),
      .GROUP (2 * LANES),
      .SHIFT (1),
      .READS (LANES)
    ) u_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (stage2_valid && stage2_context == c + 1),
      .write_group  (write_group[c][$clog2(LEVEL_GROUPS)-1:0]),
      .write_data   (out_data),
      .read_index   (read_slot[c][$clog2(LEVEL_DEPTH/LANES)-1:0]),
      .read_data    (low_read[c])
    );
  end

  hsynth_buffer #(
    .DEPTH (LL5_DEPTH),
    .GROUP (4),
    .SHIFT (0),
    .READS (LANES)
  ) u_ll5_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (head_go && head_fill && head_context == 3'd4),
    .write_group  (ll5_group[$clog2(LL5_GROUPS)-1:0]),
    .write_data   (head_data),
    .read_index   (read_slot[4][$clog2(LL5_DEPTH/LANES)-1:0]),
    .read_data    (low_read[4])
  );

  hsynth_buffer #(
    .DEPTH (L1_DEPTH),
    .GROUP (4),
    .SHIFT (0),
    .READS (LANES)
  ) u_l1_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (l1_write),
    .write_group  (l1_group[$clog2(L1_GROUPS)-1:0]),
    .write_data   (l1_data),
    .read_index   (read_slot[5][$clog2(L1_DEPTH/LANES)-1:0]),
    .read_data    (low_read[5])
  );

  // low sample counts, cleared by the last op that reads them
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_count
    logic count_clk;
    logic count_clear;
    logic count_write;
    logic [10:0] count_value;
    logic full_value;

    assign count_clear = clear || (issue && issue_last && issue_context == c);

    if (c < 4) begin : gen_level
      assign count_write = stage2_valid && stage2_context == c + 1;
      assign count_value = span(stage2_index);
      assign full_value  = stage2_last;
    end else if (c == 4) begin : gen_fill
      assign count_write = head_go && head_fill && head_context == c;
      assign count_value = {head_index, 2'b00} + 11'd4;
      assign full_value  = head_last;
    end else begin : gen_line_fill
      assign count_write = l1_write;
      assign count_value = {l1_index, 2'b00} + 11'd4;
      assign full_value  = bypass ? op_last : head_last;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_clear || count_write),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_count[c] <= '0;
        low_full[c]  <= 1'b0;
      end else if (count_clear) begin
        low_count[c] <= '0;
        low_full[c]  <= 1'b0;
      end else begin
        low_count[c] <= count_value;
        low_full[c]  <= full_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_pending[c] <= 1'b0;
      end else if (clear) begin
        tail_pending[c] <= 1'b0;
      end else if (head_go && !head_fill && head_context == c && head_last && head_tail) begin
        tail_pending[c] <= 1'b1;
      end else if (tail_go && tail_context == c) begin
        tail_pending[c] <= 1'b0;
      end
    end
  end

  // a tail op follows the last op of its band
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_tail_index
    logic tail_clk;
    clock_gate u_gate (
      .clk         (clk),
      .enable      (head_go && !head_fill && head_context == c && head_last),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );
    always_ff @(posedge tail_clk) begin
      tail_index[c] <= head_index + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_comp <= '0;
    end else if (head_go) begin
      issue_comp <= head_comp;
    end
  end

  // level 1 results
  assign out_write_low  = stage2_valid && stage2_context == 3'd0;
  assign out_write_high = stage2_valid && stage2_context == 3'(HIGH_LINE);
  assign out_index      = stage2_index;
  assign out_done       = stage2_last;

  // every op reads low samples that are already written
  always_ff @(posedge clk) begin
    if (rst_n && issue && !tail_go) begin
      assert (low_present) else $error("op issued before its low samples");
    end
  end

  // one tail op per level and component
  logic [CONTEXTS-1:0] tail_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_seen <= '0;
    end else if (clear) begin
      tail_seen <= '0;
    end else begin
      if (tail_go) begin
        assert (!tail_seen[tail_context]) else $error("second tail op in one component");
        tail_seen[tail_context] <= 1'b1;
      end
      if (head_go && head_comp_first) begin
        assert (tail_pending == '0) else $error("tail ops missing at component end");
        tail_seen <= '0;
      end
    end
  end

endmodule
