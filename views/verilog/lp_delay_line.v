// Write delay line of one byte lane, black box
(* blackbox *)
module lp_delay_line (
  input wire clk_phy,
  input wire [4:0] tx_dly
);
endmodule
