// Saturating link-ECC counters and the sticky FIFO underrun flag
module lane_status (
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic clk_phy,
  input  logic rst_phy_n,
  input  logic clk_q,
  input  logic rst_q_n,
  input  logic clear,
  input  logic [1:0] ecc_corrected,
  input  logic [1:0] ecc_uncorrectable,
  input  logic underrun,
  output logic [15:0] ecc_corr_count,
  output logic [15:0] ecc_uncorr_count,
  output logic underrun_flag
);

  logic clear_q;
  logic [16:0] corr_sum;
  logic [16:0] uncorr_sum;

  // Clear held for one clk_q cycle
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  assign corr_sum = {1'b0, ecc_corr_count} + 17'(ecc_corrected[0]) + 17'(ecc_corrected[1]);
  assign uncorr_sum = {1'b0, ecc_uncorr_count} + 17'(ecc_uncorrectable[0]) + 17'(ecc_uncorrectable[1]);

  // Link-ECC counts
  always_ff @(posedge clk_h) begin
    if (!rst_h_n || clear_q) begin
      ecc_corr_count <= '0;
      ecc_uncorr_count <= '0;
    end else begin
      ecc_corr_count <= corr_sum[16] ? 16'hFFFF : corr_sum[15:0];
      ecc_uncorr_count <= uncorr_sum[16] ? 16'hFFFF : uncorr_sum[15:0];
    end
  end

  // Underrun flag
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n || clear_q) begin
      underrun_flag <= 1'b0;
    end else if (underrun) begin
      underrun_flag <= 1'b1;
    end
  end

endmodule
