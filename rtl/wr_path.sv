// Lane write path from the DFI write word to the TX output registers. The coarse delay runs on
// clk_q, coding and check bits on clk_h, and the fine delay on clk_phy. A half in phase p of
// the word that the lane sees from clk_q edge E starts at beat 8 * (E + 12 + p) + D of the TX
// output, with edges counted in clk_phy cycles and D the write delay in beats.
module wr_path (
  input  logic clk_q,
  input  logic rst_q_n,
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic h_phase,
  input  logic clk_phy,
  input  logic rst_phy_n,
  input  logic [1:0] phy_phase,

  input  logic [255:0] dfi_wrdata,
  input  logic [31:0] dfi_wrdata_mask,
  input  logic [3:0] dfi_wrdata_en,
  input  logic [12:0] cfg_wr_dly,
  input  logic cfg_ecc_en,
  input  logic [1:0] cfg_wr_code,
  input  logic cfg_train,

  output logic [63:0] tx_dq,
  output logic [7:0] tx_dmi,
  output logic [7:0] tx_par,
  output logic tx_oe,
  output logic [4:0] tx_dly,
  output logic wr_busy
);

  logic [255:0] word_data;
  logic [31:0] word_mask;
  logic [3:0] word_valid;
  logic [4:0] word_tag;
  logic [3:0] word_coding;
  logic coarse_busy;

  logic [127:0] pair_data;
  logic [15:0] pair_mask;
  logic [1:0] pair_valid;
  logic [4:0] pair_tag;
  logic [3:0] pair_coding;
  logic gearbox_h_busy;

  logic [127:0] coded_dq;
  logic [15:0] coded_dmi;
  logic [15:0] coded_par;
  logic [1:0] coded_valid;
  logic [4:0] coded_tag;
  logic burst_busy;

  logic [63:0] half_dq;
  logic [7:0] half_dmi;
  logic [7:0] half_par;
  logic half_valid;
  logic [4:0] half_tag;

  logic fine_busy;
  logic path_busy;
  logic [12:0] delay;

  // Delay in force
  // A new delay is taken only while the path is empty and no word arrives, so a change never
  // lets a word land on one still in flight.
  assign path_busy = (|dfi_wrdata_en) | coarse_busy | gearbox_h_busy | burst_busy | fine_busy;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n || !path_busy) begin
      delay <= cfg_wr_dly;
    end
  end

  // Coarse delay, clk_q
  wr_coarse_delay u_coarse_delay (
    .clk_q(clk_q),
    .rst_q_n(rst_q_n),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_wrdata_en(dfi_wrdata_en),
    .cfg_delay_beats(delay[12:5]),
    .cfg_coding({cfg_train, cfg_ecc_en, cfg_wr_code}),
    .word_data(word_data),
    .word_mask(word_mask),
    .word_valid(word_valid),
    .word_tag(word_tag),
    .word_coding(word_coding),
    .busy(coarse_busy)
  );

  // Gearbox 2W, clk_q to clk_h
  wr_gearbox_h u_gearbox_h (
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .h_phase(h_phase),
    .word_data(word_data),
    .word_mask(word_mask),
    .word_valid(word_valid),
    .word_tag(word_tag),
    .word_coding(word_coding),
    .pair_data(pair_data),
    .pair_mask(pair_mask),
    .pair_valid(pair_valid),
    .pair_tag(pair_tag),
    .pair_coding(pair_coding),
    .busy(gearbox_h_busy)
  );

  // Coding and link-ECC encode, clk_h
  wr_burst_stage u_burst_stage (
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .pair_data(pair_data),
    .pair_mask(pair_mask),
    .pair_valid(pair_valid),
    .pair_tag(pair_tag),
    .pair_coding(pair_coding),
    .coded_dq(coded_dq),
    .coded_dmi(coded_dmi),
    .coded_par(coded_par),
    .coded_valid(coded_valid),
    .coded_tag(coded_tag),
    .busy(burst_busy)
  );

  // Gearbox 1W, clk_h to clk_phy
  wr_gearbox_phy u_gearbox_phy (
    .phy_phase(phy_phase),
    .coded_dq(coded_dq),
    .coded_dmi(coded_dmi),
    .coded_par(coded_par),
    .coded_valid(coded_valid),
    .coded_tag(coded_tag),
    .half_dq(half_dq),
    .half_dmi(half_dmi),
    .half_par(half_par),
    .half_valid(half_valid),
    .half_tag(half_tag)
  );

  // Fine delay and TX registers, clk_phy
  wr_fine_delay u_fine_delay (
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .half_dq(half_dq),
    .half_dmi(half_dmi),
    .half_par(half_par),
    .half_valid(half_valid),
    .half_tag(half_tag),
    .cfg_delay_steps(delay[4:0]),
    .tx_dq(tx_dq),
    .tx_dmi(tx_dmi),
    .tx_par(tx_par),
    .tx_oe(tx_oe),
    .tx_dly(tx_dly),
    .busy(fine_busy)
  );

  // Write path busy
  // The enables at the lane input are included, so the flag rises at the edge where the word
  // is registered. Every stage holds a half until the next one has taken it, so no half is
  // missed between clk_q edges.
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      wr_busy <= 1'b0;
    end else begin
      wr_busy <= path_busy;
    end
  end

endmodule
