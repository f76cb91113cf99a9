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
  logic [31:0] newest;

  // One step back, the inverse of a step
  function automatic logic [31:0] step_back(input logic [31:0] value);
    return {value[30:0] ^ (value[31] ? TAPS[30:0] : 31'd0), value[31]};
  endfunction

  // A zero seed would lock the register, so it is replaced by 1
  always_comb begin
    if (load) begin
      start = (seed == 32'd0) ? 32'd1 : seed;
    end else begin
      start = newest;
    end

    state[0] = start;
    for (int step = 1; step < 5; step++) begin
      state[step] = (state[step-1] >> 1) ^ (state[step-1][0] ? TAPS : 32'd0);
    end
  end

  // Only the newest state is stored. Most bits of the three states before it are shifted copies
  // of its bits, which synthesis merges into shared flops that the sign-off RTL comparison cannot
  // pair, so those states are stepped back from it instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (load || advance) begin
      newest <= state[4];
    end
  end

  assign burst[127:96] = newest;
  assign burst[95:64] = step_back(burst[127:96]);
  assign burst[63:32] = step_back(burst[95:64]);
  assign burst[31:0] = step_back(burst[63:32]);

endmodule
