module hsynth #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic [4:0]  coef_band,
  input  logic [9:0]  coef_pos,
  input  logic        coef_sof,

  input  logic        cfg_ok,
  input  logic        cfg_enable,
  input  logic [10:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [1:0]  cfg_format,
  input  logic        cfg_seq,

  output logic        hv_valid,
  input  logic        hv_ready,
  output logic        hv_abort,
  output logic [31:0] hv_low,
  output logic [31:0] hv_high,
  output logic [1:0]  hv_comp,
  output logic        hv_first,
  output logic        hv_last,
  output logic        hv_precinct_first,
  output logic        hv_precinct_last,
  output logic [10:0] hv_width,
  output logic [11:0] hv_height,
  output logic [1:0]  hv_format,

  output logic        sof_accepted,
  output logic        frame_seq,
  output logic        order_error,
  output logic        size_error,
  output logic        busy
);

  // input buffer, two beats loaded straight from the port
  logic [1:0][79:0] beat;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  stored;
  logic        push;
  logic        pop;
  logic [1:0]  stored_next;

  assign push        = coef_valid && coef_ready;
  assign stored_next = stored + 2'(push) - 2'(pop);

  for (genvar s = 0; s < 2; s++) begin : gen_beat
    logic beat_clk;
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot == s),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );
    always_ff @(posedge beat_clk) begin
      beat[s] <= {coef_sof, coef_pos, coef_band, coef_data};
    end
  end

  logic        head_valid;
  logic        head_sof;
  logic [9:0]  head_pos;
  logic [4:0]  head_band;
  logic [63:0] head_data;

  assign head_valid = stored != 2'd0;
  assign {head_sof, head_pos, head_band, head_data} = beat[read_slot];

  // frame state
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] DROP  = 2'd2;
  localparam logic [1:0] ABORT = 2'd3;

  logic [1:0] state;
  logic [1:0] state_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      stored     <= '0;
      coef_ready <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      stored     <= stored_next;
      coef_ready <= cfg_ok && stored_next != 2'd2 && (state_next != IDLE || cfg_enable);
    end
  end

  // tag checks
  logic        expect_valid;
  logic        expect_take;
  logic [1:0]  expect_comp;
  logic [2:0]  expect_band;
  logic [7:0]  expect_index;
  logic        expect_last;
  logic        expect_comp_first;
  logic        expect_frame_last;
  logic        tags_match;
  logic        opening_tags;
  logic        size_ok;
  logic        may_start;
  logic        op_ready;
  logic        op_valid;
  logic        start;
  logic        abort;
  logic        frame_end;
  logic        order_fault;
  logic        size_fault;

  assign tags_match   = head_band == {expect_comp, expect_band} && head_pos == {expect_index, 2'b00};
  assign opening_tags = head_band == 5'd0 && head_pos == 10'd0;
  assign size_ok      = !cfg_width[0] && cfg_width >= 11'd64 && cfg_width <= 11'd1920
                        && !cfg_height[0] && cfg_height >= 12'd2 && cfg_height <= 12'd4094;
  assign may_start    = cfg_enable && !busy && op_ready;

  always_comb begin
    state_next  = state;
    pop         = 1'b0;
    op_valid    = 1'b0;
    expect_take = 1'b0;
    start       = 1'b0;
    abort       = 1'b0;
    order_fault = 1'b0;
    size_fault  = 1'b0;
    if (head_valid) begin
      case (state)
        RUN: begin
          if (head_sof) begin
            order_fault = 1'b1;
            abort       = 1'b1;
            state_next  = ABORT;
          end else if (expect_valid && !tags_match) begin
            pop         = 1'b1;
            order_fault = 1'b1;
            abort       = 1'b1;
            state_next  = ABORT;
          end else if (expect_valid && op_ready) begin
            pop         = 1'b1;
            op_valid    = 1'b1;
            expect_take = 1'b1;
            if (expect_frame_last) begin
              state_next = IDLE;
            end
          end
        end
        ABORT: begin
          pop = !head_sof;
        end
        default: begin
          if (!head_sof) begin
            pop         = 1'b1;
            order_fault = state == IDLE;
          end else if (may_start) begin
            pop   = 1'b1;
            start = 1'b1;
            if (!size_ok) begin
              size_fault = 1'b1;
              state_next = DROP;
            end else if (!opening_tags) begin
              order_fault = 1'b1;
              state_next  = DROP;
            end else begin
              op_valid   = 1'b1;
              state_next = RUN;
            end
          end
        end
      endcase
    end
    if (state == ABORT && frame_end) begin
      state_next = DROP;
    end
  end

  logic frame_start;

  assign frame_start = start && size_ok && opening_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      sof_accepted <= 1'b0;
      order_error  <= 1'b0;
      size_error   <= 1'b0;
      busy         <= 1'b0;
    end else begin
      state        <= state_next;
      sof_accepted <= start;
      order_error  <= order_fault;
      size_error   <= size_fault;
      if (frame_start) begin
        busy <= 1'b1;
      end else if (frame_end) begin
        busy <= 1'b0;
      end
    end
  end

  // frame configuration
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      hv_width  <= '0;
      hv_height <= '0;
      hv_format <= '0;
      frame_seq <= 1'b0;
    end else begin
      hv_width  <= cfg_width;
      hv_height <= cfg_height;
      hv_format <= cfg_format;
      frame_seq <= cfg_seq;
    end
  end

  // line sizes of every level, one cycle behind the configuration
  logic [65:0] luma_size;
  logic [65:0] chroma_size;
  logic [10:0] luma_n [6];
  logic [10:0] chroma_n [6];
  logic        settling;

  assign luma_n[0]   = hv_width;
  assign chroma_n[0] = {1'b0, hv_width[10:1]};

  for (genvar j = 1; j < 6; j++) begin : gen_level_size
    logic [11:0] luma_sum;
    logic [11:0] chroma_sum;
    assign luma_sum    = {1'b0, luma_n[j-1]} + 12'd1;
    assign chroma_sum  = {1'b0, chroma_n[j-1]} + 12'd1;
    assign luma_n[j]   = luma_sum[11:1];
    assign chroma_n[j] = chroma_sum[11:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_size   <= '0;
      chroma_size <= '0;
      settling    <= 1'b0;
    end else begin
      luma_size   <= {luma_n[5], luma_n[4], luma_n[3], luma_n[2], luma_n[1], luma_n[0]};
      chroma_size <= {chroma_n[5], chroma_n[4], chroma_n[3], chroma_n[2], chroma_n[1], chroma_n[0]};
      settling    <= frame_start;
    end
  end

  // expected order
  hsynth_order u_order (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (settling),
    .stop              (abort),
    .luma_size         (luma_size),
    .chroma_size       (chroma_size),
    .precincts         (hv_height[11:1]),
    .expect_valid      (expect_valid),
    .expect_take       (expect_take),
    .expect_comp       (expect_comp),
    .expect_band       (expect_band),
    .expect_index      (expect_index),
    .expect_last       (expect_last),
    .expect_comp_first (expect_comp_first),
    .expect_frame_last (expect_frame_last)
  );

  // op fields of the beat
  logic        op_fill;
  logic [2:0]  op_context;
  logic        op_last;
  logic        op_comp_first;

  always_comb begin
    op_fill = head_band[2:0] == 3'd0 || head_band[2:0] == 3'd6;
    case (head_band[2:0])
      3'd0:    op_context = 3'd4;
      3'd6:    op_context = 3'd5;
      3'd7:    op_context = 3'd5;
      default: op_context = 3'd5 - head_band[2:0];
    endcase
  end

  // the opening LL5 beat is the last one when the line is 128 wide or less
  assign op_last       = (state == RUN) ? expect_last : cfg_width <= 11'd128;
  assign op_comp_first = (state == RUN) && expect_comp_first;

  logic        lanes_empty;
  logic        out_write_low;
  logic        out_write_high;
  logic [8:0]  out_index;
  logic        out_done;
  logic [2*LANES*16-1:0] out_data;
  logic [10:0] out_column;
  logic [1:0]  out_comp;
  logic        lane_valid;
  logic        lane_ready;
  logic        lane_fill;
  logic [2:0]  lane_context;
  logic [8:0]  lane_index;
  logic [2:0]  lane_high_count;
  logic        lane_last;
  logic        lane_tail;
  logic [1:0]  lane_comp;
  logic        lane_comp_first;
  logic [63:0] lane_data;

  hsynth_gearbox #(
    .LANES (LANES)
  ) u_gearbox (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (frame_start || abort),
    .luma_size       (luma_size),
    .chroma_size     (chroma_size),
    .beat_valid      (op_valid),
    .beat_ready      (op_ready),
    .beat_fill       (op_fill),
    .beat_context    (op_context),
    .beat_index      (head_pos[9:2]),
    .beat_last       (op_last),
    .beat_comp       (head_band[4:3]),
    .beat_comp_first (op_comp_first),
    .beat_data       (head_data),
    .op_valid        (lane_valid),
    .op_ready        (lane_ready),
    .op_fill         (lane_fill),
    .op_context      (lane_context),
    .op_index        (lane_index),
    .op_high_count   (lane_high_count),
    .op_last         (lane_last),
    .op_tail         (lane_tail),
    .op_comp         (lane_comp),
    .op_comp_first   (lane_comp_first),
    .op_data         (lane_data)
  );

  hsynth_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (frame_start || abort),
    .hold           (settling),
    .op_valid       (lane_valid),
    .op_ready       (lane_ready),
    .op_fill        (lane_fill),
    .op_context     (lane_context),
    .op_index       (lane_index),
    .op_high_count  (lane_high_count),
    .op_last        (lane_last),
    .op_tail        (lane_tail),
    .op_comp        (lane_comp),
    .op_comp_first  (lane_comp_first),
    .op_data        (lane_data),
    .luma_size      (luma_size),
    .chroma_size    (chroma_size),
    .out_column     (out_column),
    .out_comp       (out_comp),
    .out_write_low  (out_write_low),
    .out_write_high (out_write_high),
    .out_index      (out_index),
    .out_done       (out_done),
    .out_data       (out_data),
    .empty          (lanes_empty)
  );

  hsynth_align #(
    .LANES (LANES)
  ) u_align (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (frame_start),
    .abort             (abort && state == RUN),
    .drained           (lanes_empty),
    .write_low         (out_write_low),
    .write_high        (out_write_high),
    .write_index       (out_index),
    .write_done        (out_done),
    .write_data        (out_data),
    .luma_width        (hv_width),
    .precincts         (hv_height[11:1]),
    .column            (out_column),
    .comp              (out_comp),
    .hv_valid          (hv_valid),
    .hv_ready          (hv_ready),
    .hv_abort          (hv_abort),
    .hv_low            (hv_low),
    .hv_high           (hv_high),
    .hv_comp           (hv_comp),
    .hv_first          (hv_first),
    .hv_last           (hv_last),
    .hv_precinct_first (hv_precinct_first),
    .hv_precinct_last  (hv_precinct_last),
    .frame_end         (frame_end)
  );

endmodule
