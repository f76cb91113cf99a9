// Lane read path: capture FIFO, read schedule, gearbox 1, burst stage and gearbox 2. A half
// read from the FIFO at clk_phy edge R reaches the dfi_rddata registers at clk_q edge
// 4*floor(R/4) + 8, in phase slot R mod 4, so every half keeps the same latency.
module rd_path
  import lp_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic rdqs_clk,
  input  logic rdqs_rst_n,
  input  logic rst_fifo_n,
  input  logic [63:0] rx_dq,
  input  logic [7:0] rx_dmi,
  input  logic [7:0] rx_par,
  input  logic rx_valid,

  input  logic clk_phy,
  input  logic rst_phy_n,
  input  logic [1:0] phy_phase,
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic h_phase,
  input  logic clk_q,
  input  logic rst_q_n,

  input  logic [3:0] dfi_rddata_en,
  input  logic [5:0] cfg_rd_lat,
  input  logic cfg_rd_drain,
  input  logic cfg_ecc_en,
  input  logic [1:0] cfg_rd_code,
  input  logic cfg_train,

  output logic [255:0] dfi_rddata,
  output logic [31:0] dfi_rddata_dbi,
  output logic [3:0] dfi_rddata_valid,
  output logic [1:0] ecc_corrected,
  output logic [1:0] ecc_uncorrectable,
  output logic underrun
);

  logic read_request;
  logic drain;
  logic fifo_drain;
  logic [HALF_BITS-1:0] fifo_word;
  logic fifo_valid;
  logic [2*HALF_BITS-1:0] pair;
  logic [1:0] pair_valid;
  logic [2*HALF_DQ-1:0] burst_data;
  logic [2*BEATS-1:0] burst_dbi;
  logic [1:0] burst_valid;

  // Read schedule
  rd_schedule u_schedule (
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .phy_phase(phy_phase),
    .dfi_rddata_en(dfi_rddata_en),
    .cfg_rd_lat(cfg_rd_lat),
    .cfg_rd_drain(cfg_rd_drain),
    .read_request(read_request),
    .drain(drain)
  );

  // Capture FIFO
  // It drains whatever arrives while the core is held, since the strobe may still be running
  assign fifo_drain = drain || !rst_phy_n;

  capture_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WORD_BITS(HALF_BITS)
  ) u_fifo (
    .wr_clk(rdqs_clk),
    .wr_clear_n(rdqs_rst_n),
    .wr_valid(rx_valid),
    .wr_word({rx_par, rx_dmi, rx_dq}),
    .rd_clk(clk_phy),
    .rd_rst_n(rst_fifo_n),
    .read_request(read_request),
    .drain(fifo_drain),
    .rd_word(fifo_word),
    .rd_valid(fifo_valid),
    .underrun(underrun)
  );

  // Gearbox 1
  rd_gearbox_h #(
    .WORD_BITS(HALF_BITS)
  ) u_gearbox_h (
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .odd_phase(phy_phase[0]),
    .word(fifo_word),
    .word_valid(fifo_valid),
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .pair(pair),
    .pair_valid(pair_valid)
  );

  // Link-ECC and decode
  rd_burst_stage u_burst (
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .pair(pair),
    .pair_valid(pair_valid),
    .cfg_ecc_en(cfg_ecc_en),
    .cfg_rd_code(cfg_rd_code),
    .cfg_train(cfg_train),
    .data(burst_data),
    .dbi(burst_dbi),
    .valid(burst_valid),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable)
  );

  // Gearbox 2
  rd_gearbox_q u_gearbox_q (
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .h_phase(h_phase),
    .pair_data(burst_data),
    .pair_dbi(burst_dbi),
    .pair_valid(burst_valid),
    .clk_q(clk_q),
    .rst_q_n(rst_q_n),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_dbi(dfi_rddata_dbi),
    .dfi_rddata_valid(dfi_rddata_valid)
  );

endmodule
