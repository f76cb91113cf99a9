// Galois LFSR x^32 + x^22 + x^2 + x + 1, four steps per clock; burst holds the next four states
module lfsr32 (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [31:0] seed,
  input  logic advance,
  output logic [127:0] burst
);

  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] start;
  logic [31:0] state [5];

  // A zero seed would lock the register, so it is replaced by 1
  always_comb begin
    if (load) begin
      start = (seed == 32'd0) ? 32'd1 : seed;
    end else begin
      start = burst[127:96];
    end

    state[0] = start;
    for (int step = 1; step < 5; step++) begin
      state[step] = (state[step-1] >> 1) ^ (state[step-1][0] ? TAPS : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst <= '0;
    end else if (load || advance) begin
      burst <= {state[4], state[3], state[2], state[1]};
    end
  end

endmodule
