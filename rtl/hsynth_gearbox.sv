module hsynth_gearbox #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [65:0] luma_size,
  input  logic [65:0] chroma_size,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_fill,
  input  logic [2:0]  beat_context,
  input  logic [7:0]  beat_index,
  input  logic        beat_last,
  input  logic [1:0]  beat_comp,
  input  logic        beat_comp_first,
  input  logic [63:0] beat_data,
  output logic        op_valid,
  input  logic        op_ready,
  output logic        op_fill,
  output logic [2:0]  op_context,
  output logic [8:0]  op_index,
  output logic [2:0]  op_high_count,
  output logic        op_last,
  output logic        op_tail,
  output logic [1:0]  op_comp,
  output logic        op_comp_first,
  output logic [63:0] op_data
);

  function automatic logic [2:0] band_rest(input logic [65:0] luma, input logic [65:0] chroma, input logic [1:0] comp, input logic [2:0] filter);
    logic [65:0] size;
    logic [10:0] length;
    size   = (comp == 2'd0) ? luma : chroma;
    length = (filter == 3'd5) ? size[10:0] : size[11*filter +: 11];
    return (length[2:1] == 2'd0) ? 3'd4 : {1'b0, length[2:1]};
  endfunction

  if (LANES == 4) begin : gen_direct

    // a beat is one op
    logic [2:0] rest;

    assign rest          = band_rest(luma_size, chroma_size, beat_comp, beat_context);
    assign beat_ready    = op_ready;
    assign op_valid      = beat_valid;
    assign op_fill       = beat_fill;
    assign op_context    = beat_context;
    assign op_index      = {1'b0, beat_index};
    assign op_high_count = beat_last ? rest : 3'd4;
    assign op_last       = beat_last;
    assign op_tail       = beat_last && rest == 3'd4;
    assign op_comp       = beat_comp;
    assign op_comp_first = beat_comp_first;
    assign op_data       = beat_data;

  end else begin : gen_split

    // held beat
    logic        held_valid;
    logic        held_fill;
    logic [2:0]  held_context;
    logic [7:0]  held_index;
    logic        held_last;
    logic [1:0]  held_comp;
    logic        held_comp_first;
    logic [63:0] held_data;
    logic        part;
    logic        held_clk;
    logic        held_load;
    logic        held_done;

    assign beat_ready = !held_valid || held_done;
    assign held_load  = beat_valid && beat_ready;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_load),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_fill       <= beat_fill;
      held_context    <= beat_context;
      held_index      <= beat_index;
      held_last       <= beat_last;
      held_comp       <= beat_comp;
      held_comp_first <= beat_comp_first;
      held_data       <= beat_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else if (held_load) begin
        held_valid <= 1'b1;
      end else if (clear || held_done) begin
        held_valid <= 1'b0;
      end
    end

    // samples left over from the previous beat of each band
    logic [5:0][31:0] rest_sample;
    logic [5:0][1:0]  rest_count;
    logic [5:0][8:0]  next_op;

    logic [1:0]  carried;
    logic [2:0]  fresh;
    logic [2:0]  total;
    logic [15:0] joined [6];
    logic [1:0]  ops;
    logic [2:0]  remaining;
    logic        final_op;
    logic        emit;

    assign carried   = (held_index == 8'd0) ? 2'd0 : rest_count[held_context];
    assign fresh     = held_last ? band_rest(luma_size, chroma_size, held_comp, held_context) : 3'd4;
    assign total     = {1'b0, carried} + fresh;
    assign ops       = (total >= 3'd6) ? 2'd2 : (total >= 3'd3) ? 2'd1 + 2'(held_last && total != 3'd3) : 2'(held_last);
    assign remaining = part ? total - 3'd3 : total;
    assign final_op  = ops == 2'd0 || (part ? 1'b1 : ops == 2'd1);
    assign emit      = held_fill || ops != 2'd0;

    for (genvar i = 0; i < 6; i++) begin : gen_join
      logic [2:0]  offset;
      logic [15:0] carried_sample;
      assign offset = 3'(i) - {1'b0, carried};
      if (i < 2) begin : gen_carry
        assign carried_sample = rest_sample[held_context][16*i +: 16];
      end else begin : gen_none
        assign carried_sample = '0;
      end
      assign joined[i] = ({1'b0, carried} > 3'(i)) ? carried_sample : (offset[2] ? 16'd0 : held_data[16*offset[1:0] +: 16]);
    end

    always_comb begin
      op_data = '0;
      for (int j = 0; j < 3; j++) begin
        op_data[16*j +: 16] = part ? joined[j + 3] : joined[j];
      end
      if (held_fill) begin
        op_data = held_data;
      end
    end

    assign op_valid      = held_valid && emit;
    assign op_fill       = held_fill;
    assign op_context    = held_context;
    assign op_index      = held_fill ? {1'b0, held_index} : (held_index == 8'd0 && !part) ? 9'd0 : next_op[held_context];
    assign op_high_count = (remaining >= 3'd3) ? 3'd3 : remaining;
    assign op_last       = held_last && (held_fill || final_op);
    assign op_tail       = held_last && !held_fill && final_op && remaining == 3'd3;
    assign op_comp       = held_comp;
    assign op_comp_first = held_comp_first;
    assign held_done     = held_valid && (held_fill ? op_ready : (ops == 2'd0 || (final_op && op_ready)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part <= 1'b0;
      end else if (clear || held_done) begin
        part <= 1'b0;
      end else if (op_valid && op_ready && !held_fill) begin
        part <= 1'b1;
      end
    end

    for (genvar c = 0; c < 6; c++) begin : gen_band
      logic rest_clk;
      logic index_clk;
      logic band_take;
      logic op_take;

      assign op_take   = op_valid && op_ready && !held_fill && held_context == c;
      assign band_take = held_done && !held_fill && held_context == c;

      clock_gate u_rest_gate (
        .clk         (clk),
        .enable      (clear || band_take),
        .test_enable (scan_en),
        .gated_clk   (rest_clk)
      );

      always_ff @(posedge rest_clk or negedge rst_n) begin
        if (!rst_n) begin
          rest_count[c]  <= '0;
          rest_sample[c] <= '0;
        end else begin
          rest_count[c]  <= (clear || held_last) ? 2'd0 : 2'(total - 3'(3 * ops));
          rest_sample[c] <= (ops == 2'd0) ? {joined[1], joined[0]} : {joined[4], joined[3]};
        end
      end

      clock_gate u_index_gate (
        .clk         (clk),
        .enable      (clear || op_take),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
      );

      always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
          next_op[c] <= '0;
        end else begin
          next_op[c] <= clear ? 9'd0 : op_index + 9'd1;
        end
      end
    end

  end

endmodule
