module hsynth_lane (
  input  logic        issue_clk,
  input  logic        even_clk,
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic [15:0] high_left,
  input  logic        low_valid,
  input  logic [15:0] even_left,
  output logic [15:0] even_next,
  output logic [15:0] even,
  output logic [15:0] odd
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic [15:0] high_left_q;
  logic [15:0] high_odd_q;
  logic [17:0] high_sum;
  logic [15:0] high_quarter;
  logic [17:0] even_sum;
  logic [15:0] even_right;
  logic [17:0] pair_sum;
  logic [15:0] pair_half;
  logic [17:0] odd_sum;

  // even step
  always_ff @(posedge issue_clk) begin
    low_q       <= low;
    high_q      <= high;
    high_left_q <= high_left;
  end

  assign high_sum     = {{2{high_left_q[15]}}, high_left_q} + {{2{high_q[15]}}, high_q} + 18'sd2;
  assign high_quarter = high_sum[17:2];
  assign even_sum     = {{2{low_q[15]}}, low_q} - {{2{high_quarter[15]}}, high_quarter};
  assign even_next    = saturate(even_sum);

  // odd step
  always_ff @(posedge even_clk) begin
    even       <= even_next;
    high_odd_q <= high_left_q;
  end

  // past the band end the even sample repeats
  assign even_right = low_valid ? even : even_left;
  assign pair_sum   = {{2{even_left[15]}}, even_left} + {{2{even_right[15]}}, even_right};
  assign pair_half  = pair_sum[16:1];
  assign odd_sum    = {{2{high_odd_q[15]}}, high_odd_q} + {{2{pair_half[15]}}, pair_half};
  assign odd        = saturate(odd_sum);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
