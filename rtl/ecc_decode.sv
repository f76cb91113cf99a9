// Link-ECC syndrome and single-error correction of one half (Hsiao 80,72)
module ecc_decode
  import lp_pkg::*;
(
  input  logic [ECC_DATA-1:0] data,
  input  logic [ECC_CHECK-1:0] check,
  output logic [ECC_DATA-1:0] data_out,
  output logic corrected,
  output logic uncorrectable
);

  logic [ECC_CHECK-1:0] terms [ECC_DATA];
  logic [ECC_CHECK-1:0] syndrome;
  logic [ECC_DATA-1:0] flip;
  logic check_bit_error;

  // Column terms and data bit matches
  for (genvar data_index = 0; data_index < ECC_DATA; data_index++) begin : g_column
    localparam logic [ECC_CHECK-1:0] COLUMN = ecc_column(data_index);

    assign terms[data_index] = COLUMN & {ECC_CHECK{data[data_index]}};
    assign flip[data_index] = (syndrome == COLUMN);
  end

  // Syndrome
  always_comb begin
    syndrome = check;
    for (int data_index = 0; data_index < ECC_DATA; data_index++) begin
      syndrome ^= terms[data_index];
    end
  end

  // Single set bit: error in a check bit
  always_comb begin
    check_bit_error = 1'b0;
    for (int check_index = 0; check_index < ECC_CHECK; check_index++) begin
      check_bit_error |= (syndrome == ECC_CHECK'(1 << check_index));
    end
  end

  // Correction and class
  assign data_out = data ^ flip;
  assign corrected = (|flip) || check_bit_error;
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
