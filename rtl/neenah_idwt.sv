module neenah_idwt #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic [4:0]  coef_band,
  input  logic [9:0]  coef_pos,
  input  logic        coef_sof,

  output logic        vid_tvalid,
  input  logic        vid_tready,
  output logic [63:0] vid_tdata,
  output logic        vid_tuser,
  output logic        vid_tlast,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        test_mode
);

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

endmodule
