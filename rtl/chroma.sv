module chroma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        unpack_valid,
  input  logic [19:0] unpack_luma,
  input  logic [39:0] unpack_cb,
  input  logic [39:0] unpack_cr,
  input  logic        unpack_first,
  input  logic        unpack_last,
  input  logic        unpack_next_last,
  input  logic        unpack_tuser,
  input  logic        unpack_frame_end,
  input  logic [1:0]  unpack_format,

  output logic        pixel_valid,
  output logic [59:0] pixel_data,
  output logic        pixel_first,
  output logic        pixel_last,
  output logic        pixel_tuser,
  output logic        pixel_frame_end,
  output logic        pixel_narrow
);

  // edge repetition and tap sums
  logic [9:0]  cb_a;
  logic [9:0]  cb_b;
  logic [9:0]  cb_c;
  logic [9:0]  cb_d;
  logic [9:0]  cr_a;
  logic [9:0]  cr_b;
  logic [9:0]  cr_c;
  logic [9:0]  cr_d;

  assign cb_b = unpack_cb[19:10];
  assign cr_b = unpack_cr[19:10];
  assign cb_a = unpack_first ? cb_b : unpack_cb[9:0];
  assign cr_a = unpack_first ? cr_b : unpack_cr[9:0];
  assign cb_c = unpack_last ? cb_b : unpack_cb[29:20];
  assign cr_c = unpack_last ? cr_b : unpack_cr[29:20];
  assign cb_d = unpack_last ? cb_b : (unpack_next_last ? cb_c : unpack_cb[39:30]);
  assign cr_d = unpack_last ? cr_b : (unpack_next_last ? cr_c : unpack_cr[39:30]);

  logic [19:0] sum_luma;
  logic [9:0]  sum_cb_center;
  logic [9:0]  sum_cr_center;
  logic [10:0] sum_cb_inner;
  logic [10:0] sum_cb_outer;
  logic [10:0] sum_cr_inner;
  logic [10:0] sum_cr_outer;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic        sum_tuser;
  logic        sum_frame_end;
  logic [1:0]  sum_format;
  logic        sum_clk;

  clock_gate u_sum_gate (.clk(clk), .enable(unpack_valid), .test_enable(scan_en), .gated_clk(sum_clk));

  always_ff @(posedge sum_clk) begin
    sum_luma      <= unpack_luma;
    sum_cb_center <= cb_b;
    sum_cr_center <= cr_b;
    sum_cb_inner  <= {1'b0, cb_b} + {1'b0, cb_c};
    sum_cb_outer  <= {1'b0, cb_a} + {1'b0, cb_d};
    sum_cr_inner  <= {1'b0, cr_b} + {1'b0, cr_c};
    sum_cr_outer  <= {1'b0, cr_a} + {1'b0, cr_d};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      sum_first     <= 1'b0;
      sum_last      <= 1'b0;
      sum_tuser     <= 1'b0;
      sum_frame_end <= 1'b0;
      sum_format    <= 2'd0;
    end else begin
      sum_valid     <= unpack_valid;
      sum_first     <= unpack_first;
      sum_last      <= unpack_last;
      sum_tuser     <= unpack_tuser;
      sum_frame_end <= unpack_frame_end;
      sum_format    <= unpack_format;
    end
  end

  // (9 * inner - outer + 8) >> 4, clamped
  logic [9:0] cb_odd;
  logic [9:0] cr_odd;

  function automatic logic [9:0] interpolate(input logic [10:0] inner, input logic [10:0] outer,
                                              input logic [9:0] center, input logic [1:0] format);
    logic signed [16:0] total;
    logic        [12:0] scaled;
    logic         [9:0] limit;
    total  = $signed({2'b00, inner, 3'b000}) + $signed({6'd0, inner}) - $signed({6'd0, outer}) + 17'sd8;
    scaled = total[16:4];
    limit  = format[0] ? 10'd255 : 10'd1023;
    if (format[1]) begin
      return center;
    end else if (total[16]) begin
      return 10'd0;
    end else if (scaled > {3'd0, limit}) begin
      return limit;
    end else begin
      return scaled[9:0];
    end
  endfunction

  assign cb_odd = interpolate(sum_cb_inner, sum_cb_outer, sum_cb_center, sum_format);
  assign cr_odd = interpolate(sum_cr_inner, sum_cr_outer, sum_cr_center, sum_format);

  logic pixel_clk;

  clock_gate u_pixel_gate (.clk(clk), .enable(sum_valid), .test_enable(scan_en), .gated_clk(pixel_clk));

  always_ff @(posedge pixel_clk) begin
    pixel_data <= {cr_odd, cb_odd, sum_luma[19:10], sum_cr_center, sum_cb_center, sum_luma[9:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid     <= 1'b0;
      pixel_first     <= 1'b0;
      pixel_last      <= 1'b0;
      pixel_tuser     <= 1'b0;
      pixel_frame_end <= 1'b0;
      pixel_narrow    <= 1'b0;
    end else begin
      pixel_valid     <= sum_valid;
      pixel_first     <= sum_first;
      pixel_last      <= sum_last;
      pixel_tuser     <= sum_tuser;
      pixel_frame_end <= sum_frame_end;
      pixel_narrow    <= sum_format[0];
    end
  end

endmodule
