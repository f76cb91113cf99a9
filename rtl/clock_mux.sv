// Static clock select: select = 1 passes clk_one
module clock_mux (
  input  logic clk_zero,
  input  logic clk_one,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_one),
    .A2(select),
    .B1(clk_zero),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
