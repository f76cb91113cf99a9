// Small top for the SLVT share check: four lanes, one SRAM and 6 cells of its own, 1 of them SLVT
module lobsterpot_phy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [3:0] y;
  wire n1, n2, n3;

  byte_lane u_lane0 (.clk(clk), .a(a), .b(b), .y(y[0]));
  byte_lane u_lane1 (.clk(clk), .a(a), .b(b), .y(y[1]));
  byte_lane u_lane2 (.clk(clk), .a(a), .b(b), .y(y[2]));
  byte_lane u_lane3 (.clk(clk), .a(a), .b(b), .y(y[3]));
  fakeram_256x128 u_pattern_sram (.clk(clk));
  INVx1_ASAP7_75t_SL g1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L g2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R g4 (.A(n3));
  BUFx2_ASAP7_75t_R g5 (.A(n3));
  BUFx2_ASAP7_75t_R g6 (.A(n3));
  TAPCELL_ASAP7_75t_L tap_1 ();
endmodule
