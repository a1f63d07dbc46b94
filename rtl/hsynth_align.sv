module hsynth_align #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   abort,
  input  logic                   drained,
  input  logic                   write_low,
  input  logic                   write_high,
  input  logic [8:0]             write_index,
  input  logic                   write_done,
  input  logic [2*LANES*16-1:0]  write_data,
  input  logic [10:0]            luma_width,
  input  logic [10:0]            precincts,
  output logic [10:0]            column,
  output logic [1:0]             comp,
  output logic                   hv_valid,
  input  logic                   hv_ready,
  output logic                   hv_abort,
  output logic [31:0]            hv_low,
  output logic [31:0]            hv_high,
  output logic [1:0]             hv_comp,
  output logic                   hv_first,
  output logic                   hv_last,
  output logic                   hv_precinct_first,
  output logic                   hv_precinct_last,
  output logic                   frame_end
);

  localparam int DEPTH  = (LANES == 4) ? 40 : 24;
  localparam int GROUP  = 2 * LANES;
  localparam int GROUPS = DEPTH / GROUP;
  localparam int PAIRS  = DEPTH / 2;

  // column queues of the two lines
  logic [$clog2(GROUPS)-1:0] group_low;
  logic [$clog2(GROUPS)-1:0] group_high;
  logic [$clog2(PAIRS)-1:0]  pair;
  logic [31:0]               pair_low;
  logic [31:0]               pair_high;

  hsynth_buffer #(
    .DEPTH (DEPTH),
    .GROUP (GROUP),
    .SHIFT (1),
    .READS (2)
  ) u_low_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_low),
    .write_group  ((write_index == 9'd0) ? '0 : group_low),
    .write_data   (write_data),
    .read_index   (pair),
    .read_data    (pair_low)
  );

  hsynth_buffer #(
    .DEPTH (DEPTH),
    .GROUP (GROUP),
    .SHIFT (1),
    .READS (2)
  ) u_high_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_high),
    .write_group  ((write_index == 9'd0) ? '0 : group_high),
    .write_data   (write_data),
    .read_index   (pair),
    .read_data    (pair_high)
  );

  function automatic logic [$clog2(GROUPS)-1:0] group_after(input logic [$clog2(GROUPS)-1:0] current, input logic first);
    if (first) begin
      return 1;
    end
    return (current == ($clog2(GROUPS))'(GROUPS - 1)) ? '0 : current + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_low  <= '0;
      group_high <= '0;
    end else begin
      if (write_low) begin
        group_low <= group_after(group_low, write_index == 9'd0);
      end
      if (write_high) begin
        group_high <= group_after(group_high, write_index == 9'd0);
      end
    end
  end

  function automatic logic [10:0] span(input logic [8:0] index);
    return 11'(2 * LANES) * {2'd0, index} + 11'(2 * LANES - 1);
  endfunction

  // written columns of each line
  logic [10:0] written_low;
  logic [10:0] written_high;
  logic        done_low;
  logic        done_high;
  logic        item_ready;
  logic        item_last;
  logic        item_take;
  logic        frame_item;
  logic        active;
  logic        marker_pending;
  logic        marker_take;
  logic        load;
  logic [10:0] width;
  logic [10:0] next_column;
  logic [10:0] precinct;

  assign width       = (comp == 2'd0) ? luma_width : {1'b0, luma_width[10:1]};
  assign next_column = column + 11'd2;
  assign item_ready  = active && (done_low || written_low >= next_column) && (done_high || written_high >= next_column);
  assign item_last   = next_column >= width;
  assign frame_item  = item_last && comp == 2'd2 && precinct == precincts - 11'd1;
  assign load        = !hv_valid || hv_ready;
  assign item_take   = load && item_ready;
  assign marker_take = load && marker_pending && drained && !item_ready;

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear || write_low || write_high || (item_take && item_last)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_low  <= '0;
      written_high <= '0;
      done_low     <= 1'b0;
      done_high    <= 1'b0;
    end else if (clear || (item_take && item_last)) begin
      written_low  <= '0;
      written_high <= '0;
      done_low     <= 1'b0;
      done_high    <= 1'b0;
    end else begin
      if (write_low) begin
        written_low <= span(write_index);
        done_low    <= write_done;
      end
      if (write_high) begin
        written_high <= span(write_index);
        done_high    <= write_done;
      end
    end
  end

  // read position
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (clear || item_take),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      column   <= '0;
      pair     <= '0;
      comp     <= '0;
      precinct <= '0;
    end else if (clear || item_last) begin
      column <= '0;
      pair   <= '0;
      if (clear) begin
        comp     <= '0;
        precinct <= '0;
      end else if (comp == 2'd2) begin
        comp     <= '0;
        precinct <= precinct + 11'd1;
      end else begin
        comp <= comp + 2'd1;
      end
    end else begin
      column <= next_column;
      pair   <= (pair == ($clog2(PAIRS))'(PAIRS - 1)) ? '0 : pair + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      marker_pending <= 1'b0;
    end else if (clear) begin
      active         <= 1'b1;
      marker_pending <= 1'b0;
    end else begin
      if (abort) begin
        marker_pending <= 1'b1;
      end
      if (marker_take) begin
        marker_pending <= 1'b0;
        active         <= 1'b0;
      end
      if (item_take && frame_item) begin
        active <= 1'b0;
      end
    end
  end

  // output register
  logic out_clk;
  logic out_frame_last;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (item_take || marker_take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      hv_abort          <= 1'b0;
      hv_low            <= '0;
      hv_high           <= '0;
      hv_comp           <= '0;
      hv_first          <= 1'b0;
      hv_last           <= 1'b0;
      hv_precinct_first <= 1'b0;
      hv_precinct_last  <= 1'b0;
      out_frame_last    <= 1'b0;
    end else begin
      hv_abort          <= !item_take;
      hv_comp           <= comp;
      hv_first          <= column == 11'd0;
      hv_last           <= item_last;
      hv_precinct_first <= precinct == 11'd0;
      hv_precinct_last  <= precinct == precincts - 11'd1;
      out_frame_last    <= item_take && frame_item;
      // an odd line ends on a single column
      if (item_last && width[0]) begin
        hv_low  <= {16'd0, pair_low[15:0]};
        hv_high <= {16'd0, pair_high[15:0]};
      end else begin
        hv_low  <= pair_low;
        hv_high <= pair_high;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hv_valid <= 1'b0;
    end else if (item_take || marker_take) begin
      hv_valid <= 1'b1;
    end else if (hv_ready) begin
      hv_valid <= 1'b0;
    end
  end

  assign frame_end = hv_valid && hv_ready && (hv_abort || out_frame_last);

endmodule
