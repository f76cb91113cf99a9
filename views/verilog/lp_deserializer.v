// Deserializer of one byte lane, black box
(* blackbox *)
module lp_deserializer (
  output wire rdqs_div,
  output wire [63:0] rx_dq,
  output wire [7:0] rx_dmi,
  output wire [7:0] rx_par,
  output wire rx_valid
);
endmodule
