// Gearbox 2W: splits each DFI write word into two clk_h pairs, phases 0 and 1 at the first
// clk_h edge after the word appears and phases 2 and 3 at the second.
module wr_gearbox_h (
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic h_phase,

  input  logic [255:0] word_data,
  input  logic [31:0] word_mask,
  input  logic [3:0] word_valid,
  input  logic [4:0] word_tag,
  input  logic [3:0] word_coding,

  output logic [127:0] pair_data,
  output logic [15:0] pair_mask,
  output logic [1:0] pair_valid,
  output logic [4:0] pair_tag,
  output logic [3:0] pair_coding,
  output logic busy
);

  logic [127:0] next_data;
  logic [15:0] next_mask;
  logic [1:0] next_valid;

  // Phase pair of the word
  // h_phase is 0 in the clk_h cycle that begins at a clk_q edge, so a register loading at
  // the end of that cycle takes phases 0 and 1.
  always_comb begin
    if (h_phase) begin
      next_data = word_data[255:128];
      next_mask = word_mask[31:16];
      next_valid = word_valid[3:2];
    end else begin
      next_data = word_data[127:0];
      next_mask = word_mask[15:0];
      next_valid = word_valid[1:0];
    end
  end

  // Pair register
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      pair_valid <= '0;
      pair_tag <= '0;
      pair_coding <= '0;
    end else begin
      pair_valid <= next_valid;
      pair_tag <= word_tag;
      pair_coding <= word_coding;
    end
  end

  // Data loads only with a valid half, to keep the idle path quiet
  always_ff @(posedge clk_h) begin
    for (int half = 0; half < 2; half++) begin
      if (next_valid[half]) begin
        pair_data[64*half +: 64] <= next_data[64*half +: 64];
        pair_mask[8*half +: 8] <= next_mask[8*half +: 8];
      end
    end
  end

  assign busy = |pair_valid;

endmodule
