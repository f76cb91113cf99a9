// Read burst stage on clk_h. Both halves of the pair register go through link-ECC correction
// and then DBI or data-copy decode in one clk_h cycle, into the output registers. The pair
// register of gearbox 1 is the input register, since the latency leaves no room for another.
// Training bypasses both steps, and error events are raised only for valid halves.
module rd_burst_stage
  import lp_pkg::*;
(
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic [2*HALF_BITS-1:0] pair,
  input  logic [1:0] pair_valid,
  input  logic cfg_ecc_en,
  input  logic [1:0] cfg_rd_code,
  input  logic cfg_train,
  output logic [2*HALF_DQ-1:0] data,
  output logic [2*BEATS-1:0] dbi,
  output logic [1:0] valid,
  output logic [1:0] ecc_corrected,
  output logic [1:0] ecc_uncorrectable
);

  logic ecc_enable;
  logic [1:0] code;

  // Configuration into clk_h
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      ecc_enable <= 1'b0;
      code <= CODE_RAW;
    end else begin
      ecc_enable <= cfg_ecc_en && !cfg_train;
      code <= cfg_train ? CODE_RAW : cfg_rd_code;
    end
  end

  // Per half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [HALF_DQ-1:0] received_dq;
    logic [BEATS-1:0] received_dmi;
    logic [ECC_CHECK-1:0] received_par;
    logic [ECC_DATA-1:0] fixed;
    logic fixed_corrected;
    logic fixed_uncorrectable;
    logic [HALF_DQ-1:0] dq;
    logic [BEATS-1:0] dmi;
    logic [HALF_DQ-1:0] decoded;
    logic [HALF_DQ-1:0] data_reg;
    logic [BEATS-1:0] dbi_reg;
    logic valid_reg;
    logic corrected_reg;
    logic uncorrectable_reg;

    assign received_dq = pair[half*HALF_BITS +: HALF_DQ];
    assign received_dmi = pair[half*HALF_BITS + HALF_DQ +: BEATS];
    assign received_par = pair[half*HALF_BITS + HALF_DQ + BEATS +: ECC_CHECK];

    // Link-ECC
    ecc_decode u_ecc (
      .data({received_dmi, received_dq}),
      .check(received_par),
      .data_out(fixed),
      .corrected(fixed_corrected),
      .uncorrectable(fixed_uncorrectable)
    );

    assign dq = ecc_enable ? fixed[HALF_DQ-1:0] : received_dq;
    assign dmi = ecc_enable ? fixed[ECC_DATA-1:HALF_DQ] : received_dmi;

    // DBI and data-copy decode
    always_comb begin
      decoded = dq;
      if (code == CODE_DBI) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          decoded[8*beat +: 8] = dq[8*beat +: 8] ^ {8{dmi[beat]}};
        end
      end else if (code == CODE_COPY && dmi == 8'hFF) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          decoded[8*beat +: 8] = {8{dq[8*beat]}};
        end
      end
    end

    // Output registers
    always_ff @(posedge clk_h) begin
      if (!rst_h_n) begin
        data_reg <= '0;
        dbi_reg <= '0;
        valid_reg <= 1'b0;
        corrected_reg <= 1'b0;
        uncorrectable_reg <= 1'b0;
      end else begin
        data_reg <= decoded;
        dbi_reg <= dmi;
        valid_reg <= pair_valid[half];
        corrected_reg <= pair_valid[half] && ecc_enable && fixed_corrected;
        uncorrectable_reg <= pair_valid[half] && ecc_enable && fixed_uncorrectable;
      end
    end

    assign data[half*HALF_DQ +: HALF_DQ] = data_reg;
    assign dbi[half*BEATS +: BEATS] = dbi_reg;
    assign valid[half] = valid_reg;
    assign ecc_corrected[half] = corrected_reg;
    assign ecc_uncorrectable[half] = uncorrectable_reg;
  end

endmodule
