// Finds the DFI phase of each clk_phy and clk_h cycle. A toggle register on clk_q is sampled
// twice by each faster clock; the cycle in which the two samples differ is phase 1 (clk_phy)
// or the second half (clk_h). These are ordinary synchronous paths, since all three clocks come
// from one divider set.
module phase_track (
  input  logic clk_phy,
  input  logic clk_h,
  input  logic clk_q,
  input  logic rst_phy_n,
  input  logic rst_h_n,
  input  logic rst_q_n,
  output logic [1:0] phy_phase,
  output logic h_phase
);

  logic q_toggle;
  logic [1:0] phy_samples;
  logic [1:0] h_samples;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      q_toggle <= 1'b0;
    end else begin
      q_toggle <= ~q_toggle;
    end
  end

  // clk_phy phase
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      phy_samples <= 2'b00;
      phy_phase <= 2'd0;
    end else begin
      phy_samples <= {phy_samples[0], q_toggle};
      if (phy_samples[1] != phy_samples[0]) begin
        phy_phase <= 2'd2;
      end else begin
        phy_phase <= phy_phase + 2'd1;
      end
    end
  end

  // clk_h half
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      h_samples <= 2'b00;
      h_phase <= 1'b0;
    end else begin
      h_samples <= {h_samples[0], q_toggle};
      if (h_samples[1] != h_samples[0]) begin
        h_phase <= 1'b0;
      end else begin
        h_phase <= ~h_phase;
      end
    end
  end

endmodule
