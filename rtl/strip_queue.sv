module strip_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        want_a,
  input  logic [8:0]  push_a_row,
  input  logic [59:0] push_a_data,
  input  logic        want_b,
  input  logic [8:0]  push_b_row,
  input  logic [59:0] push_b_data,
  input  logic        push_tag,

  input  logic        writing,
  input  logic        read_next,
  input  logic [8:0]  read_row,
  output logic        write_next,
  output logic [8:0]  write_row,
  output logic [59:0] head_data,
  output logic [1:0]  room,
  output logic [1:0]  holds_tag,
  output logic        occupied
);

  logic        valid_0;
  logic        valid_1;
  logic [8:0]  row_0;
  logic [8:0]  row_1;
  logic [59:0] data_0;
  logic [59:0] data_1;
  logic        tag_0;
  logic        tag_1;

  // the head leaves at the end of the cycle in which it is written
  logic [1:0] held;
  logic [1:0] kept;

  assign held = {1'b0, valid_0} + {1'b0, valid_1};
  assign kept = held - {1'b0, writing};
  assign room = 2'd2 - kept;

  // data selects use the wanted pushes, only the enables wait for the push decision
  logic        push_a;
  logic        push_b;

  assign push_a = push & want_a;
  assign push_b = push & want_b;

  // entry loads
  logic        first_push;
  logic [8:0]  first_row;
  logic [59:0] first_data;
  logic        load_0;
  logic        load_1;
  logic [8:0]  next_row_0;
  logic [59:0] next_data_0;
  logic        next_tag_0;
  logic [8:0]  next_row_1;
  logic [59:0] next_data_1;

  assign first_push = push_a | push_b;
  assign first_row  = want_a ? push_a_row : push_b_row;
  assign first_data = want_a ? push_a_data : push_b_data;

  always_comb begin
    load_0      = 1'b0;
    load_1      = 1'b0;
    next_row_0  = first_row;
    next_data_0 = first_data;
    next_tag_0  = push_tag;
    next_row_1  = first_row;
    next_data_1 = first_data;
    case (kept)
      2'd0: begin
        load_0      = first_push;
        load_1      = push_a & push_b;
        next_row_1  = push_b_row;
        next_data_1 = push_b_data;
      end
      2'd1: begin
        if (writing) begin
          load_0      = 1'b1;
          next_row_0  = row_1;
          next_data_0 = data_1;
          next_tag_0  = tag_1;
        end
        load_1 = first_push;
      end
      default: begin
      end
    endcase
  end

  // the next head, which may be pushed in this cycle, is written next cycle unless read
  logic [1:0] count_next;

  assign count_next = kept + {1'b0, push_a} + {1'b0, push_b};
  assign write_next = (count_next != 2'd0) & ~read_next;
  assign write_row  = (kept == 2'd0) ? first_row : (writing ? row_1 : row_0);
  assign head_data  = data_0;

  logic clk_0;
  logic clk_1;

  clock_gate u_entry_0_gate (.clk(clk), .enable(load_0), .test_enable(scan_en), .gated_clk(clk_0));
  clock_gate u_entry_1_gate (.clk(clk), .enable(load_1), .test_enable(scan_en), .gated_clk(clk_1));

  always_ff @(posedge clk_0) begin
    row_0  <= next_row_0;
    data_0 <= next_data_0;
    tag_0  <= next_tag_0;
  end

  always_ff @(posedge clk_1) begin
    row_1  <= next_row_1;
    data_1 <= next_data_1;
    tag_1  <= push_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      valid_0 <= count_next != 2'd0;
      valid_1 <= count_next == 2'd2;
    end
  end

  assign holds_tag[0] = (valid_0 & ~tag_0) | (valid_1 & ~tag_1);
  assign holds_tag[1] = (valid_0 & tag_0) | (valid_1 & tag_1);
  assign occupied     = valid_0 | valid_1;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, kept} + {2'b00, push_a} + {2'b00, push_b} <= 3'd2)
        else $error("strip: write queue overflow");
      assert (!writing || valid_0)
        else $error("strip: write issued from an empty queue");
      assert (!(read_next && ((valid_0 && row_0 == read_row && !writing) || (valid_1 && row_1 == read_row))))
        else $error("strip: read of row %0d while its write is still queued", read_row);
    end
  end

endmodule
