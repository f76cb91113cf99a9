// Lane over the SLVT share: 4 of its 10 cells are SLVT, which puts the block at 37%
module byte_lane (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  XOR2xp5_ASAP7_75t_SL g4 (.A(n3), .B(a), .Y(n4));
  NOR2xp33_ASAP7_75t_L g5 (.A(n4), .B(b), .Y(n5));
  INVx2_ASAP7_75t_L g6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L \u_out/q_reg  (.CLK(clk), .D(n6), .QN(y));
  TIEHIx1_ASAP7_75t_R tie_hi ();
  TIELOx1_ASAP7_75t_R tie_lo ();
  BUFx2_ASAP7_75t_R g7 (.A(n6));
  TAPCELL_ASAP7_75t_L tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_1 ();
  DECAPx2_ASAP7_75t_R decap_1 ();
endmodule
