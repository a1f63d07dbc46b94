module linemem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        move,
  input  logic        read_valid,
  input  logic        read_pair,
  input  logic [10:0] read_address,
  input  logic        write_valid,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,

  input  logic [1:0]  select_bank,
  output logic [63:0] word_first,
  output logic [63:0] word_second,

  output logic        write_pending
);

  logic [10:0] read_address_next;
  logic [3:0]  read_request;
  logic [3:0]  write_request;
  logic [3:0]  queue_valid;
  logic [63:0] capture [4];

  // second word of a flush read
  assign read_address_next = read_address + 11'd1;

  generate
    for (genvar i = 0; i < 4; i++) begin : bank
      logic       read_enable;
      logic       write_enable;
      logic       queued;
      logic [63:0] captured;
      logic       read_pending;
      logic       read_inflight;
      logic [8:0] address;
      logic [8:0] read_row;
      logic [8:0] queue_row;
      logic [63:0] data_in;
      logic [63:0] data_out;
      logic       take_read;
      logic       take_queue;
      logic       take_write;
      logic       queue_write;
      logic       address_load;
      logic       address_clock;
      logic       data_clock;
      logic       queue_clock;
      logic       capture_clock;

      // request decode
      assign read_request[i] = read_valid & ((read_address[1:0] == i[1:0]) | (read_pair & (read_address_next[1:0] == i[1:0])));
      assign read_row = (read_address[1:0] == i[1:0]) ? read_address[10:2] : read_address_next[10:2];
      assign write_request[i] = write_valid & (write_address[1:0] == i[1:0]);

      // a read stays on the bank until the pipeline moves, so its data is
      // captured only once every item ahead has taken its own word
      assign read_pending = read_enable & ~move;

      // reads first, then the queued write, then a new write
      assign take_read = read_request[i];
      assign take_queue = ~read_pending & ~take_read & queued;
      assign take_write = ~read_pending & ~take_read & ~queued & write_request[i];
      assign queue_write = write_request[i] & ~take_write;
      assign address_load = take_read | take_queue | take_write;

      // bank control
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_enable <= 1'b0;
          write_enable <= 1'b0;
          read_inflight <= 1'b0;
          queued <= 1'b0;
        end else begin
          if (!read_pending) begin
            read_enable <= take_read;
          end
          write_enable <= take_queue | take_write;
          read_inflight <= read_enable & move;
          queued <= queue_write | (queued & ~take_queue);
        end
      end

      // address register
      clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
      );

      always_ff @(posedge address_clock) begin
        if (take_read) begin
          address <= read_row;
        end else if (take_queue) begin
          address <= queue_row;
        end else begin
          address <= write_address[10:2];
        end
      end

      // write data waits here while its write is queued
      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_request[i]),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
      );

      always_ff @(posedge data_clock) begin
        data_in <= write_data;
      end

      // queued write address
      clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_write),
        .test_enable (scan_en),
        .gated_clk   (queue_clock)
      );

      always_ff @(posedge queue_clock) begin
        queue_row <= write_address[10:2];
      end

      sram_512x64 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (data_in),
        .read_data    (data_out)
      );

      // read capture
      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_inflight),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
      );

      always_ff @(posedge capture_clock) begin
        captured <= data_out;
      end

      assign capture[i] = captured;
      assign queue_valid[i] = queued;

      // bank checks
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(read_enable && write_enable))
            else $error("line memory bank %0d read and written in one cycle", i);
          assert (!(queued && write_request[i]))
            else $error("line memory bank %0d write queue overflow", i);
          assert (!(read_enable && move && queued && queue_row == address))
            else $error("line memory bank %0d read of row %0d ahead of its queued write", i, address);
          assert (!(read_enable && move && write_request[i] && write_address[10:2] == address))
            else $error("line memory bank %0d read of row %0d ahead of its write", i, address);
        end
      end
    end
  endgenerate

  // word select for the datapath
  assign word_first = capture[select_bank];
  assign word_second = capture[select_bank + 2'd1];

  assign write_pending = |queue_valid;

endmodule
