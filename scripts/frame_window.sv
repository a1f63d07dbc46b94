module frame_window (
  input logic clk,
  input logic coef_valid,
  input logic coef_ready,
  input logic coef_sof,
  input logic vid_tvalid,
  input logic vid_tready,
  input logic vid_tuser,
  input logic vid_tlast
);

  always @(posedge clk) begin
    if (coef_valid === 1'b1 && coef_ready === 1'b1 && coef_sof === 1'b1) begin
      $display("WINDOW coef_sof %0.1f", $realtime);
    end
    if (vid_tvalid === 1'b1 && vid_tready === 1'b1 && vid_tuser === 1'b1) begin
      $display("WINDOW vid_tuser %0.1f", $realtime);
    end
    if (vid_tvalid === 1'b1 && vid_tready === 1'b1 && vid_tlast === 1'b1) begin
      $display("WINDOW vid_tlast %0.1f", $realtime);
    end
  end

endmodule

bind neenah_idwt frame_window u_frame_window (.*);
