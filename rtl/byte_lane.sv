// Byte-lane partition: capture FIFO and read path south to north, write path north to south.
// The lane receives its three clocks from a divider set in the top and the read strobe from
// the deserializer. In test mode the strobe domain is clocked by clk_phy, so every register
// shifts on the scan clock.
module byte_lane
  import lp_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic clk_phy,
  input  logic clk_h,
  input  logic clk_q,
  input  logic rdqs_div,
  input  logic rst_n,
  input  logic clk_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  input  logic [63:0] rx_dq,
  input  logic [7:0] rx_dmi,
  input  logic [7:0] rx_par,
  input  logic rx_valid,

  output logic [63:0] tx_dq,
  output logic [7:0] tx_dmi,
  output logic [7:0] tx_par,
  output logic tx_oe,
  output logic [4:0] tx_dly,

  input  logic [255:0] dfi_wrdata,
  input  logic [31:0] dfi_wrdata_mask,
  input  logic [3:0] dfi_wrdata_en,
  input  logic [3:0] dfi_rddata_en,
  output logic [255:0] dfi_rddata,
  output logic [31:0] dfi_rddata_dbi,
  output logic [3:0] dfi_rddata_valid,

  input  logic [12:0] cfg_wr_dly,
  input  logic [5:0] cfg_rd_lat,
  input  logic cfg_ecc_en,
  input  logic [1:0] cfg_rd_code,
  input  logic [1:0] cfg_wr_code,
  input  logic cfg_train,
  input  logic cfg_rd_drain,
  input  logic cfg_sts_clear,

  output logic [15:0] sts_ecc_corr,
  output logic [15:0] sts_ecc_uncorr,
  output logic sts_underrun,
  output logic sts_wr_busy
);

  logic rdqs_clk;
  logic core_rst_n;
  logic rst_fifo_n;
  logic rst_phy_n;
  logic rst_h_n;
  logic rst_q_n;
  logic [1:0] phy_phase;
  logic h_phase;
  logic [1:0] ecc_corrected;
  logic [1:0] ecc_uncorrectable;
  logic underrun;

  // Strobe domain clock
  clock_mux u_rdqs_mux (
    .clk_zero(rdqs_div),
    .clk_one(clk_phy),
    .select(test_mode),
    .clk_out(rdqs_clk)
  );

  // Reset synchronisers
  // clk_rst_n stops clk_h and clk_q, so the core reset holds while either is low. The clk_phy
  // synchroniser is released behind the clk_q one, so no clk_phy register runs while the
  // gearboxes are stopped with words in them. The FIFO read side has its own, on rst_n alone.
  assign core_rst_n = rst_n & clk_rst_n;

  reset_sync u_rst_q (
    .clk(clk_q),
    .async_rst_n(core_rst_n),
    .sync_rst_n(rst_q_n)
  );

  reset_sync u_rst_h (
    .clk(clk_h),
    .async_rst_n(core_rst_n),
    .sync_rst_n(rst_h_n)
  );

  reset_sync u_rst_phy (
    .clk(clk_phy),
    .async_rst_n(rst_q_n),
    .sync_rst_n(rst_phy_n)
  );

  reset_sync u_rst_fifo (
    .clk(clk_phy),
    .async_rst_n(rst_n),
    .sync_rst_n(rst_fifo_n)
  );

  // Phase of clk_phy and clk_h within a DFI cycle
  phase_track u_phase (
    .clk_phy(clk_phy),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .rst_phy_n(rst_phy_n),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .phy_phase(phy_phase),
    .h_phase(h_phase)
  );

  // Read path
  rd_path #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_rd_path (
    .rdqs_clk(rdqs_clk),
    .rdqs_rst_n(rst_n),
    .rst_fifo_n(rst_fifo_n),
    .rx_dq(rx_dq),
    .rx_dmi(rx_dmi),
    .rx_par(rx_par),
    .rx_valid(rx_valid),
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .phy_phase(phy_phase),
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .h_phase(h_phase),
    .clk_q(clk_q),
    .rst_q_n(rst_q_n),
    .dfi_rddata_en(dfi_rddata_en),
    .cfg_rd_lat(cfg_rd_lat),
    .cfg_rd_drain(cfg_rd_drain),
    .cfg_ecc_en(cfg_ecc_en),
    .cfg_rd_code(cfg_rd_code),
    .cfg_train(cfg_train),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_dbi(dfi_rddata_dbi),
    .dfi_rddata_valid(dfi_rddata_valid),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .underrun(underrun)
  );

  // Write path
  wr_path u_wr_path (
    .clk_q(clk_q),
    .rst_q_n(rst_q_n),
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .h_phase(h_phase),
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .phy_phase(phy_phase),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_wrdata_en(dfi_wrdata_en),
    .cfg_wr_dly(cfg_wr_dly),
    .cfg_ecc_en(cfg_ecc_en),
    .cfg_wr_code(cfg_wr_code),
    .cfg_train(cfg_train),
    .tx_dq(tx_dq),
    .tx_dmi(tx_dmi),
    .tx_par(tx_par),
    .tx_oe(tx_oe),
    .tx_dly(tx_dly),
    .wr_busy(sts_wr_busy)
  );

  // Status counters
  lane_status u_status (
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .clk_q(clk_q),
    .rst_q_n(rst_q_n),
    .clear(cfg_sts_clear),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .underrun(underrun),
    .ecc_corr_count(sts_ecc_corr),
    .ecc_uncorr_count(sts_ecc_uncorr),
    .underrun_flag(sts_underrun)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
