// Fine write delay and the TX output registers. The half's tag gives a delay of 0 to 3 whole
// clk_phy cycles, applied by writing the half into the wait stage that many cycles from the
// output, and then a shift of 0 to 7 beats. Beats shifted past the end of the word are kept
// and sent at the start of the next word.
module wr_fine_delay
  import lp_pkg::*;
(
  input  logic clk_phy,
  input  logic rst_phy_n,

  input  logic [63:0] half_dq,
  input  logic [7:0] half_dmi,
  input  logic [7:0] half_par,
  input  logic half_valid,
  input  logic [4:0] half_tag,
  input  logic [4:0] cfg_delay_steps,

  output logic [63:0] tx_dq,
  output logic [7:0] tx_dmi,
  output logic [7:0] tx_par,
  output logic tx_oe,
  output logic [4:0] tx_dly,
  output logic busy
);

  localparam int STAGES = 4;
  localparam int BEAT_BITS = 10;

  logic [1:0] half_cycles;
  logic [2:0] half_shift;
  logic [BEATS-1:0][BEAT_BITS-1:0] half_beats;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][2:0] stage_shift;
  logic [STAGES-1:0][BEATS-1:0][BEAT_BITS-1:0] stage_beats;

  logic [STAGES-1:0] above_valid;
  logic [STAGES-1:0][2:0] above_shift;
  logic [STAGES-1:0][BEATS-1:0][BEAT_BITS-1:0] above_beats;

  logic [BEATS-1:0][BEAT_BITS-1:0] output_beats;
  logic [2*BEATS-1:0][BEAT_BITS-1:0] spread;

  logic carry_valid;
  logic [BEATS-1:0][BEAT_BITS-1:0] carry_beats;
  logic [BEATS-1:0][BEAT_BITS-1:0] tx_beats;

  assign half_cycles = half_tag[4:3];
  assign half_shift = half_tag[2:0];

  // Beats of the incoming half
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_half_beat
    assign half_beats[beat] = {half_par[beat], half_dmi[beat], half_dq[8*beat +: 8]};
  end

  // Whole-cycle wait stages
  // Stage s is s cycles ahead of the output stage 0. A half is written straight into its
  // stage and moves one stage down per cycle.
  assign above_valid = {1'b0, stage_valid[STAGES-1:1]};
  assign above_shift = {3'd0, stage_shift[STAGES-1:1]};
  assign above_beats = {{BEATS*BEAT_BITS{1'b0}}, stage_beats[STAGES-1:1]};

  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      stage_valid <= '0;
      stage_shift <= '0;
    end else begin
      for (int stage = 0; stage < STAGES; stage++) begin
        if (half_valid && half_cycles == 2'(stage)) begin
          stage_valid[stage] <= 1'b1;
          stage_shift[stage] <= half_shift;
        end else begin
          stage_valid[stage] <= above_valid[stage];
          stage_shift[stage] <= above_shift[stage];
        end
      end
    end
  end

  always_ff @(posedge clk_phy) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      if (half_valid && half_cycles == 2'(stage)) begin
        stage_beats[stage] <= half_beats;
      end else begin
        stage_beats[stage] <= above_beats[stage];
      end
    end
  end

  // Output stage data
  // The data is gated with its valid bit, because a reset in mid-traffic clears the valid
  // bits but leaves the data to move down to stage 0.
  assign output_beats = stage_valid[0] ? stage_beats[0] : '0;

  // Beat shift over two words
  always_comb begin
    spread = {{BEATS*BEAT_BITS{1'b0}}, output_beats};
    if (stage_shift[0][0]) begin
      spread = spread << BEAT_BITS;
    end
    if (stage_shift[0][1]) begin
      spread = spread << (2 * BEAT_BITS);
    end
    if (stage_shift[0][2]) begin
      spread = spread << (4 * BEAT_BITS);
    end
  end

  // TX output registers
  always_ff @(posedge clk_phy) begin
    if (!rst_phy_n) begin
      tx_beats <= '0;
      tx_oe <= 1'b0;
      tx_dly <= '0;
      carry_beats <= '0;
      carry_valid <= 1'b0;
    end else begin
      tx_beats <= spread[BEATS-1:0] | carry_beats;
      tx_oe <= stage_valid[0] | carry_valid;
      tx_dly <= cfg_delay_steps;
      carry_beats <= spread[2*BEATS-1:BEATS];
      carry_valid <= stage_valid[0] && stage_shift[0] != 3'd0;
    end
  end

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_tx_beat
    assign tx_dq[8*beat +: 8] = tx_beats[beat][7:0];
    assign tx_dmi[beat] = tx_beats[beat][8];
    assign tx_par[beat] = tx_beats[beat][9];
  end

  assign busy = (|stage_valid) | carry_valid | tx_oe;

endmodule
