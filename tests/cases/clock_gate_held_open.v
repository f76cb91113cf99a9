// One clock gate with its enable from a register and its test enable from a port, and a
// register pair across it
module clock_gate_held_open (clk, enable, test_mode, d, q);
  input clk;
  input enable;
  input test_mode;
  input d;
  output q;
  wire enable_q;
  wire enable_qn;
  wire gated_clk;
  wire launch_qn;
  DFFHQNx1_ASAP7_75t_R u_enable (.CLK(clk), .D(enable), .QN(enable_qn));
  INVx1_ASAP7_75t_R u_enable_inv (.A(enable_qn), .Y(enable_q));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable_q), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(gated_clk), .D(launch_qn), .QN(q));
endmodule
