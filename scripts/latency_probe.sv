module latency_probe (
  input logic clk,
  input logic line_request,
  input logic read_issue,
  input logic unpack_valid,
  input logic unpack_first,
  input logic pixel_valid,
  input logic pixel_first,
  input logic vid_tvalid
);

  int   cycle = -1;
  int   starts = 0;
  logic request_seen = 1'b0;
  logic [4:0] read_enable;
  logic [4:0] read_done;
  logic [4:0] capture_load;

  for (genvar b = 0; b < 5; b++) begin : gen_bank
    assign read_enable[b] = u_strip.bank[b].read_enable;
`ifdef TWO_CYCLE_READ
    assign read_done[b]    = u_strip.bank[b].u_sram.read_done;
    assign capture_load[b] = u_strip.bank[b].u_sram.capture_load;
`else
    assign read_done[b]    = 1'b0;
    assign capture_load[b] = u_strip.bank[b].capture_enable;
`endif
  end

  // the first three line starts, cycle by cycle from the request
  always @(posedge clk) begin
    request_seen <= line_request;
    if (line_request && !request_seen && starts < 3) begin
      cycle = 0;
      starts++;
    end
    if (cycle >= 0 && cycle <= 9) begin
      $display("LATENCY cycle %0d request %b issue %b read_next %b read_enable %b read_done %b capture %b unpack %b/%b pixel %b/%b vid %b",
        cycle, line_request, read_issue, u_strip.read_next, read_enable, read_done, capture_load, unpack_valid, unpack_first,
        pixel_valid, pixel_first, vid_tvalid);
      cycle++;
    end
  end

endmodule

bind neenah_idwt latency_probe u_latency_probe (.*);
