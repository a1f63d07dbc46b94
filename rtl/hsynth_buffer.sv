module hsynth_buffer #(
  parameter int DEPTH = 32,
  parameter int GROUP = 8,
  parameter int SHIFT = 1,
  parameter int READS = 4
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              write_enable,
  input  logic [$clog2(DEPTH/GROUP)-1:0]    write_group,
  input  logic [GROUP*16-1:0]               write_data,
  input  logic [$clog2(DEPTH/READS)-1:0]    read_index,
  output logic [READS*16-1:0]               read_data
);

  localparam int GROUPS = DEPTH / GROUP;
  localparam int SLOTS  = DEPTH / READS;

  logic [DEPTH-1:0][15:0] sample;
  logic [GROUPS-1:0] group_clk;

  // a group holds positions SHIFT early, so entry e takes write sample (e + SHIFT) mod GROUP
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_group == g),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    localparam int POSITION = (e + SHIFT) % DEPTH;
    always_ff @(posedge group_clk[POSITION / GROUP]) begin
      sample[e] <= write_data[(POSITION % GROUP)*16 +: 16];
    end
  end

  for (genvar i = 0; i < READS; i++) begin : gen_read
    logic [15:0] choice [SLOTS];
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
      assign choice[s] = sample[s*READS + i];
    end
    assign read_data[i*16 +: 16] = choice[read_index];
  end

endmodule
