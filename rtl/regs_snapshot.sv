module regs_snapshot (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        commit,
  input  logic        enable,
  input  logic [10:0] width,
  input  logic [11:0] height,
  input  logic [1:0]  format,

  input  logic        latched,
  input  logic        latched_seq,
  output logic        pending,

  input  logic        core_ack,
  input  logic        core_ok,
  input  logic        core_seq,

  output logic        request,
  output logic        snapshot_enable,
  output logic [10:0] snapshot_width,
  output logic [11:0] snapshot_height,
  output logic [1:0]  snapshot_format,
  output logic        snapshot_seq
);

  logic        ack_synced;
  logic        ok_synced;
  logic        core_seq_synced;
  logic        commit_clk;
  logic        load_clk;
  logic [10:0] committed_width;
  logic [11:0] committed_height;
  logic [1:0]  committed_format;
  logic        send_wanted;
  logic        after_reset;
  logic        idle;
  logic        start;
  logic        acked_current;
  logic        latched_current;

  // core side returns
  // ack resets high so that a request only starts once the core is seen idle
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // a core without a snapshot asks for one until it is served
  sync_2ff u_ok_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ok),
    .q     (ok_synced)
  );

  sync_2ff u_core_seq_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_seq),
    .q     (core_seq_synced)
  );

  // committed copy
  clock_gate u_commit_gate (
    .clk         (pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_width  <= '0;
      committed_height <= '0;
      committed_format <= '0;
    end else begin
      committed_width  <= width;
      committed_height <= height;
      committed_format <= format;
    end
  end

  // four-phase request
  assign idle  = ~request & ~ack_synced;
  assign start = idle & (send_wanted | ~ok_synced);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      send_wanted <= 1'b1;
      after_reset <= 1'b1;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack_synced) begin
        request <= 1'b0;
      end
      if (commit) begin
        send_wanted <= 1'b1;
      end else if (start) begin
        send_wanted <= 1'b0;
      end
      if (start) begin
        after_reset <= 1'b0;
      end
    end
  end

  // snapshot data, held from the request until the next start
  // presetn leaves these flops alone, so a capture in flight never sees cleared bits
  clock_gate u_load_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    snapshot_enable <= enable;
    snapshot_width  <= committed_width;
    snapshot_height <= committed_height;
    snapshot_format <= committed_format;
    if (after_reset) begin
      snapshot_seq <= ~core_seq_synced;
    end else begin
      snapshot_seq <= ~snapshot_seq;
    end
  end

  // which delivery holds the newest commit
  // the snapshot flops hold the newest commit exactly when no send is wanted
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      acked_current <= 1'b0;
    end else if (commit) begin
      acked_current <= 1'b0;
    end else if (request & ack_synced) begin
      acked_current <= ~send_wanted;
    end
  end

  // A latched event names its delivery by parity. It can only refer to the
  // last acknowledged delivery or to the one in flight, which differ in parity.
  assign latched_current = (latched_seq == snapshot_seq) ? ~send_wanted : acked_current;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (commit) begin
      pending <= 1'b1;
    end else if (latched & latched_current) begin
      pending <= 1'b0;
    end
  end

endmodule
