// Write burst stage: codes both halves of a clk_h pair and adds the link-ECC check bits. Each
// half is coded on its own (raw, DBI or data copy) and the check bits are then taken over the
// coded DQ and DMI. Training sends the halves raw without check bits. The coding settings
// arrive with the pair, as sampled when its word entered the lane.
module wr_burst_stage
  import lp_pkg::*;
(
  input  logic clk_h,
  input  logic rst_h_n,

  input  logic [127:0] pair_data,
  input  logic [15:0] pair_mask,
  input  logic [1:0] pair_valid,
  input  logic [4:0] pair_tag,
  input  logic [3:0] pair_coding,

  output logic [127:0] coded_dq,
  output logic [15:0] coded_dmi,
  output logic [15:0] coded_par,
  output logic [1:0] coded_valid,
  output logic [4:0] coded_tag,
  output logic busy
);

  logic [127:0] in_data;
  logic [15:0] in_mask;
  logic [1:0] in_valid;
  logic [4:0] in_tag;
  logic in_train;
  logic in_ecc_en;
  logic [1:0] in_code;

  logic [1:0] mode;
  logic ecc_on;
  logic [127:0] next_dq;
  logic [15:0] next_dmi;
  logic [15:0] next_par;
  logic [2*ECC_DATA-1:0] check_data;
  logic [2*ECC_CHECK-1:0] terms [ECC_DATA];
  logic [2*ECC_CHECK-1:0] check;

  // Input register
  // The pair is registered once more after the gearbox, so the coding logic has only clk_h
  // paths and the write path comes out at its fixed latency.
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      in_valid <= '0;
      in_tag <= '0;
      in_train <= 1'b0;
      in_ecc_en <= 1'b0;
      in_code <= CODE_RAW;
    end else begin
      in_valid <= pair_valid;
      in_tag <= pair_tag;
      in_train <= pair_coding[3];
      in_ecc_en <= pair_coding[2];
      in_code <= pair_coding[1:0];
    end
  end

  always_ff @(posedge clk_h) begin
    in_data <= pair_data;
    in_mask <= pair_mask;
  end

  // Mode, training bypass
  assign mode = in_train ? CODE_RAW : in_code;
  assign ecc_on = in_ecc_en && !in_train;

  // Coding and check bits per half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [63:0] data;
      logic [7:0] mask;
      logic [63:0] dq;
      logic [7:0] dmi;
      logic copyable;

      data = in_data[64*half +: 64];
      mask = in_mask[8*half +: 8];

      copyable = 1'b1;
      for (int beat = 0; beat < BEATS; beat++) begin
        copyable = copyable & ((&data[8*beat +: 8]) | ~(|data[8*beat +: 8]));
      end

      case (mode)
        CODE_DBI: begin
          for (int beat = 0; beat < BEATS; beat++) begin
            dmi[beat] = ones8(data[8*beat +: 8]) > 4;
            dq[8*beat +: 8] = data[8*beat +: 8] ^ {8{dmi[beat]}};
          end
        end
        CODE_COPY: begin
          if (copyable) begin
            for (int beat = 0; beat < BEATS; beat++) begin
              dq[8*beat +: 8] = {7'd0, data[8*beat]};
            end
            dmi = 8'hFF;
          end else begin
            dq = data;
            dmi = 8'h00;
          end
        end
        default: begin
          dq = data;
          dmi = mask;
        end
      endcase

      next_dq[64*half +: 64] = dq;
      next_dmi[8*half +: 8] = dmi;
      check_data[ECC_DATA*half +: ECC_DATA] = {dmi, dq};
    end
  end

  // Check bit terms of both halves
  for (genvar data_index = 0; data_index < ECC_DATA; data_index++) begin : g_column
    localparam logic [ECC_CHECK-1:0] COLUMN = ecc_column(data_index);

    assign terms[data_index] = {COLUMN & {ECC_CHECK{check_data[ECC_DATA + data_index]}},
                                COLUMN & {ECC_CHECK{check_data[data_index]}}};
  end

  always_comb begin
    check = '0;
    for (int data_index = 0; data_index < ECC_DATA; data_index++) begin
      check ^= terms[data_index];
    end
  end

  assign next_par = ecc_on ? check : '0;

  // Output register
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      coded_valid <= '0;
      coded_tag <= '0;
    end else begin
      coded_valid <= in_valid;
      coded_tag <= in_tag;
    end
  end

  always_ff @(posedge clk_h) begin
    coded_dq <= next_dq;
    coded_dmi <= next_dmi;
    coded_par <= next_par;
  end

  assign busy = (|in_valid) | (|coded_valid);

endmodule
