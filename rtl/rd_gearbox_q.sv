// Gearbox 2: two clk_h pairs into one DFI read word. The pair for slots 0 and 1 is held at the
// clk_h edge between clk_q edges, and every clk_q edge loads the held pair with the current
// pair (slots 2 and 3) into the DFI registers, valid bits included, whether or not any half
// is valid.
module rd_gearbox_q
  import lp_pkg::*;
(
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic h_phase,
  input  logic [2*HALF_DQ-1:0] pair_data,
  input  logic [2*BEATS-1:0] pair_dbi,
  input  logic [1:0] pair_valid,

  input  logic clk_q,
  input  logic rst_q_n,
  output logic [DFI_DATA-1:0] dfi_rddata,
  output logic [DFI_MASK-1:0] dfi_rddata_dbi,
  output logic [PHASES-1:0] dfi_rddata_valid
);

  logic [2*HALF_DQ-1:0] held_data;
  logic [2*BEATS-1:0] held_dbi;
  logic [1:0] held_valid;

  // Slots 0 and 1
  // h_phase is that of the clk_h cycle ending at this edge, so 0 marks the edge halfway
  // between clk_q edges.
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      held_data <= '0;
      held_dbi <= '0;
      held_valid <= 2'b00;
    end else if (!h_phase) begin
      held_data <= pair_data;
      held_dbi <= pair_dbi;
      held_valid <= pair_valid;
    end
  end

  // DFI word
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      dfi_rddata <= '0;
      dfi_rddata_dbi <= '0;
      dfi_rddata_valid <= '0;
    end else begin
      dfi_rddata <= {pair_data, held_data};
      dfi_rddata_dbi <= {pair_dbi, held_dbi};
      dfi_rddata_valid <= {pair_valid, held_valid};
    end
  end

endmodule
