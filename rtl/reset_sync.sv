module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synchronized;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (raw_rst_n),
    .d     (1'b1),
    .q     (synchronized)
  );

  // the tester drives reset directly in test mode
  assign rst_n = test_mode ? raw_rst_n : synchronized;

endmodule
