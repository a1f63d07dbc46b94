module regs #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  output logic        cfg_ok,
  output logic        cfg_enable,
  output logic [10:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [1:0]  cfg_format,
  output logic        cfg_seq,

  input  logic        sof_accepted,
  input  logic        frame_seq,
  input  logic        order_error,
  input  logic        size_error,
  input  logic        frame_done,
  input  logic        busy
);

  localparam logic [2:0] ID         = 3'd0;
  localparam logic [2:0] CTRL       = 3'd1;
  localparam logic [2:0] SIZE       = 3'd2;
  localparam logic [2:0] FORMAT     = 3'd3;
  localparam logic [2:0] STATUS     = 3'd4;
  localparam logic [2:0] IRQ_STATUS = 3'd5;
  localparam logic [2:0] IRQ_ENABLE = 3'd6;

  logic [2:0]  register_index;
  logic        address_valid;
  logic        transfer_done;
  logic        respond;
  logic        write_strobe;
  logic        write_ctrl;
  logic        write_size;
  logic        write_format;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [31:0] read_value;
  logic [15:0] read_high;
  logic [10:0] read_low;
  logic        read_clk;
  logic        size_clk;
  logic        count_clk;

  logic        ctrl_enable;
  logic [10:0] size_width;
  logic [11:0] size_height;
  logic [1:0]  format;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] frame_count;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_raised;
  logic        pending;

  logic        snapshot_request;
  logic        snapshot_enable;
  logic [10:0] snapshot_width;
  logic [11:0] snapshot_height;
  logic [1:0]  snapshot_format;
  logic        snapshot_seq;
  logic        core_ack;

  logic        flush_request;
  logic        flush_ack;
  logic        flush_ack_synced;
  logic        event_request;
  logic        event_request_synced;
  logic        event_ack;
  logic        event_accept;
  logic [3:0]  event_flags;
  logic        event_seq;
  logic        events_idle;
  logic        busy_level;
  logic        running;
  logic        busy_synced;
  logic        running_synced;

  // address decode
  assign register_index = apb_paddr[4:2];
  assign address_valid  = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0) & (register_index != 3'd7);

  // APB timing
  // The response is armed in the setup phase. An access first seen in its
  // access phase, as after reset, arms it there and gets one wait state.
  assign transfer_done = apb_psel & apb_penable & apb_pready;
  assign respond       = apb_psel & ~transfer_done;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond & ~address_valid;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (register_index)
      ID: begin
        read_value[31:16] = 16'h4944;
        read_value[15:8]  = 8'h01;
        read_value[7:0]   = 8'(LANES);
      end
      CTRL: begin
        read_value[0] = ctrl_enable;
      end
      SIZE: begin
        read_value[10:0]  = size_width;
        read_value[27:16] = size_height;
      end
      FORMAT: begin
        read_value[1:0] = format;
      end
      STATUS: begin
        read_value[0]     = busy_synced;
        read_value[1]     = ~running_synced;
        read_value[2]     = pending;
        read_value[31:16] = frame_count;
      end
      IRQ_STATUS: begin
        read_value[2:0] = irq_status;
      end
      IRQ_ENABLE: begin
        read_value[2:0] = irq_enable;
      end
      default: begin
        read_value = '0;
      end
    endcase
    if (!address_valid) begin
      read_value = '0;
    end
  end

  clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      read_high <= '0;
      read_low  <= '0;
    end else begin
      read_high <= read_value[31:16];
      read_low  <= read_value[10:0];
    end
  end

  // no register has a bit in 15:11
  assign apb_prdata = {read_high, 5'd0, read_low};

  // register writes
  assign write_strobe     = transfer_done & apb_pwrite & address_valid;
  assign write_ctrl       = write_strobe & (register_index == CTRL);
  assign write_size       = write_strobe & (register_index == SIZE);
  assign write_format     = write_strobe & (register_index == FORMAT);
  assign write_irq_status = write_strobe & (register_index == IRQ_STATUS);
  assign write_irq_enable = write_strobe & (register_index == IRQ_ENABLE);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      format      <= '0;
      irq_enable  <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write_format) begin
        format <= apb_pwdata[1:0];
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[2:0];
      end
    end
  end

  clock_gate u_size_gate (
    .clk         (pclk),
    .enable      (write_size),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      size_width  <= '0;
      size_height <= '0;
    end else begin
      size_width  <= apb_pwdata[10:0];
      size_height <= apb_pwdata[27:16];
    end
  end

  // interrupts
  // a new event wins over a clear of the same bit in the same cycle
  assign irq_clear  = write_irq_status ? apb_pwdata[2:0] : 3'd0;
  assign irq_raised = event_accept ? event_flags[2:0] : 3'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_raised;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // frame count
  clock_gate u_count_gate (
    .clk         (pclk),
    .enable      (irq_raised[0]),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // core events
  // Request and ack reset high, so after presetn a request must be seen low
  // before one is accepted and an event in flight is never reported.
  sync_2ff #(.RESET_VALUE(1'b1)) u_event_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (event_request),
    .q     (event_request_synced)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      event_ack <= 1'b1;
    end else begin
      event_ack <= event_request_synced;
    end
  end

  assign event_accept = event_request_synced & ~event_ack;

  // flush of events held in the core, asked once after each presetn
  sync_2ff u_flush_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (flush_ack),
    .q     (flush_ack_synced)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      flush_request <= 1'b1;
    end else if (flush_ack_synced) begin
      flush_request <= 1'b0;
    end
  end

  // core status
  sync_2ff u_busy_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (busy_level),
    .q     (busy_synced)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_running_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (running),
    .q     (running_synced)
  );

  // configuration snapshot
  regs_snapshot u_snapshot (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .commit          (write_ctrl),
    .enable          (ctrl_enable),
    .width           (size_width),
    .height          (size_height),
    .format          (format),
    .latched         (event_accept & event_flags[3]),
    .latched_seq     (event_seq),
    .pending         (pending),
    .core_ack        (core_ack),
    .core_ok         (cfg_ok),
    .core_seq        (cfg_seq),
    .request         (snapshot_request),
    .snapshot_enable (snapshot_enable),
    .snapshot_width  (snapshot_width),
    .snapshot_height (snapshot_height),
    .snapshot_format (snapshot_format),
    .snapshot_seq    (snapshot_seq)
  );

  // core side
  config_holder u_holder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (snapshot_request),
    .snapshot_enable (snapshot_enable),
    .snapshot_width  (snapshot_width),
    .snapshot_height (snapshot_height),
    .snapshot_format (snapshot_format),
    .snapshot_seq    (snapshot_seq),
    .events_idle     (events_idle),
    .sof_accepted    (sof_accepted),
    .ack             (core_ack),
    .cfg_ok          (cfg_ok),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_format      (cfg_format),
    .cfg_seq         (cfg_seq)
  );

  event_sender u_events (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sof_accepted  (sof_accepted),
    .order_error   (order_error),
    .size_error    (size_error),
    .frame_done    (frame_done),
    .busy          (busy),
    .config_seq    (frame_seq),
    .flush_request (flush_request),
    .pclk_ack      (event_ack),
    .flush_ack     (flush_ack),
    .request       (event_request),
    .flags         (event_flags),
    .flags_seq     (event_seq),
    .idle          (events_idle),
    .busy_level    (busy_level),
    .running       (running)
  );

endmodule
