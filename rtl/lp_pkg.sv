// Shared widths and the link-ECC code
package lp_pkg;

  localparam int BEATS = 8;
  localparam int HALF_DQ = 64;
  localparam int HALF_BITS = 80;
  localparam int ECC_DATA = 72;
  localparam int ECC_CHECK = 8;
  localparam int DFI_DATA = 256;
  localparam int DFI_MASK = 32;
  localparam int PHASES = 4;
  localparam int WR_DLY_BITS = 13;
  localparam int RD_LAT_BITS = 6;
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_PORTS = TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS;

  // Coding modes of RD_CODE and WR_CODE
  localparam logic [1:0] CODE_RAW = 2'd0;
  localparam logic [1:0] CODE_DBI = 2'd1;
  localparam logic [1:0] CODE_COPY = 2'd2;

  function automatic int ones8(input logic [7:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // Column of data bit i in the Hsiao (80,72) check matrix: the weight-3 bytes in
  // ascending order for bits 0 to 55, then the first sixteen weight-5 bytes.
  function automatic logic [7:0] ecc_column(input int data_index);
    int seen;
    logic [7:0] column;
    seen = 0;
    column = '0;
    for (int value = 0; value < 256; value++) begin
      if (ones8(8'(value)) == 3) begin
        if (seen == data_index) begin
          column = 8'(value);
        end
        seen++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (ones8(8'(value)) == 5) begin
        if (seen == data_index) begin
          column = 8'(value);
        end
        seen++;
      end
    end
    return column;
  endfunction

endpackage
