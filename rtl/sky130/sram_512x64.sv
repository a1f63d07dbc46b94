module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic select_n;
  logic write_n;

  // the macro stays idle during scan shift
  assign select_n = ~((read_enable | write_enable) & ~scan_en);
  assign write_n  = ~(write_enable & ~scan_en);

  // two 32-bit halves side by side, read-write port only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (read_data[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (read_data[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
