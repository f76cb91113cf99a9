// Four-state reset check: no control output of the top is X or Z once reset has acted
`timescale 1ns / 1fs

module four_state_tb;

  localparam real PERIOD = 0.9375;

  logic clk_phy = 1'b0;
  logic pclk = 1'b0;
  logic clk_rst_n;
  logic rst_n;
  logic presetn;
  logic checking = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [3:0] wrdata_en_l0 = '0;
  logic [3:0] tx_oe;
  logic [3:0][3:0] rddata_valid;
  logic [1:0] phyupd_req;
  logic [1:0] osc_req;
  logic dfi_init_complete;

  // Holding the shared clk_q reset synchroniser released keeps that domain out of reset, which
  // must make the check fail
`ifdef NO_SHARED_Q_RESET
  initial force dut.u_clock_reset.u_rst_shared_q.stage2 = 1'b1;
`endif

  lobsterpot_phy dut (
    .clk_phy(clk_phy),
    .clk_rst_n(clk_rst_n),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .tx_dq_l0(), .tx_dmi_l0(), .tx_par_l0(), .tx_oe_l0(tx_oe[0]), .tx_dly_l0(),
    .rx_dq_l0('0), .rx_dmi_l0('0), .rx_par_l0('0), .rx_valid_l0(1'b0), .rdqs_div0(1'b0),
    .tx_dq_l1(), .tx_dmi_l1(), .tx_par_l1(), .tx_oe_l1(tx_oe[1]), .tx_dly_l1(),
    .rx_dq_l1('0), .rx_dmi_l1('0), .rx_par_l1('0), .rx_valid_l1(1'b0), .rdqs_div1(1'b0),
    .tx_dq_l2(), .tx_dmi_l2(), .tx_par_l2(), .tx_oe_l2(tx_oe[2]), .tx_dly_l2(),
    .rx_dq_l2('0), .rx_dmi_l2('0), .rx_par_l2('0), .rx_valid_l2(1'b0), .rdqs_div2(1'b0),
    .tx_dq_l3(), .tx_dmi_l3(), .tx_par_l3(), .tx_oe_l3(tx_oe[3]), .tx_dly_l3(),
    .rx_dq_l3('0), .rx_dmi_l3('0), .rx_par_l3('0), .rx_valid_l3(1'b0), .rdqs_div3(1'b0),
    .dfi_wrdata_l0({8{32'h5A5A_0FF0}}), .dfi_wrdata_mask_l0('0), .dfi_wrdata_en_l0(wrdata_en_l0),
    .dfi_rddata_en_l0('0), .dfi_rddata_l0(), .dfi_rddata_dbi_l0(), .dfi_rddata_valid_l0(rddata_valid[0]),
    .dfi_wrdata_l1('0), .dfi_wrdata_mask_l1('0), .dfi_wrdata_en_l1('0), .dfi_rddata_en_l1('0),
    .dfi_rddata_l1(), .dfi_rddata_dbi_l1(), .dfi_rddata_valid_l1(rddata_valid[1]),
    .dfi_wrdata_l2('0), .dfi_wrdata_mask_l2('0), .dfi_wrdata_en_l2('0), .dfi_rddata_en_l2('0),
    .dfi_rddata_l2(), .dfi_rddata_dbi_l2(), .dfi_rddata_valid_l2(rddata_valid[2]),
    .dfi_wrdata_l3('0), .dfi_wrdata_mask_l3('0), .dfi_wrdata_en_l3('0), .dfi_rddata_en_l3('0),
    .dfi_rddata_l3(), .dfi_rddata_dbi_l3(), .dfi_rddata_valid_l3(rddata_valid[3]),
    .dfi_phyupd_req_a(phyupd_req[0]), .dfi_phyupd_ack_a(1'b0), .dfi_phyupd_type_a(),
    .dfi_osc_req_a(osc_req[0]), .dfi_osc_valid_a(1'b0), .dfi_osc_count_a('0),
    .dfi_phyupd_req_b(phyupd_req[1]), .dfi_phyupd_ack_b(1'b0), .dfi_phyupd_type_b(),
    .dfi_osc_req_b(osc_req[1]), .dfi_osc_valid_b(1'b0), .dfi_osc_count_b('0),
    .dfi_init_complete(dfi_init_complete),
    .clk_dfi_a(),
    .clk_dfi_b(),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  always #(PERIOD / 2) clk_phy = !clk_phy;
  always #5 pclk = !pclk;

  // Capture FIFO pointers of every lane
  logic [3:0][5:0] write_gray;
  logic [3:0][5:0] write_gray_sync;
  logic [3:0][5:0] read_gray;
  logic [3:0][15:0] write_select;
  logic [3:0][15:0] read_select;

  assign write_gray[0] = 6'(dut.u_lane0.u_rd_path.u_fifo.write_gray);
  assign write_gray[1] = 6'(dut.u_lane1.u_rd_path.u_fifo.write_gray);
  assign write_gray[2] = 6'(dut.u_lane2.u_rd_path.u_fifo.write_gray);
  assign write_gray[3] = 6'(dut.u_lane3.u_rd_path.u_fifo.write_gray);
  assign write_gray_sync[0] = 6'(dut.u_lane0.u_rd_path.u_fifo.write_gray_sync);
  assign write_gray_sync[1] = 6'(dut.u_lane1.u_rd_path.u_fifo.write_gray_sync);
  assign write_gray_sync[2] = 6'(dut.u_lane2.u_rd_path.u_fifo.write_gray_sync);
  assign write_gray_sync[3] = 6'(dut.u_lane3.u_rd_path.u_fifo.write_gray_sync);
  assign read_gray[0] = 6'(dut.u_lane0.u_rd_path.u_fifo.read_gray);
  assign read_gray[1] = 6'(dut.u_lane1.u_rd_path.u_fifo.read_gray);
  assign read_gray[2] = 6'(dut.u_lane2.u_rd_path.u_fifo.read_gray);
  assign read_gray[3] = 6'(dut.u_lane3.u_rd_path.u_fifo.read_gray);
  assign write_select[0] = 16'(dut.u_lane0.u_rd_path.u_fifo.write_select);
  assign write_select[1] = 16'(dut.u_lane1.u_rd_path.u_fifo.write_select);
  assign write_select[2] = 16'(dut.u_lane2.u_rd_path.u_fifo.write_select);
  assign write_select[3] = 16'(dut.u_lane3.u_rd_path.u_fifo.write_select);
  assign read_select[0] = 16'(dut.u_lane0.u_rd_path.u_fifo.read_select);
  assign read_select[1] = 16'(dut.u_lane1.u_rd_path.u_fifo.read_select);
  assign read_select[2] = 16'(dut.u_lane2.u_rd_path.u_fifo.read_select);
  assign read_select[3] = 16'(dut.u_lane3.u_rd_path.u_fifo.read_select);

  // Checks, on both clocks, from the release of rst_n to the end
  int errors = 0;
  int samples = 0;

  task automatic check(input string name, input logic [63:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %.4f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  task automatic check_all();
    samples++;
    check("tx_oe", 64'(tx_oe));
    check("dfi_rddata_valid", 64'(rddata_valid));
    check("dfi_init_complete", 64'(dfi_init_complete));
    check("dfi_phyupd_req", 64'(phyupd_req));
    check("dfi_osc_req", 64'(osc_req));
    check("apb_pready", 64'(apb_pready));
    check("apb_pslverr", 64'(apb_pslverr));
    for (int lane = 0; lane < 4; lane++) begin
      check($sformatf("lane %0d write pointer", lane), {write_gray[lane], write_select[lane]});
      check($sformatf("lane %0d synchronised write pointer", lane), 64'(write_gray_sync[lane]));
      check($sformatf("lane %0d read pointer", lane), {read_gray[lane], read_select[lane]});
    end
  endtask

  always @(negedge clk_phy) begin
    if (checking) begin
      check_all();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_all();
    end
  end

  realtime init_time;

  always @(posedge dfi_init_complete) init_time = $realtime;

  initial begin
    #5000;
    $display("FAIL four-state reset, no end after 5 us");
    $finish;
  end

  // A write must show on tx_oe_l0
  logic tx_seen = 1'b0;

  always @(posedge dut.u_lane0.clk_phy) begin
    if (tx_oe[0] === 1'b1) begin
      tx_seen <= 1'b1;
    end
  end

  // APB accesses
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 200 && apb_pready !== 1'b1; cycle++) begin
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("FAIL APB access to %03h got no apb_pready", address);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Sequence: clk_rst_n, then rst_n and presetn 20 clk_phy cycles later, a few APB accesses,
  // then one DFI write once the interface is up.
  // The resets start unknown and fall just after time zero, so the asynchronous clears see an edge.
  initial begin
    logic [31:0] read_data;
    logic error;

    #(0.1);
    clk_rst_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(8.3 * PERIOD - 0.1);
    clk_rst_n = 1'b1;
    #(20 * PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    apb_access(1'b1, 12'h004, 32'd16, read_data, error);
    apb_access(1'b0, 12'h100, 32'd0, read_data, error);
    $display("STATUS %08h error %b", read_data, error);
    apb_access(1'b0, 12'h0F0, 32'd0, read_data, error);
    $display("unmapped read error %b", error);

    fork
      wait (dfi_init_complete === 1'b1);
      #2000;
    join_any
    if (dfi_init_complete !== 1'b1) begin
      errors++;
      $display("FAIL dfi_init_complete did not rise");
    end else begin
      $display("dfi_init_complete rose at %.4f ns", init_time);
    end

    @(posedge dut.u_lane0.clk_q);
    wrdata_en_l0 <= 4'b0011;
    @(posedge dut.u_lane0.clk_q);
    wrdata_en_l0 <= 4'b0000;
    repeat (40) @(posedge dut.u_lane0.clk_q);
    if (!tx_seen) begin
      errors++;
      $display("FAIL no tx_oe_l0 after the DFI write");
    end

    $display("%0d samples checked from the release of rst_n", samples);
    if (errors == 0) begin
      $display("PASS four-state reset");
    end else begin
      $display("FAIL four-state reset, %0d errors", errors);
    end
    $finish;
  end

endmodule
