// Gearbox 1W: selects one half of the coded clk_h pair for each clk_phy cycle, the first half
// in the cycle after the pair loads and the second in the cycle that ends at the next clk_h
// edge. The selected half is registered in the wait stages of the fine delay.
module wr_gearbox_phy (
  input  logic [1:0] phy_phase,

  input  logic [127:0] coded_dq,
  input  logic [15:0] coded_dmi,
  input  logic [15:0] coded_par,
  input  logic [1:0] coded_valid,
  input  logic [4:0] coded_tag,

  output logic [63:0] half_dq,
  output logic [7:0] half_dmi,
  output logic [7:0] half_par,
  output logic half_valid,
  output logic [4:0] half_tag
);

  logic second;

  // The pair loads on even phases, so an odd phase is its second clk_phy cycle. The load at
  // the coinciding clk_h edge takes the old pair and is hold-bound.
  assign second = phy_phase[0];

  always_comb begin
    if (second) begin
      half_dq = coded_dq[127:64];
      half_dmi = coded_dmi[15:8];
      half_par = coded_par[15:8];
      half_valid = coded_valid[1];
    end else begin
      half_dq = coded_dq[63:0];
      half_dmi = coded_dmi[7:0];
      half_par = coded_par[7:0];
      half_valid = coded_valid[0];
    end
  end

  assign half_tag = coded_tag;

endmodule
