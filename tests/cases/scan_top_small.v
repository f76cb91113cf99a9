// Small stitched top with real ASAP7 cells over the small lane: root and APB clock muxes,
// one divider set of clock gates a lane, eight chains of its own, and the lanes' chains
// passed through, one of them by a buffer in each direction
module lobsterpot_phy (clk_phy,
    clk_rst_n,
    pclk,
    presetn,
    rst_n,
    scan_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_phy;
 input clk_rst_n;
 input pclk;
 input presetn;
 input rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [39:0] scan_in;
 output [39:0] scan_out;

 wire root_clk;
 wire root_select_n;
 wire apb_clk;
 wire apb_select_n;
 wire gate_off;
 wire rdqs_off;
 wire lane1_scan_in_0;
 wire lane2_scan_out_3;
 wire lane_clk_phy_0;
 wire lane_clk_h_0;
 wire lane_clk_q_0;
 wire lane_clk_phy_1;
 wire lane_clk_h_1;
 wire lane_clk_q_1;
 wire lane_clk_phy_2;
 wire lane_clk_h_2;
 wire lane_clk_q_2;
 wire lane_clk_phy_3;
 wire lane_clk_h_3;
 wire lane_clk_q_3;
 wire s0_0;
 wire s0_1;
 wire s1_0;
 wire s1_1;
 wire s1_2;
 wire s2_0;
 wire s2_1;
 wire s2_2;
 wire s3_0;
 wire s4_0;
 wire s4_1;
 wire s4_2;
 wire s4_3;
 wire s5_0;
 wire s5_1;
 wire s5_2;
 wire s6_0;
 wire s6_1;
 wire s7_0;
 wire s7_1;
 wire s7_2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TIELOx1_ASAP7_75t_R gate_tie (.L(gate_off));
 TIELOx1_ASAP7_75t_R rdqs_tie (.L(rdqs_off));
 INVx1_ASAP7_75t_R \u_clock_reset/u_root_mux/u_select_inv  (.A(test_mode),
    .Y(root_select_n));
 AO22x2_ASAP7_75t_R \u_clock_reset/u_root_mux/u_mux  (.A1(scan_clk),
    .A2(test_mode),
    .B1(clk_phy),
    .B2(root_select_n),
    .Y(root_clk));
 INVx1_ASAP7_75t_R \u_clock_reset/u_apb_mux/u_select_inv  (.A(test_mode),
    .Y(apb_select_n));
 AO22x2_ASAP7_75t_R \u_clock_reset/u_apb_mux/u_mux  (.A1(scan_clk),
    .A2(test_mode),
    .B1(pclk),
    .B2(apb_select_n),
    .Y(apb_clk));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[0].u_set/u_gate_phy/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_phy_0));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[0].u_set/u_gate_h/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_h_0));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[0].u_set/u_gate_q/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_q_0));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[1].u_set/u_gate_phy/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_phy_1));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[1].u_set/u_gate_h/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_h_1));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[1].u_set/u_gate_q/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_q_1));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[2].u_set/u_gate_phy/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_phy_2));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[2].u_set/u_gate_h/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_h_2));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[2].u_set/u_gate_q/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_q_2));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[3].u_set/u_gate_phy/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_phy_3));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[3].u_set/u_gate_h/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_h_3));
 ICGx1_ASAP7_75t_R \u_clock_reset/g_lane[3].u_set/u_gate_q/u_icg  (.CLK(root_clk),
    .ENA(gate_off),
    .SE(test_mode),
    .GCLK(lane_clk_q_3));
 SDFHx1_ASAP7_75t_R \u_core/chain0_reg[0]$_SDFF_PP0_  (.CLK(lane_clk_phy_0),
    .QN(s0_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_core/chain0_reg[1]$_SDFF_PP0_  (.CLK(lane_clk_phy_0),
    .QN(s0_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s0_0));
 BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(s0_1),
    .Y(scan_out[0]));
 SDFHx2_ASAP7_75t_L \u_core/chain1_reg[0]$_SDFF_PP0_  (.CLK(apb_clk),
    .QN(s1_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_L \u_core/chain1_reg[1]$_SDFF_PP0_  (.CLK(apb_clk),
    .QN(s1_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s1_0));
 SDFHx2_ASAP7_75t_L \u_core/chain1_reg[2]$_SDFF_PP0_  (.CLK(apb_clk),
    .QN(s1_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s1_1));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(s1_2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_core/chain2_reg[0]$_SDFF_PP0_  (.CLK(lane_clk_h_1),
    .QN(s2_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]));
 DLLx1_ASAP7_75t_R scan_lockup_2_1 (.CLK(lane_clk_h_1),
    .D(s2_0),
    .Q(s2_1));
 SDFHx1_ASAP7_75t_R \u_core/chain2_reg[2]$_SDFF_PP0_  (.CLK(lane_clk_q_1),
    .QN(s2_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s2_1));
 BUFx2_ASAP7_75t_R scan_out_buf_2 (.A(s2_2),
    .Y(scan_out[2]));
 SDFHx2_ASAP7_75t_L \u_core/chain3_reg[0]$_SDFF_PP0_  (.CLK(root_clk),
    .QN(s3_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 BUFx2_ASAP7_75t_R scan_out_buf_3 (.A(s3_0),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_core/chain4_reg[0]$_SDFF_PP0_  (.CLK(lane_clk_phy_2),
    .QN(s4_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_core/chain4_reg[1]$_SDFF_PP0_  (.CLK(lane_clk_phy_2),
    .QN(s4_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s4_0));
 DLLx1_ASAP7_75t_R scan_lockup_4_2 (.CLK(lane_clk_phy_2),
    .D(s4_1),
    .Q(s4_2));
 SDFHx1_ASAP7_75t_R \u_core/chain4_reg[3]$_SDFF_PP0_  (.CLK(apb_clk),
    .QN(s4_3),
    .D(rst_n),
    .SE(scan_en),
    .SI(s4_2));
 BUFx2_ASAP7_75t_R scan_out_buf_4 (.A(s4_3),
    .Y(scan_out[4]));
 SDFHx2_ASAP7_75t_L \u_core/chain5_reg[0]$_SDFF_PP0_  (.CLK(lane_clk_q_3),
    .QN(s5_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[5]));
 INVx1_ASAP7_75t_R scan_inv_5_1 (.A(s5_0),
    .Y(s5_1));
 SDFHx2_ASAP7_75t_L \u_core/chain5_reg[2]$_SDFF_PP0_  (.CLK(lane_clk_q_3),
    .QN(s5_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s5_1));
 BUFx2_ASAP7_75t_R scan_out_buf_5 (.A(s5_2),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_core/chain6_reg[0]$_SDFF_PP0_  (.CLK(lane_clk_h_0),
    .QN(s6_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_core/chain6_reg[1]$_SDFF_PP0_  (.CLK(lane_clk_h_0),
    .QN(s6_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s6_0));
 BUFx2_ASAP7_75t_R scan_out_buf_6 (.A(s6_1),
    .Y(scan_out[6]));
 SDFHx2_ASAP7_75t_L \u_core/chain7_reg[0]$_SDFF_PP0_  (.CLK(lane_clk_phy_3),
    .QN(s7_0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx2_ASAP7_75t_L \u_core/chain7_reg[1]$_SDFF_PP0_  (.CLK(lane_clk_phy_3),
    .QN(s7_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(s7_0));
 SDFHx2_ASAP7_75t_L \u_core/chain7_reg[2]$_SDFF_PP0_  (.CLK(lane_clk_phy_3),
    .QN(s7_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(s7_1));
 BUFx2_ASAP7_75t_R scan_out_buf_7 (.A(s7_2),
    .Y(scan_out[7]));
 BUFx2_ASAP7_75t_R lane1_scan_in_buf (.A(scan_in[16]),
    .Y(lane1_scan_in_0));
 BUFx2_ASAP7_75t_R lane2_scan_out_buf (.A(lane2_scan_out_3),
    .Y(scan_out[27]));
 byte_lane u_lane0 (.clk_h(lane_clk_h_0),
    .clk_phy(lane_clk_phy_0),
    .clk_q(lane_clk_q_0),
    .rdqs_div(rdqs_off),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12], scan_in[11], scan_in[10], scan_in[9], scan_in[8]}),
    .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12], scan_out[11], scan_out[10], scan_out[9], scan_out[8]}));
 byte_lane u_lane1 (.clk_h(lane_clk_h_1),
    .clk_phy(lane_clk_phy_1),
    .clk_q(lane_clk_q_1),
    .rdqs_div(rdqs_off),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[23], scan_in[22], scan_in[21], scan_in[20], scan_in[19], scan_in[18], scan_in[17], lane1_scan_in_0}),
    .scan_out({scan_out[23], scan_out[22], scan_out[21], scan_out[20], scan_out[19], scan_out[18], scan_out[17], scan_out[16]}));
 byte_lane u_lane2 (.clk_h(lane_clk_h_2),
    .clk_phy(lane_clk_phy_2),
    .clk_q(lane_clk_q_2),
    .rdqs_div(rdqs_off),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[31], scan_in[30], scan_in[29], scan_in[28], scan_in[27], scan_in[26], scan_in[25], scan_in[24]}),
    .scan_out({scan_out[31], scan_out[30], scan_out[29], scan_out[28], lane2_scan_out_3, scan_out[26], scan_out[25], scan_out[24]}));
 byte_lane u_lane3 (.clk_h(lane_clk_h_3),
    .clk_phy(lane_clk_phy_3),
    .clk_q(lane_clk_q_3),
    .rdqs_div(rdqs_off),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[39], scan_in[38], scan_in[37], scan_in[36], scan_in[35], scan_in[34], scan_in[33], scan_in[32]}),
    .scan_out({scan_out[39], scan_out[38], scan_out[37], scan_out[36], scan_out[35], scan_out[34], scan_out[33], scan_out[32]}));
 fakeram_256x128 \u_training/u_pattern_ram  (.ce_in(gate_off),
    .clk(root_clk),
    .we_in(gate_off),
    .addr_in({gate_off, gate_off, gate_off, gate_off, gate_off, gate_off, gate_off, gate_off}),
    .rd_out(),
    .wd_in());
endmodule
