// Turns the per-phase read enables of a DFI word into one FIFO read request per clk_phy edge.
// The four enable bits are serialised one per clk_phy cycle and each bit is written into a
// delay line at the tap cfg_rd_lat, so it leaves the line at the chosen latency. An enable
// at phase p of the word the lane sees from clk_q edge E makes read_request high in the
// cycle before edge E + 4 + p + cfg_rd_lat, which is the edge that loads the FIFO output.
module rd_schedule (
  input  logic clk_phy,
  input  logic rst_phy_n,
  input  logic [1:0] phy_phase,
  input  logic [3:0] dfi_rddata_en,
  input  logic [5:0] cfg_rd_lat,
  input  logic cfg_rd_drain,
  output logic read_request,
  output logic drain
);

  logic [3:0] enable_sample;
  logic [5:0] latency;
  logic [63:0] tap;
  logic [3:0] serial;
  logic [63:0] line;

  // Inputs into clk_phy
  // The latency is registered before its decoder, so the port path from the top's clk_q
  // register ends at one flop. A change reaches the tap two clk_phy edges after the port.
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      enable_sample <= '0;
      drain <= 1'b0;
      latency <= '0;
      tap <= '0;
    end else begin
      enable_sample <= dfi_rddata_en;
      drain <= cfg_rd_drain;
      latency <= cfg_rd_lat;
      tap <= 64'(1) << latency;
    end
  end

  // Serialise one word of enables
  // phy_phase holds the phase of the cycle that ends at this edge, so 1 marks the second edge
  // after the clk_q edge. The word loaded here starts entering the line at the next edge.
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      serial <= '0;
    end else if (phy_phase == 2'd1) begin
      serial <= drain ? 4'b0000 : enable_sample;
    end else begin
      serial <= serial >> 1;
    end
  end

  // Delay line, written at the tap
  // A change of cfg_rd_lat with reads in flight can merge two requests into one bit, so the
  // latency is only changed while the lane has no reads outstanding.
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      line <= '0;
    end else begin
      line <= (line >> 1) | (tap & {64{serial[0]}});
    end
  end

  assign read_request = line[0];

endmodule
