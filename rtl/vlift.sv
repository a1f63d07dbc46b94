module vlift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hv_valid,
  output logic        hv_ready,
  input  logic        hv_abort,
  input  logic [31:0] hv_low,
  input  logic [31:0] hv_high,
  input  logic [1:0]  hv_comp,
  input  logic        hv_first,
  input  logic        hv_last,
  input  logic        hv_precinct_first,
  input  logic        hv_precinct_last,
  input  logic [10:0] hv_width,
  input  logic [11:0] hv_height,
  input  logic [1:0]  hv_format,

  output logic        vs_valid,
  input  logic        vs_ready,
  output logic        vs_abort,
  output logic [19:0] vs_odd,
  output logic [19:0] vs_even,
  output logic        vs_has_odd,
  output logic        vs_has_even,
  output logic        vs_flush,
  output logic [1:0]  vs_comp,
  output logic        vs_first,
  output logic        vs_last,
  output logic        vs_frame_first,
  output logic        vs_frame_last,
  output logic [10:0] vs_width,
  output logic [11:0] vs_height,
  output logic [1:0]  vs_format,

  output logic        busy
);

  // per-item tags carried down the pipeline
  typedef struct packed {
    logic        marker;
    logic        pass_first;
    logic        flush;
    logic        pair;
    logic [1:0]  comp;
    logic        first;
    logic        last;
    logic [10:0] address;
    logic [10:0] width;
    logic [11:0] height;
    logic [1:0]  format;
  } tag_t;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // level shift by half range and clamp to 10 or 8 bits
  function automatic logic [9:0] clamp(input logic signed [17:0] value, input logic narrow);
    logic signed [17:0] low_limit;
    logic signed [17:0] high_limit;
    low_limit = narrow ? -18'sd128 : -18'sd512;
    high_limit = narrow ? 18'sd127 : 18'sd511;
    if (value < low_limit) begin
      return 10'd0;
    end else if (value > high_limit) begin
      return narrow ? 10'd255 : 10'd1023;
    end else if (narrow) begin
      return {2'b00, ~value[7], value[6:0]};
    end else begin
      return {~value[9], value[8:0]};
    end
  endfunction

  logic        move;
  logic        ready_enable;
  logic        flushing;
  logic        in_frame;
  logic        accept;
  logic        issue_flush;
  logic        load_a;
  logic        frame_start;
  logic        pass_end;

  // the whole pipeline moves when the output register is free or taken
  assign move = ~vs_valid | vs_ready;
  assign hv_ready = ready_enable & move & ~flushing;
  assign accept = hv_valid & hv_ready;
  assign issue_flush = ready_enable & move & flushing;
  assign load_a = accept | issue_flush;
  assign frame_start = accept & ~hv_abort & hv_precinct_first & hv_first & (hv_comp == 2'd0);
  assign pass_end = accept & ~hv_abort & hv_precinct_last & hv_last & (hv_comp == 2'd2);

  // frame configuration
  logic [10:0] frame_width;
  logic [11:0] frame_height;
  logic [1:0]  frame_format;
  logic        config_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    frame_width <= hv_width;
    frame_height <= hv_height;
    frame_format <= hv_format;
  end

  // word address of the next column pair
  logic [10:0] address_next;
  logic [10:0] address_in;
  logic        address_clock;

  assign address_in = (hv_first && hv_comp == 2'd0) ? 11'd0 : address_next;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_next <= address_in + 11'd1;
  end

  // flush pass sequencer
  logic [1:0]  flush_comp;
  logic [8:0]  flush_group;
  logic [10:0] flush_address;
  logic [9:0]  pairs_luma;
  logic [9:0]  pairs_chroma;
  logic [9:0]  pairs;
  logic        flush_second;
  logic        flush_last;
  logic        flush_end;
  logic        flush_clock;

  assign pairs_luma = frame_width[10:1];
  assign pairs_chroma = {1'b0, frame_width[10:2]} + {9'd0, frame_width[1]};
  assign pairs = (flush_comp == 2'd0) ? pairs_luma : pairs_chroma;
  // a flush item covers pairs 2g and 2g+1 of its component
  assign flush_second = {flush_group, 1'b1} < pairs;
  assign flush_last = {flush_group + 9'd1, 1'b0} >= pairs;
  assign flush_end = issue_flush & flush_last & (flush_comp == 2'd2);

  clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (pass_end | issue_flush),
    .test_enable (scan_en),
    .gated_clk   (flush_clock)
  );

  always_ff @(posedge flush_clock) begin
    if (pass_end) begin
      flush_group <= 9'd0;
      flush_address <= 11'd0;
    end else if (flush_last) begin
      flush_group <= 9'd0;
      flush_address <= flush_address + (flush_second ? 11'd2 : 11'd1);
    end else begin
      flush_group <= flush_group + 9'd1;
      flush_address <= flush_address + 11'd2;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_enable <= 1'b0;
      flushing <= 1'b0;
      flush_comp <= 2'd0;
      in_frame <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
      if (pass_end) begin
        flushing <= 1'b1;
        flush_comp <= 2'd0;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end else if (issue_flush && flush_last) begin
        flush_comp <= flush_comp + 2'd1;
      end
      if (frame_start) begin
        in_frame <= 1'b1;
      end else if (flush_end || (accept && hv_abort)) begin
        in_frame <= 1'b0;
      end
    end
  end

  // stage a, input and line-memory read issue
  tag_t        tag_in;
  tag_t        tag_a;
  tag_t        tag_b;
  tag_t        tag_c;
  tag_t        tag_d;
  tag_t        tag_e;
  logic [31:0] low_a;
  logic [31:0] high_a;
  logic [31:0] low_b;
  logic [31:0] high_b;
  logic [31:0] low_c;
  logic [31:0] high_c;
  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        valid_e;
  logic        clock_a;
  logic        clock_b;
  logic        clock_c;
  logic        clock_d;
  logic        clock_e;
  logic        clock_output;

  always_comb begin
    tag_in = '0;
    if (flushing) begin
      tag_in.flush = 1'b1;
      tag_in.pair = flush_second;
      tag_in.comp = flush_comp;
      tag_in.first = (flush_group == 9'd0);
      tag_in.last = flush_last;
      tag_in.address = flush_address;
    end else if (hv_abort) begin
      tag_in.marker = 1'b1;
    end else begin
      tag_in.pass_first = hv_precinct_first;
      tag_in.comp = hv_comp;
      tag_in.first = hv_first;
      tag_in.last = hv_last;
      tag_in.address = address_in;
    end
    if (frame_start) begin
      tag_in.width = hv_width;
      tag_in.height = hv_height;
      tag_in.format = hv_format;
    end else begin
      tag_in.width = frame_width;
      tag_in.height = frame_height;
      tag_in.format = frame_format;
    end
  end

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (clock_a)
  );

  always_ff @(posedge clock_a) begin
    tag_a <= tag_in;
    low_a <= hv_low;
    high_a <= hv_high;
  end

  // stages b and c wait for the read data
  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (move & valid_a),
    .test_enable (scan_en),
    .gated_clk   (clock_b)
  );

  always_ff @(posedge clock_b) begin
    tag_b <= tag_a;
    low_b <= low_a;
    high_b <= high_a;
  end

  clock_gate u_gate_c (
    .clk         (clk),
    .enable      (move & valid_b),
    .test_enable (scan_en),
    .gated_clk   (clock_c)
  );

  always_ff @(posedge clock_c) begin
    tag_c <= tag_b;
    low_c <= low_b;
    high_c <= high_b;
  end

  // line memory
  logic        read_valid;
  logic        write_valid;
  logic [63:0] write_data;
  logic [63:0] word_first;
  logic [63:0] word_second;
  logic        write_pending;

  assign read_valid = (accept & ~hv_abort & ~hv_precinct_first) | issue_flush;

  linemem u_linemem (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .move          (move),
    .read_valid    (read_valid),
    .read_pair     (flushing & flush_second),
    .read_address  (tag_in.address),
    .write_valid   (write_valid),
    .write_address (tag_e.address),
    .write_data    (write_data),
    .select_bank   (tag_c.address[1:0]),
    .word_first    (word_first),
    .word_second   (word_second),
    .write_pending (write_pending)
  );

  // stage d, word select
  logic [31:0] low_d;
  logic [31:0] high_d;
  logic [31:0] high_previous_d;
  logic [31:0] even_previous_d;

  clock_gate u_gate_d (
    .clk         (clk),
    .enable      (move & valid_c),
    .test_enable (scan_en),
    .gated_clk   (clock_d)
  );

  // a word holds the two h samples in 31:0 and the two even samples in 63:32,
  // and a flush item carries its second word in the low and high slots
  always_ff @(posedge clock_d) begin
    tag_d <= tag_c;
    low_d <= tag_c.flush ? word_second[31:0] : low_c;
    high_d <= tag_c.flush ? word_second[63:32] : high_c;
    high_previous_d <= tag_c.pass_first ? high_c : word_first[31:0];
    even_previous_d <= word_first[63:32];
  end

  // stage e, even step
  logic [31:0] even_e;
  logic [31:0] high_e;
  logic [31:0] high_previous_e;
  logic [31:0] even_previous_e;
  logic [15:0] even_column [2];
  logic [15:0] high_column [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic signed [19:0] low_value;
      logic signed [19:0] high_value;
      logic signed [19:0] high_previous;
      logic signed [19:0] sum;
      low_value = 20'(signed'(low_d[16*i +: 16]));
      high_value = 20'(signed'(high_d[16*i +: 16]));
      high_previous = 20'(signed'(high_previous_d[16*i +: 16]));
      // l - ((hp + h + 2) >>> 2) taken as one sum over four
      sum = (low_value <<< 2) - high_previous - high_value + 20'sd1;
      even_column[i] = saturate(sum >>> 2);
      high_column[i] = saturate(low_value + high_value);
    end
  end

  clock_gate u_gate_e (
    .clk         (clk),
    .enable      (move & valid_d),
    .test_enable (scan_en),
    .gated_clk   (clock_e)
  );

  // a flush item forces even_k to even_(k-1) and puts its second pair in high
  always_ff @(posedge clock_e) begin
    tag_e <= tag_d;
    even_e <= tag_d.flush ? even_previous_d : {even_column[1], even_column[0]};
    high_e <= tag_d.flush ? {high_column[1], high_column[0]} : high_d;
    high_previous_e <= high_previous_d;
    even_previous_e <= even_previous_d;
  end

  // line-memory write behind the datapath
  assign write_valid = move & valid_e & ~tag_e.marker & ~tag_e.flush;
  assign write_data = {even_e, high_e};

  // output stage, odd step, level shift and clamp
  logic [9:0] odd_column [2];
  logic [9:0] even_out_column [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic signed [18:0] sum;
      logic signed [18:0] even_value;
      logic signed [18:0] even_previous;
      logic signed [18:0] high_previous;
      logic signed [17:0] even_out;
      even_value = 19'(signed'(even_e[16*i +: 16]));
      even_previous = 19'(signed'(even_previous_e[16*i +: 16]));
      high_previous = 19'(signed'(high_previous_e[16*i +: 16]));
      // hp + ((ep + e) >>> 1) taken as one sum over two
      sum = (high_previous <<< 1) + even_previous + even_value;
      odd_column[i] = clamp(18'(sum >>> 1), tag_e.format[0]);
      even_out = tag_e.flush ? 18'(signed'(high_e[16*i +: 16])) : 18'(signed'(even_e[16*i +: 16]));
      even_out_column[i] = clamp(even_out, tag_e.format[0]);
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (move & valid_e),
    .test_enable (scan_en),
    .gated_clk   (clock_output)
  );

  always_ff @(posedge clock_output or negedge rst_n) begin
    if (!rst_n) begin
      vs_abort <= 1'b0;
      vs_odd <= 20'd0;
      vs_even <= 20'd0;
      vs_has_odd <= 1'b0;
      vs_has_even <= 1'b0;
      vs_flush <= 1'b0;
      vs_comp <= 2'd0;
      vs_first <= 1'b0;
      vs_last <= 1'b0;
      vs_frame_first <= 1'b0;
      vs_frame_last <= 1'b0;
      vs_width <= 11'd0;
      vs_height <= 12'd0;
      vs_format <= 2'd0;
    end else begin
      vs_abort <= tag_e.marker;
      vs_odd <= {odd_column[1], odd_column[0]};
      vs_even <= {even_out_column[1], even_out_column[0]};
      vs_has_odd <= ~tag_e.marker & ~tag_e.pass_first;
      vs_has_even <= ~tag_e.marker & (~tag_e.flush | tag_e.pair);
      vs_flush <= tag_e.flush;
      vs_comp <= tag_e.comp;
      vs_first <= tag_e.first;
      vs_last <= tag_e.last;
      vs_frame_first <= tag_e.pass_first;
      vs_frame_last <= tag_e.flush;
      vs_width <= tag_e.width;
      vs_height <= tag_e.height;
      vs_format <= tag_e.format;
    end
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      vs_valid <= 1'b0;
    end else if (move) begin
      valid_a <= load_a;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      vs_valid <= valid_e;
    end
  end

  // busy while a frame or any of its items is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_frame | valid_a | valid_b | valid_c | valid_d | valid_e | vs_valid | write_pending;
    end
  end

endmodule
