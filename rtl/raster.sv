module raster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        vid_tvalid,
  input  logic        vid_tready,
  output logic [63:0] vid_tdata,
  output logic        vid_tuser,
  output logic        vid_tlast,
  output logic        frame_done,
  output logic        busy,

  input  logic        line_ready,
  output logic        line_request,
  input  logic        read_issue,
  output logic        read_stop,

  input  logic        pixel_valid,
  input  logic [59:0] pixel_data,
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic        pixel_tuser,
  input  logic        pixel_frame_end,
  input  logic        pixel_narrow
);

  // issue to arrival is six cycles, so seven entries keep a line gapless
  localparam int Depth = 7;

  // pixel format
  logic [59:0] formatted;
  logic [62:0] arriving;

  always_comb begin
    for (int f = 0; f < 6; f++) begin
      formatted[10*f +: 10] = pixel_narrow ? {pixel_data[10*f +: 8], 2'b00} : pixel_data[10*f +: 10];
    end
  end

  assign arriving = {pixel_frame_end, pixel_last, pixel_tuser, formatted};

  // output FIFO
  logic [62:0] fifo_entry [Depth];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic [2:0]  in_flight;
  logic        port_valid;
  logic [59:0] port_data;
  logic        port_tuser;
  logic        port_tlast;
  logic        port_frame_end;
  logic        port_take;
  logic        from_fifo;
  logic        bypass;
  logic        fifo_push;
  logic        fifo_pop;
  logic [62:0] port_next;

  assign port_take = ~port_valid | vid_tready;
  assign from_fifo = port_take & (fifo_count != 3'd0);
  assign bypass    = port_take & (fifo_count == 3'd0) & pixel_valid;
  assign fifo_pop  = from_fifo;
  assign fifo_push = pixel_valid & ~bypass;
  logic [62:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < Depth; e++) begin
      if (fifo_read == 3'(e)) begin
        fifo_head = fifo_entry[e];
      end
    end
  end

  // the late vid_tready only enables the load, it does not steer the data
  assign port_next = (fifo_count != 3'd0) ? fifo_head : arriving;

  for (genvar e = 0; e < Depth; e++) begin : entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = fifo_push & (fifo_write == 3'(e));

    clock_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));

    logic [62:0] value;

    always_ff @(posedge entry_clk) begin
      value <= arriving;
    end

    assign fifo_entry[e] = value;
  end

  // port register
  logic port_load;
  logic port_clk;

  assign port_load = from_fifo | bypass;

  clock_gate u_port_gate (.clk(clk), .enable(port_load), .test_enable(scan_en), .gated_clk(port_clk));

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data      <= 60'd0;
      port_tuser     <= 1'b0;
      port_tlast     <= 1'b0;
      port_frame_end <= 1'b0;
    end else begin
      {port_frame_end, port_tlast, port_tuser, port_data} <= port_next;
    end
  end

  assign vid_tvalid = port_valid;
  assign vid_tdata  = {2'b00, port_data[59:30], 2'b00, port_data[29:0]};
  assign vid_tuser  = port_tuser;
  assign vid_tlast  = port_tlast;

  // beats in flight and FIFO room
  logic [2:0] count_next;
  logic [2:0] flight_next;
  logic       transfer;

  assign count_next  = fifo_count + 3'(fifo_push) - 3'(fifo_pop);
  assign flight_next = in_flight + 3'(read_issue) - 3'(pixel_valid);
  assign transfer    = port_valid & vid_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      fifo_read    <= 3'd0;
      fifo_write   <= 3'd0;
      fifo_count   <= 3'd0;
      in_flight    <= 3'd0;
      read_stop    <= 1'b0;
      line_request <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      if (port_take) begin
        port_valid <= from_fifo | bypass;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 3'(Depth - 1)) ? 3'd0 : fifo_read + 3'd1;
      end
      if (fifo_push) begin
        fifo_write <= (fifo_write == 3'(Depth - 1)) ? 3'd0 : fifo_write + 3'd1;
      end
      fifo_count   <= count_next;
      in_flight    <= flight_next;
      read_stop    <= {1'b0, count_next} + {1'b0, flight_next} >= 4'(Depth);
      line_request <= line_ready & ({1'b0, count_next} + {1'b0, flight_next} < 4'(Depth));
      frame_done   <= transfer & port_tlast & port_frame_end;
    end
  end

  assign busy = port_valid | (fifo_count != 3'd0) | (in_flight != 3'd0);

  // line latency and gapless lines
  logic [5:0] request_history;
  logic [3:0] latency;
  logic       latency_armed;
  logic       latency_excused;
  logic       mid_line;
  logic       port_first;
  logic [Depth-1:0] first_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_history <= 6'd0;
      latency         <= 4'd0;
      latency_armed   <= 1'b0;
      latency_excused <= 1'b0;
      mid_line        <= 1'b0;
      port_first      <= 1'b0;
    end else begin
      request_history <= {request_history[4:0], line_request};
      if (line_request) begin
        latency         <= 4'd1;
        latency_armed   <= 1'b1;
        latency_excused <= (fifo_count != 3'd0) | (port_valid & ~vid_tready);
      end else if (latency_armed) begin
        latency <= latency + 4'd1;
        if ((fifo_count != 3'd0) | (port_valid & ~vid_tready)) begin
          latency_excused <= 1'b1;
        end
        if (port_valid && port_first) begin
          latency_armed <= 1'b0;
        end
      end
      if (port_load) begin
        port_first <= from_fifo ? |(first_seen & (Depth'(1) << fifo_read)) : pixel_first;
      end
      if (transfer) begin
        mid_line <= ~port_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      first_seen[fifo_write] <= pixel_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pixel_valid && pixel_first) == request_history[5])
        else $error("raster: first beat of a line not written six cycles after its request");
      if (latency_armed && port_valid && port_first && !line_request) begin
        assert (latency_excused || latency <= 4'd8)
          else $error("raster: first beat of a line valid %0d cycles after its request", latency);
      end
      assert (!mid_line || vid_tvalid)
        else $error("raster: gap inside a line");
      assert ({1'b0, fifo_count} + {1'b0, in_flight} <= 4'(Depth))
        else $error("raster: FIFO overrun");
    end
  end

endmodule
