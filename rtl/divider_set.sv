// One divider set: clk_phy, clk_h and clk_q of a lane or of the shared logic through identical
// clock gates on one trunk tap. A two-bit counter opens the clk_h gate every second edge and
// the clk_q gate every fourth. Every set clears its counter from the same synchronised
// clk_rst_n through the same number of flops, so all sets count in step.
module divider_set #(
  parameter int CLEAR_STAGES = 3,
  parameter bit DFI_GATE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  output logic clk_phy,
  output logic clk_h,
  output logic clk_q,
  output logic clk_dfi
);

  logic [CLEAR_STAGES-1:0] clear_pipe;
  logic counter_clear_n;
  logic [1:0] count;
  logic enable_phy;
  logic enable_h;
  logic enable_q;

  // Clear pipeline along the trunk
  always_ff @(posedge clk) begin
    clear_pipe[0] <= clear_n;
    for (int stage = 1; stage < CLEAR_STAGES; stage++) begin
      clear_pipe[stage] <= clear_pipe[stage-1];
    end
  end

  assign counter_clear_n = clear_pipe[CLEAR_STAGES-1];

  // Counter and gate enables
  // The always-on enable loads !test_mode rather than a constant, because synthesis removes a
  // register with a constant input and the gate would then see a tie. In test mode the test
  // enable passes every edge anyway.
  always_ff @(posedge clk) begin
    if (!counter_clear_n) begin
      count <= 2'd0;
      enable_phy <= 1'b1;
      enable_h <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      count <= count + 2'd1;
      enable_phy <= !test_mode;
      enable_h <= count[0];
      enable_q <= (count == 2'd3);
    end
  end

  // Gates
  clock_gate u_gate_phy (
    .clk(clk),
    .enable(enable_phy),
    .test_enable(test_mode),
    .gated_clk(clk_phy)
  );

  clock_gate u_gate_h (
    .clk(clk),
    .enable(enable_h),
    .test_enable(test_mode),
    .gated_clk(clk_h)
  );

  clock_gate u_gate_q (
    .clk(clk),
    .enable(enable_q),
    .test_enable(test_mode),
    .gated_clk(clk_q)
  );

  // Forwarded DFI clock
  if (DFI_GATE) begin : g_dfi
    clock_gate u_gate_dfi (
      .clk(clk),
      .enable(enable_q),
      .test_enable(test_mode),
      .gated_clk(clk_dfi)
    );
  end else begin : g_no_dfi
    assign clk_dfi = 1'b0;
  end

endmodule
