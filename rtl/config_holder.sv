module config_holder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        snapshot_enable,
  input  logic [10:0] snapshot_width,
  input  logic [11:0] snapshot_height,
  input  logic [1:0]  snapshot_format,
  input  logic        snapshot_seq,

  input  logic        events_idle,
  input  logic        sof_accepted,

  output logic        ack,

  output logic        cfg_ok,
  output logic        cfg_enable,
  output logic [10:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [1:0]  cfg_format,
  output logic        cfg_seq
);

  logic request_synced;
  logic capture;
  logic capture_clk;

  // Request and ack reset high, so after a core reset the request must be
  // seen low before the next one is taken. A request that was already high
  // is answered at once, and cfg_ok low asks for the snapshot again.
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Capture waits until every event of the previous snapshot has been taken
  // by the pclk side, so a latched event is never older than the delivery
  // before the one in flight.
  assign capture = request_synced & ~ack & events_idle & ~sof_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack    <= 1'b1;
      cfg_ok <= 1'b0;
    end else begin
      if (!request_synced) begin
        ack <= 1'b0;
      end else if (capture) begin
        ack <= 1'b1;
      end
      if (capture) begin
        cfg_ok <= 1'b1;
      end
    end
  end

  // snapshot capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_width  <= '0;
      cfg_height <= '0;
      cfg_format <= '0;
      cfg_seq    <= 1'b0;
    end else begin
      cfg_enable <= snapshot_enable;
      cfg_width  <= snapshot_width;
      cfg_height <= snapshot_height;
      cfg_format <= snapshot_format;
      cfg_seq    <= snapshot_seq;
    end
  end

endmodule
