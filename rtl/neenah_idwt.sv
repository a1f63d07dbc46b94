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

  logic core_rst_n;
  logic apb_rst_n;

  logic        cfg_ok;
  logic        cfg_enable;
  logic [10:0] cfg_width;
  logic [11:0] cfg_height;
  logic [1:0]  cfg_format;
  logic        cfg_seq;
  logic        frame_seq;

  logic sof_accepted;
  logic order_error;
  logic size_error;
  logic frame_done;
  logic hsynth_busy;
  logic vlift_busy;
  logic strip_busy;
  logic raster_busy;
  logic busy;

  logic        hv_valid;
  logic        hv_ready;
  logic        hv_abort;
  logic [31:0] hv_low;
  logic [31:0] hv_high;
  logic [1:0]  hv_comp;
  logic        hv_first;
  logic        hv_last;
  logic        hv_precinct_first;
  logic        hv_precinct_last;
  logic [10:0] hv_width;
  logic [11:0] hv_height;
  logic [1:0]  hv_format;

  logic        vs_valid;
  logic        vs_ready;
  logic        vs_abort;
  logic [19:0] vs_odd;
  logic [19:0] vs_even;
  logic        vs_has_odd;
  logic        vs_has_even;
  logic        vs_flush;
  logic [1:0]  vs_comp;
  logic        vs_first;
  logic        vs_last;
  logic        vs_frame_first;
  logic        vs_frame_last;
  logic [10:0] vs_width;
  logic [11:0] vs_height;
  logic [1:0]  vs_format;

  logic        line_request;
  logic        read_stop;
  logic        line_ready;
  logic        read_issue;

  logic        unpack_valid;
  logic [19:0] unpack_luma;
  logic [39:0] unpack_cb;
  logic [39:0] unpack_cr;
  logic        unpack_first;
  logic        unpack_last;
  logic        unpack_next_last;
  logic        unpack_tuser;
  logic        unpack_frame_end;
  logic [1:0]  unpack_format;

  logic        pixel_valid;
  logic [59:0] pixel_data;
  logic        pixel_first;
  logic        pixel_last;
  logic        pixel_tuser;
  logic        pixel_frame_end;
  logic        pixel_narrow;

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // registers and crossings
  regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .cfg_ok       (cfg_ok),
    .cfg_enable   (cfg_enable),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_format   (cfg_format),
    .cfg_seq      (cfg_seq),
    .sof_accepted (sof_accepted),
    .frame_seq    (frame_seq),
    .order_error  (order_error),
    .size_error   (size_error),
    .frame_done   (frame_done),
    .busy         (busy)
  );

  assign busy = hsynth_busy | vlift_busy | strip_busy | raster_busy;

  // horizontal synthesis
  hsynth #(
    .LANES (LANES)
  ) u_hsynth (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_band         (coef_band),
    .coef_pos          (coef_pos),
    .coef_sof          (coef_sof),
    .cfg_ok            (cfg_ok),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_format        (cfg_format),
    .cfg_seq           (cfg_seq),
    .hv_valid          (hv_valid),
    .hv_ready          (hv_ready),
    .hv_abort          (hv_abort),
    .hv_low            (hv_low),
    .hv_high           (hv_high),
    .hv_comp           (hv_comp),
    .hv_first          (hv_first),
    .hv_last           (hv_last),
    .hv_precinct_first (hv_precinct_first),
    .hv_precinct_last  (hv_precinct_last),
    .hv_width          (hv_width),
    .hv_height         (hv_height),
    .hv_format         (hv_format),
    .sof_accepted      (sof_accepted),
    .frame_seq         (frame_seq),
    .order_error       (order_error),
    .size_error        (size_error),
    .busy              (hsynth_busy)
  );

  // vertical lifting
  vlift u_vlift (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hv_valid          (hv_valid),
    .hv_ready          (hv_ready),
    .hv_abort          (hv_abort),
    .hv_low            (hv_low),
    .hv_high           (hv_high),
    .hv_comp           (hv_comp),
    .hv_first          (hv_first),
    .hv_last           (hv_last),
    .hv_precinct_first (hv_precinct_first),
    .hv_precinct_last  (hv_precinct_last),
    .hv_width          (hv_width),
    .hv_height         (hv_height),
    .hv_format         (hv_format),
    .vs_valid          (vs_valid),
    .vs_ready          (vs_ready),
    .vs_abort          (vs_abort),
    .vs_odd            (vs_odd),
    .vs_even           (vs_even),
    .vs_has_odd        (vs_has_odd),
    .vs_has_even       (vs_has_even),
    .vs_flush          (vs_flush),
    .vs_comp           (vs_comp),
    .vs_first          (vs_first),
    .vs_last           (vs_last),
    .vs_frame_first    (vs_frame_first),
    .vs_frame_last     (vs_frame_last),
    .vs_width          (vs_width),
    .vs_height         (vs_height),
    .vs_format         (vs_format),
    .busy              (vlift_busy)
  );

  // strip buffer
  strip u_strip (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vs_valid         (vs_valid),
    .vs_ready         (vs_ready),
    .vs_abort         (vs_abort),
    .vs_odd           (vs_odd),
    .vs_even          (vs_even),
    .vs_has_odd       (vs_has_odd),
    .vs_has_even      (vs_has_even),
    .vs_flush         (vs_flush),
    .vs_comp          (vs_comp),
    .vs_first         (vs_first),
    .vs_last          (vs_last),
    .vs_frame_first   (vs_frame_first),
    .vs_frame_last    (vs_frame_last),
    .vs_width         (vs_width),
    .vs_height        (vs_height),
    .vs_format        (vs_format),
    .busy             (strip_busy),
    .line_request     (line_request),
    .read_stop        (read_stop),
    .line_ready       (line_ready),
    .read_issue       (read_issue),
    .unpack_valid     (unpack_valid),
    .unpack_luma      (unpack_luma),
    .unpack_cb        (unpack_cb),
    .unpack_cr        (unpack_cr),
    .unpack_first     (unpack_first),
    .unpack_last      (unpack_last),
    .unpack_next_last (unpack_next_last),
    .unpack_tuser     (unpack_tuser),
    .unpack_frame_end (unpack_frame_end),
    .unpack_format    (unpack_format)
  );

  // chroma interpolation
  chroma u_chroma (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .unpack_valid     (unpack_valid),
    .unpack_luma      (unpack_luma),
    .unpack_cb        (unpack_cb),
    .unpack_cr        (unpack_cr),
    .unpack_first     (unpack_first),
    .unpack_last      (unpack_last),
    .unpack_next_last (unpack_next_last),
    .unpack_tuser     (unpack_tuser),
    .unpack_frame_end (unpack_frame_end),
    .unpack_format    (unpack_format),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_first      (pixel_first),
    .pixel_last       (pixel_last),
    .pixel_tuser      (pixel_tuser),
    .pixel_frame_end  (pixel_frame_end),
    .pixel_narrow     (pixel_narrow)
  );

  // raster output
  raster u_raster (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .vid_tvalid      (vid_tvalid),
    .vid_tready      (vid_tready),
    .vid_tdata       (vid_tdata),
    .vid_tuser       (vid_tuser),
    .vid_tlast       (vid_tlast),
    .frame_done      (frame_done),
    .busy            (raster_busy),
    .line_ready      (line_ready),
    .line_request    (line_request),
    .read_issue      (read_issue),
    .read_stop       (read_stop),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_first     (pixel_first),
    .pixel_last      (pixel_last),
    .pixel_tuser     (pixel_tuser),
    .pixel_frame_end (pixel_frame_end),
    .pixel_narrow    (pixel_narrow)
  );

endmodule
