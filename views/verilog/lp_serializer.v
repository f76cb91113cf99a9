// Serializer of one byte lane, black box
(* blackbox *)
module lp_serializer (
  input wire clk_phy,
  input wire [63:0] tx_dq,
  input wire [7:0] tx_dmi,
  input wire [7:0] tx_par,
  input wire tx_oe
);
endmodule
