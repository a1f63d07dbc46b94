module event_sender (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sof_accepted,
  input  logic       order_error,
  input  logic       size_error,
  input  logic       frame_done,
  input  logic       busy,
  input  logic       config_seq,

  input  logic       flush_request,
  input  logic       pclk_ack,
  output logic       flush_ack,

  output logic       request,
  output logic [3:0] flags,
  output logic       flags_seq,
  output logic       idle,
  output logic       busy_level,
  output logic       running
);

  logic       ack_synced;
  logic [3:0] raised;
  logic [3:0] held;
  logic       channel_free;
  logic       send;

  // the APB side asks for a flush after its own reset
  sync_2ff u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_request),
    .q     (flush_ack)
  );

  // ack resets high so that a request only starts once the APB side is seen idle
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_ack),
    .q     (ack_synced)
  );

  // flag order: latched, size error, order error, frame done
  assign raised = {sof_accepted, size_error, order_error, frame_done};

  assign channel_free = ~request & ~ack_synced;
  assign send         = channel_free & (|held);
  assign idle         = channel_free & ~(|held);

  // Events are dropped while a flush is seen, so nothing raised before the
  // APB logic left reset is reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (flush_ack) begin
      held <= '0;
    end else if (send) begin
      held <= raised;
    end else begin
      held <= held | raised;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (ack_synced) begin
      request <= 1'b0;
    end
  end

  // event word, held from the request until the next send
  always_ff @(posedge clk) begin
    if (send) begin
      flags     <= held;
      flags_seq <= config_seq;
    end
  end

  // status levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_level <= 1'b0;
      running    <= 1'b0;
    end else begin
      busy_level <= busy;
      running    <= 1'b1;
    end
  end

endmodule
