// Gearbox 1: FIFO output words into clk_h pairs. The word of an even clk_phy edge is held for
// one cycle and joins the next word in the pair register at the following clk_h edge, so the
// pair holds slots 0 and 1 after clk_h edges between clk_q edges and slots 2 and 3 after clk_h
// edges that coincide with clk_q edges. Each half keeps its own valid bit.
module rd_gearbox_h #(
  parameter int WORD_BITS = 80
) (
  input  logic clk_phy,
  input  logic rst_phy_n,
  input  logic odd_phase,
  input  logic [WORD_BITS-1:0] word,
  input  logic word_valid,

  input  logic clk_h,
  input  logic rst_h_n,
  output logic [2*WORD_BITS-1:0] pair,
  output logic [1:0] pair_valid
);

  logic [WORD_BITS-1:0] held_word;
  logic held_valid;

  // Even slot held on clk_phy
  // odd_phase is bit 0 of the phase of the cycle ending at this edge, so 0 means the output
  // word was loaded at an even edge.
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      held_word <= '0;
      held_valid <= 1'b0;
    end else if (!odd_phase) begin
      held_word <= word;
      held_valid <= word_valid;
    end
  end

  // Pair register
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      pair <= '0;
      pair_valid <= 2'b00;
    end else begin
      pair <= {word, held_word};
      pair_valid <= {word_valid, held_valid};
    end
  end

endmodule
