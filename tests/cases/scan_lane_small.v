// Small stitched byte_lane with real ASAP7 cells: eight chains over clk_phy behind a two-stage
// buffer tree, clk_h direct and through a clock gate, clk_q, and the strobe mux, with lockup
// latches where a chain changes tree and one inverter inside a chain
module byte_lane (clk_h,
    clk_phy,
    clk_q,
    rdqs_div,
    rst_n,
    clk_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_h;
 input clk_phy;
 input clk_q;
 input rdqs_div;
 input rst_n;
 input clk_rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_phy_root;
 wire clk_phy_leaf;
 wire clk_q_leaf;
 wire clk_h_gated;
 wire rdqs_clk;
 wire select_n;
 wire gate_off;
 wire sync_q;
 wire s0_0;
 wire s0_1;
 wire s0_2;
 wire s1_0;
 wire s1_1;
 wire s1_lock;
 wire s1_2;
 wire s1_3;
 wire s2_0;
 wire s2_1;
 wire s2_1_n;
 wire s2_2;
 wire s2_3;
 wire s3_0;
 wire s4_0;
 wire s4_1;
 wire s4_2;
 wire s4_lock;
 wire s4_3;
 wire s5_in;
 wire s5_0;
 wire s5_1;
 wire s6_0;
 wire s6_1;
 wire s6_2;
 wire s6_3;
 wire s6_4;
 wire s7_0;
 wire s7_1;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_off));
 INVx1_ASAP7_75t_R \u_rdqs_mux/u_select_inv  (.A(test_mode),
    .Y(select_n));
 AO22x2_ASAP7_75t_R \u_rdqs_mux/u_mux  (.A1(clk_phy),
    .A2(test_mode),
    .B1(rdqs_div),
    .B2(select_n),
    .Y(rdqs_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_clk_phy (.A(clk_phy),
    .Y(clk_phy_root));
 BUFx4_ASAP7_75t_R clkbuf_1_clk_phy (.A(clk_phy_root),
    .Y(clk_phy_leaf));
 BUFx2_ASAP7_75t_R clkbuf_0_clk_q (.A(clk_q),
    .Y(clk_q_leaf));
 ICGx1_ASAP7_75t_R \u_status/clkgate  (.CLK(clk_h),
    .ENA(gate_off),
    .SE(scan_en),
    .GCLK(clk_h_gated));
 DFFASRHQNx1_ASAP7_75t_R \u_rst_phy/stage1$_DFF_PN0_  (.CLK(clk_phy_leaf),
    .QN(sync_q),
    .D(rst_n),
    .RESETN(rst_n),
    .SETN(rst_n));

 SDFHx1_ASAP7_75t_R \u_phase/phy_phase[0]$_SDFF_PP0_  (.CLK(clk_phy_leaf),
    .QN(s0_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_phase/phy_phase[1]$_SDFF_PP0_  (.CLK(clk_phy_leaf),
    .QN(s0_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s0_0));
 SDFHx1_ASAP7_75t_R \u_phase/phy_phase[2]$_SDFF_PP0_  (.CLK(clk_phy_leaf),
    .QN(s0_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s0_1));
 BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(s0_2),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \u_phase/h_samples[0]$_SDFF_PN0_  (.CLK(clk_h),
    .QN(s1_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_phase/h_samples[1]$_SDFF_PN0_  (.CLK(clk_h),
    .QN(s1_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s1_0));
 DLLx1_ASAP7_75t_R scan_lockup_1_0 (.CLK(clk_h),
    .D(s1_1),
    .Q(s1_lock));
 SDFHx1_ASAP7_75t_R \u_phase/phy_samples[0]$_SDFF_PN0_  (.CLK(clk_phy_leaf),
    .QN(s1_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s1_lock));
 SDFHx1_ASAP7_75t_R \u_phase/phy_samples[1]$_SDFF_PN0_  (.CLK(clk_phy_leaf),
    .QN(s1_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(s1_2));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(s1_3),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_L \u_rd_path/u_fifo/storage[0][0]$_DFFE_PP_  (.CLK(rdqs_clk),
    .QN(s2_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_rd_path/u_fifo/storage[0][1]$_DFFE_PP_  (.CLK(rdqs_clk),
    .QN(s2_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s2_0));
 INVx1_ASAP7_75t_L scan_inv_2 (.A(s2_1),
    .Y(s2_1_n));
 SDFHx1_ASAP7_75t_L \u_rd_path/u_fifo/storage[0][2]$_DFFE_PP_  (.CLK(rdqs_clk),
    .QN(s2_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s2_1_n));
 SDFHx1_ASAP7_75t_L \u_rd_path/u_fifo/storage[0][3]$_DFFE_PP_  (.CLK(rdqs_clk),
    .QN(s2_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(s2_2));
 BUFx2_ASAP7_75t_L scan_out_buf_2 (.A(s2_3),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_SL \u_status/underrun_flag$_SDFFE_PN0P_  (.CLK(clk_q_leaf),
    .QN(s3_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 BUFx2_ASAP7_75t_SL scan_out_buf_3 (.A(s3_0),
    .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_R \u_status/ecc_corr_count[0]$_SDFFE_PN0P_  (.CLK(clk_h_gated),
    .QN(s4_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_status/ecc_corr_count[1]$_SDFFE_PN0P_  (.CLK(clk_h_gated),
    .QN(s4_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s4_0));
 SDFHx1_ASAP7_75t_R \u_status/ecc_corr_count[2]$_SDFFE_PN0P_  (.CLK(clk_h_gated),
    .QN(s4_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s4_1));
 DLLx1_ASAP7_75t_R scan_lockup_4_0 (.CLK(clk_h_gated),
    .D(s4_2),
    .Q(s4_lock));
 SDFHx1_ASAP7_75t_R \u_status/ecc_uncorr_count[0]$_SDFFE_PN0P_  (.CLK(clk_q_leaf),
    .QN(s4_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(s4_lock));
 BUFx2_ASAP7_75t_R scan_out_buf_4 (.A(s4_3),
    .Y(scan_out[4]));

 BUFx2_ASAP7_75t_L scan_in_buf_5 (.A(scan_in[5]),
    .Y(s5_in));
 SDFHx2_ASAP7_75t_L \u_wr_path/u_gearbox_h/pair_data[0]$_DFFE_PP_  (.CLK(clk_h),
    .QN(s5_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(s5_in));
 SDFHx2_ASAP7_75t_L \u_wr_path/u_gearbox_h/pair_data[1]$_DFFE_PP_  (.CLK(clk_h),
    .QN(s5_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s5_0));
 BUFx2_ASAP7_75t_L scan_out_buf_5 (.A(s5_1),
    .Y(scan_out[5]));

 SDFHx4_ASAP7_75t_R \u_wr_path/u_coarse_delay/line[0]$_DFFE_PP_  (.CLK(clk_phy),
    .QN(s6_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx4_ASAP7_75t_R \u_wr_path/u_coarse_delay/line[1]$_DFFE_PP_  (.CLK(clk_phy),
    .QN(s6_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s6_0));
 SDFHx4_ASAP7_75t_R \u_wr_path/u_coarse_delay/line[2]$_DFFE_PP_  (.CLK(clk_phy),
    .QN(s6_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s6_1));
 SDFHx4_ASAP7_75t_R \u_wr_path/u_coarse_delay/line[3]$_DFFE_PP_  (.CLK(clk_phy),
    .QN(s6_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(s6_2));
 SDFHx4_ASAP7_75t_R \u_wr_path/u_coarse_delay/line[4]$_DFFE_PP_  (.CLK(clk_phy),
    .QN(s6_4),
    .D(rst_n),
    .SE(scan_en),
    .SI(s6_3));
 BUFx2_ASAP7_75t_R scan_out_buf_6 (.A(s6_4),
    .Y(scan_out[6]));

 SDFHx1_ASAP7_75t_R \u_wr_path/u_fine_delay/phase[0]$_DFF_P_  (.CLK(clk_phy_root),
    .QN(s7_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_wr_path/u_fine_delay/phase[1]$_DFF_P_  (.CLK(clk_phy_leaf),
    .QN(s7_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s7_0));
 BUFx2_ASAP7_75t_R scan_out_buf_7 (.A(s7_1),
    .Y(scan_out[7]));
endmodule
