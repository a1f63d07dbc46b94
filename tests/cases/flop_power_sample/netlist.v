module neenah_idwt (clk,
    coef_sof,
    coef_valid,
    pclk,
    presetn,
    rst_n,
    scan_en,
    test_mode,
    coef_data,
    scan_in,
    scan_out);
 input clk;
 input coef_sof;
 input coef_valid;
 input pclk;
 input presetn;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] coef_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _00600_;
 wire _00671_;
 wire _00676_;
 wire _00706_;
 wire _00726_;
 wire _02988_;
 wire _03223_;
 wire _03747_;
 wire _03748_;
 wire clknet_0_clk;
 wire clknet_0_pclk;
 wire clknet_leaf_0__00706_;
 wire clknet_leaf_1__00726_;
 wire clknet_leaf_21_clock_trunk_net_2;
 wire clknet_leaf_2_clock_trunk_net_2;
 wire clknet_leaf_5__00676_;
 wire clknet_leaf_5_pclk;
 wire clknet_leaf_7__00600_;
 wire clknet_leaf_7__00671_;
 wire clock_trunk_net_0;
 wire clock_trunk_net_1;
 wire clock_trunk_net_2;
 wire net11000;
 wire net11029;
 wire net11030;
 wire net11031;
 wire net11032;
 wire net15058;
 wire net16691;
 wire net19164;
 wire net19165;
 wire net19850;
 wire net19851;
 wire net22798;
 wire net22839;
 wire net22849;
 wire net25017;
 wire tie_sg13g2_tiehi_net_1274;
 wire tie_sg13g2_tiehi_net_381;
 wire tie_sg13g2_tiehi_net_678;
 wire \u_apb_reset.u_sync.q ;
 wire \u_apb_reset.u_sync.stage1 ;
 wire \u_chroma.pixel_valid ;
 wire \u_chroma.sum_valid ;
 wire \u_core_reset.u_sync.q ;
 wire \u_core_reset.u_sync.stage1 ;
 wire \u_hsynth.beat[0] ;
 wire \u_hsynth.beat[1] ;
 wire \u_hsynth.u_align.u_high_queue.sample[0] ;
 wire \u_hsynth.u_align.u_high_queue.sample[1] ;
 wire \u_hsynth.u_align.u_low_queue.sample[0] ;
 wire \u_hsynth.u_align.u_low_queue.sample[1] ;
 wire \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[4] ;
 wire \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5] ;
 wire \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[6] ;
 wire \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[7] ;
 wire \u_raster.entry[3].value[16] ;
 wire \u_raster.entry[3].value[17] ;
 wire [63:0] \u_strip.bank[0].u_sram.rdata ;

 sg13g2_antennanp ANTENNA_1 (.A(coef_sof));
 sg13g2_a22oi_1 _27747_ (.Y(net25017),
    .A1(coef_data[0]),
    .A2(coef_valid),
    .B1(coef_data[2]),
    .B2(coef_sof));
 sg13g2_nand2_1 _27361_ (.Y(net11029),
    .A(coef_data[0]),
    .B(coef_data[1]));
 sg13g2_nor2_1 _27362_ (.Y(net11030),
    .A(coef_data[1]),
    .B(coef_data[2]));
 sg13g2_xor2_1 _27363_ (.A(coef_data[2]),
    .B(coef_data[3]),
    .X(net11031));
 sg13g2_xnor2_1 _27364_ (.Y(net11032),
    .A(coef_data[3]),
    .B(coef_data[0]));
 sg13g2_nand2_1 _27748_ (.Y(net11000),
    .A(coef_data[1]),
    .B(coef_data[3]));
 sg13g2_nor2b_1 _03220_ (.A(coef_valid),
    .B_N(coef_sof),
    .Y(net22798));
 sg13g2_and2_1 _03221_ (.A(coef_sof),
    .B(\u_hsynth.beat[0] ),
    .X(net22849));
 sg13g2_and2_1 _03222_ (.A(coef_sof),
    .B(\u_hsynth.beat[1] ),
    .X(_02988_));
 sg13g2_o21ai_1 _03225_ (.Y(_03223_),
    .A1(coef_valid),
    .A2(coef_sof),
    .B1(coef_data[0]));
 sg13g2_and2_1 _03226_ (.A(test_mode),
    .B(coef_sof),
    .X(net22839));
 sg13g2_xor2_1 _03227_ (.A(\u_hsynth.beat[0] ),
    .B(coef_data[0]),
    .X(net19164));
 sg13g2_xnor2_1 _03228_ (.Y(net19165),
    .A(\u_hsynth.beat[1] ),
    .B(coef_data[1]));
 sg13g2_and2_1 _03229_ (.A(coef_valid),
    .B(\u_core_reset.u_sync.q ),
    .X(\u_chroma.sum_valid ));
 sg13g2_nor2_1 _03749_ (.A(\u_strip.bank[0].u_sram.rdata [0]),
    .B(test_mode),
    .Y(_03747_));
 sg13g2_inv_1 _03750_ (.Y(_03748_),
    .A(\u_strip.bank[0].u_sram.rdata [1]));
 sg13g2_inv_1 _30117_ (.Y(net19851),
    .A(coef_valid));
 sg13g2_buf_16 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_buf_16 clkbuf_0_pclk (.X(clknet_0_pclk),
    .A(pclk));
 sg13g2_buf_8 clkbuf_leaf_0__00706_ (.A(_00706_),
    .X(clknet_leaf_0__00706_));
 sg13g2_buf_8 clkbuf_leaf_1__00726_ (.A(_00726_),
    .X(clknet_leaf_1__00726_));
 sg13g2_buf_16 clkbuf_leaf_21_clock_trunk_net_2 (.X(clknet_leaf_21_clock_trunk_net_2),
    .A(clock_trunk_net_2));
 sg13g2_buf_8 clkbuf_leaf_2_clock_trunk_net_2 (.A(clock_trunk_net_2),
    .X(clknet_leaf_2_clock_trunk_net_2));
 sg13g2_buf_8 clkbuf_leaf_5__00676_ (.A(_00676_),
    .X(clknet_leaf_5__00676_));
 sg13g2_buf_16 clkbuf_leaf_5_pclk (.X(clknet_leaf_5_pclk),
    .A(clknet_0_pclk));
 sg13g2_buf_8 clkbuf_leaf_7__00600_ (.A(_00600_),
    .X(clknet_leaf_7__00600_));
 sg13g2_buf_8 clkbuf_leaf_7__00671_ (.A(_00671_),
    .X(clknet_leaf_7__00671_));
 sg13g2_buf_16 clock_trunk_0 (.X(clock_trunk_net_0),
    .A(clknet_0_clk));
 sg13g2_buf_16 clock_trunk_1 (.X(clock_trunk_net_1),
    .A(clock_trunk_net_0));
 sg13g2_buf_16 clock_trunk_2 (.X(clock_trunk_net_2),
    .A(clock_trunk_net_1));
 sg13g2_buf_8 fanout15058 (.A(scan_en),
    .X(net15058));
 sg13g2_buf_1 fanout16691 (.A(\u_core_reset.u_sync.q ),
    .X(net16691));
 sg13g2_buf_2 fanout19850 (.A(coef_valid),
    .X(net19850));
 sg13g2_buf_1 output19267 (.A(\u_core_reset.u_sync.q ),
    .X(scan_out[0]));
 sg13g2_buf_1 output19268 (.A(\u_apb_reset.u_sync.q ),
    .X(scan_out[1]));
 sg13g2_tiehi tie_sg13g2_tiehi_1274 (.L_HI(tie_sg13g2_tiehi_net_1274));
 sg13g2_tiehi tie_sg13g2_tiehi_381 (.L_HI(tie_sg13g2_tiehi_net_381));
 sg13g2_tiehi tie_sg13g2_tiehi_678 (.L_HI(tie_sg13g2_tiehi_net_678));
 sg13g2_sdfrbpq_1 \u_apb_reset.u_sync.q$_DFF_PN0_  (.Q(\u_apb_reset.u_sync.q ),
    .CLK(clknet_leaf_5_pclk),
    .RESET_B(presetn),
    .SCD(\u_apb_reset.u_sync.stage1 ),
    .D(\u_apb_reset.u_sync.stage1 ),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_apb_reset.u_sync.stage1$_DFF_PN0_  (.Q(\u_apb_reset.u_sync.stage1 ),
    .CLK(clknet_leaf_5_pclk),
    .RESET_B(presetn),
    .SCD(scan_in[1]),
    .D(tie_sg13g2_tiehi_net_1274),
    .SCE(net15058));
 sg13g2_sdfrbpq_2 \u_chroma.pixel_valid$_DFF_PP0_  (.Q(\u_chroma.pixel_valid ),
    .CLK(clknet_leaf_21_clock_trunk_net_2),
    .RESET_B(net16691),
    .SCD(\u_hsynth.beat[1] ),
    .D(\u_chroma.sum_valid ),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_core_reset.u_sync.q$_DFF_PN0_  (.Q(\u_core_reset.u_sync.q ),
    .CLK(clknet_leaf_21_clock_trunk_net_2),
    .RESET_B(rst_n),
    .SCD(\u_core_reset.u_sync.stage1 ),
    .D(\u_core_reset.u_sync.stage1 ),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_core_reset.u_sync.stage1$_DFF_PN0_  (.Q(\u_core_reset.u_sync.stage1 ),
    .CLK(clknet_leaf_21_clock_trunk_net_2),
    .RESET_B(rst_n),
    .SCD(\u_chroma.pixel_valid ),
    .D(tie_sg13g2_tiehi_net_381),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.beat[0]$_DFF_P_  (.Q(\u_hsynth.beat[0] ),
    .CLK(clknet_leaf_1__00726_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_raster.entry[3].value[17] ),
    .D(net19164),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.beat[1]$_DFF_P_  (.Q(\u_hsynth.beat[1] ),
    .CLK(clknet_leaf_1__00726_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.beat[0] ),
    .D(net19165),
    .SCE(net15058));
 sg13g2_slgcp_1 \u_hsynth.gen_beat[0].u_gate.u_cell  (.GATE(_03223_),
    .SCE(net15058),
    .CLK(clknet_leaf_2_clock_trunk_net_2),
    .GCLK(_00726_));
 sg13g2_slgcp_1 \u_hsynth.u_align.u_high_queue.gen_group[0].u_gate.u_cell  (.GATE(net22849),
    .SCE(net15058),
    .CLK(clknet_leaf_2_clock_trunk_net_2),
    .GCLK(_00676_));
 sg13g2_sdfrbpq_1 \u_hsynth.u_align.u_high_queue.sample[0]$_DFF_P_  (.Q(\u_hsynth.u_align.u_high_queue.sample[0] ),
    .CLK(clknet_leaf_5__00676_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[7] ),
    .D(net25017),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.u_align.u_high_queue.sample[1]$_DFF_P_  (.Q(\u_hsynth.u_align.u_high_queue.sample[1] ),
    .CLK(clknet_leaf_5__00676_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_align.u_high_queue.sample[0] ),
    .D(net11000),
    .SCE(net15058));
 sg13g2_slgcp_1 \u_hsynth.u_align.u_low_queue.gen_group[0].u_gate.u_cell  (.GATE(_02988_),
    .SCE(net15058),
    .CLK(clknet_leaf_2_clock_trunk_net_2),
    .GCLK(_00671_));
 sg13g2_sdfrbpq_1 \u_hsynth.u_align.u_low_queue.sample[0]$_DFF_P_  (.Q(\u_hsynth.u_align.u_low_queue.sample[0] ),
    .CLK(clknet_leaf_7__00671_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_align.u_high_queue.sample[1] ),
    .D(net25017),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.u_align.u_low_queue.sample[1]$_DFF_P_  (.Q(\u_hsynth.u_align.u_low_queue.sample[1] ),
    .CLK(clknet_leaf_7__00671_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_align.u_low_queue.sample[0] ),
    .D(net11000),
    .SCE(net15058));
 sg13g2_slgcp_1 \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.gen_group[0].u_gate.u_cell  (.GATE(net22798),
    .SCE(net15058),
    .CLK(clknet_leaf_2_clock_trunk_net_2),
    .GCLK(_00706_));
 sg13g2_sdfrbpq_1 \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[4]$_DFF_P_  (.Q(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[4] ),
    .CLK(clknet_leaf_0__00706_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(scan_in[0]),
    .D(net11029),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5]$_DFF_P_  (.Q(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5] ),
    .CLK(clknet_leaf_0__00706_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[4] ),
    .D(net11030),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[6]$_DFF_P_  (.Q(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[6] ),
    .CLK(clknet_leaf_0__00706_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5] ),
    .D(net11031),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[7]$_DFF_P_  (.Q(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[7] ),
    .CLK(clknet_leaf_0__00706_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[6] ),
    .D(net11032),
    .SCE(net15058));
 sg13g2_slgcp_1 \u_raster.entry[3].u_gate.u_cell  (.GATE(net22839),
    .SCE(net15058),
    .CLK(clknet_leaf_2_clock_trunk_net_2),
    .GCLK(_00600_));
 sg13g2_sdfrbpq_1 \u_raster.entry[3].value[16]$_DFF_P_  (.Q(\u_raster.entry[3].value[16] ),
    .CLK(clknet_leaf_7__00600_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_hsynth.u_align.u_low_queue.sample[1] ),
    .D(_03747_),
    .SCE(net15058));
 sg13g2_sdfrbpq_1 \u_raster.entry[3].value[17]$_DFF_P_  (.Q(\u_raster.entry[3].value[17] ),
    .CLK(clknet_leaf_7__00600_),
    .RESET_B(tie_sg13g2_tiehi_net_678),
    .SCD(\u_raster.entry[3].value[16] ),
    .D(_03748_),
    .SCE(net15058));
 RM_IHPSG13_1P_512x64_c2_bm_bist \u_strip.bank[0].u_sram.u_macro  (.A_DIN({60'h000000000000000,
    \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[7] ,
    \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[6] ,
    \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[5] ,
    \u_hsynth.u_lanes.gen_level_buffer[2].u_buffer.sample[4] }),
    .A_BIST_DIN(64'h0000000000000000),
    .A_BM(64'hffffffffffffffff),
    .A_BIST_BM(64'h0000000000000000),
    .A_DOUT(\u_strip.bank[0].u_sram.rdata ),
    .A_ADDR({7'h00,
    \u_hsynth.beat[1] ,
    \u_hsynth.beat[0] }),
    .A_BIST_ADDR(9'h000),
    .A_CLK(clknet_leaf_21_clock_trunk_net_2),
    .A_REN(net19850),
    .A_WEN(net19851),
    .A_MEN(net19850),
    .A_DLY(1'b1),
    .A_BIST_EN(1'b0),
    .A_BIST_CLK(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_MEN(1'b0));
endmodule
