// Shift bench for the stitched netlists: test_mode and scan_en high, a pseudo-random stream
// into every scan_in at once, and per cycle the applied scan_in and the sampled scan_out in
// the trace (+trace=FILE)
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic scan_clk = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [63:0] stream = 64'h9e37_79b9_7f4a_7c15;
  string trace_path;
  int trace;

  // Level under test
  // The top muxes scan_clk onto every tree in test mode. The lane gets it on its three clock
  // pins, as the top's divider sets pass it, and its own mux must put clk_phy on the strobe
  // domain, so rdqs_div stays low.
`ifdef SCAN_TOP
  lobsterpot_phy dut (
    .clk_phy(1'b0),
    .scan_clk(scan_clk),
    .pclk(1'b0),
    .clk_rst_n(reset_n),
    .rst_n(reset_n),
    .presetn(reset_n),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  byte_lane dut (
    .clk_phy(scan_clk),
    .clk_h(scan_clk),
    .clk_q(scan_clk),
    .rdqs_div(1'b0),
    .rst_n(reset_n),
    .clk_rst_n(reset_n),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift at 100 MHz
  // scan_in changes with the clock low and scan_out is sampled 1 ns before the rising edge,
  // after a lockup latch at the end of a chain has opened.
  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "no +trace=FILE");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_path);
    end

    #20 reset_n = 1'b1;
    #20;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      stream = stream ^ (stream << 13);
      stream = stream ^ (stream >> 7);
      stream = stream ^ (stream << 17);
      scan_in = stream[CHAINS-1:0];
      #4 $fwrite(trace, "%b %b\n", scan_in, scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    $fwrite(trace, "done\n");
    $fclose(trace);
    $finish;
  end

endmodule
