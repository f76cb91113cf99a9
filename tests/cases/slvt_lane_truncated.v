// Lane netlist cut off inside an instance, for the SLVT share check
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
  TIEHIx1_ASAP7_75t_R tie_hi (
