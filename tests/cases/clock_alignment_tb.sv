// Clock alignment from reset: every lane's clk_h and clk_q rise on the same clk_phy edge
`timescale 1ns / 1fs

module clock_alignment_tb;

  localparam real PERIOD = 0.9375;
  localparam int FIRST_EDGE = 20;
  localparam int LAST_EDGE = 419;

  logic clk_phy = 1'b0;
  logic pclk = 1'b0;
  logic clk_rst_n;
  logic rst_n;
  logic presetn;

  logic [3:0] lane_phy;
  logic [3:0] lane_h;
  logic [3:0] lane_q;
  logic clk_dfi_a;
  logic clk_dfi_b;

  // One lane's clk_rst_n pipeline one flop short must make the check fail
`ifdef SHORT_CLEAR_PIPELINE
  defparam dut.u_clock_reset.g_lane[2].u_set.CLEAR_STAGES = 2;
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
    .tx_dq_l0(), .tx_dmi_l0(), .tx_par_l0(), .tx_oe_l0(), .tx_dly_l0(),
    .rx_dq_l0('0), .rx_dmi_l0('0), .rx_par_l0('0), .rx_valid_l0(1'b0), .rdqs_div0(1'b0),
    .tx_dq_l1(), .tx_dmi_l1(), .tx_par_l1(), .tx_oe_l1(), .tx_dly_l1(),
    .rx_dq_l1('0), .rx_dmi_l1('0), .rx_par_l1('0), .rx_valid_l1(1'b0), .rdqs_div1(1'b0),
    .tx_dq_l2(), .tx_dmi_l2(), .tx_par_l2(), .tx_oe_l2(), .tx_dly_l2(),
    .rx_dq_l2('0), .rx_dmi_l2('0), .rx_par_l2('0), .rx_valid_l2(1'b0), .rdqs_div2(1'b0),
    .tx_dq_l3(), .tx_dmi_l3(), .tx_par_l3(), .tx_oe_l3(), .tx_dly_l3(),
    .rx_dq_l3('0), .rx_dmi_l3('0), .rx_par_l3('0), .rx_valid_l3(1'b0), .rdqs_div3(1'b0),
    .dfi_wrdata_l0('0), .dfi_wrdata_mask_l0('0), .dfi_wrdata_en_l0('0), .dfi_rddata_en_l0('0),
    .dfi_rddata_l0(), .dfi_rddata_dbi_l0(), .dfi_rddata_valid_l0(),
    .dfi_wrdata_l1('0), .dfi_wrdata_mask_l1('0), .dfi_wrdata_en_l1('0), .dfi_rddata_en_l1('0),
    .dfi_rddata_l1(), .dfi_rddata_dbi_l1(), .dfi_rddata_valid_l1(),
    .dfi_wrdata_l2('0), .dfi_wrdata_mask_l2('0), .dfi_wrdata_en_l2('0), .dfi_rddata_en_l2('0),
    .dfi_rddata_l2(), .dfi_rddata_dbi_l2(), .dfi_rddata_valid_l2(),
    .dfi_wrdata_l3('0), .dfi_wrdata_mask_l3('0), .dfi_wrdata_en_l3('0), .dfi_rddata_en_l3('0),
    .dfi_rddata_l3(), .dfi_rddata_dbi_l3(), .dfi_rddata_valid_l3(),
    .dfi_phyupd_req_a(), .dfi_phyupd_ack_a(1'b0), .dfi_phyupd_type_a(),
    .dfi_osc_req_a(), .dfi_osc_valid_a(1'b0), .dfi_osc_count_a('0),
    .dfi_phyupd_req_b(), .dfi_phyupd_ack_b(1'b0), .dfi_phyupd_type_b(),
    .dfi_osc_req_b(), .dfi_osc_valid_b(1'b0), .dfi_osc_count_b('0),
    .dfi_init_complete(),
    .clk_dfi_a(clk_dfi_a),
    .clk_dfi_b(clk_dfi_b),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // Lane clock pins
  assign lane_phy = {dut.u_lane3.clk_phy, dut.u_lane2.clk_phy, dut.u_lane1.clk_phy, dut.u_lane0.clk_phy};
  assign lane_h = {dut.u_lane3.clk_h, dut.u_lane2.clk_h, dut.u_lane1.clk_h, dut.u_lane0.clk_h};
  assign lane_q = {dut.u_lane3.clk_q, dut.u_lane2.clk_q, dut.u_lane1.clk_q, dut.u_lane0.clk_q};

  always #(PERIOD / 2) clk_phy = !clk_phy;
  always #5 pclk = !pclk;

  // Reset order: clk_rst_n first, rst_n 20 clk_phy cycles later
  // The resets start unknown and fall just after time zero, so the asynchronous clears see an edge.
  initial begin
    #(0.1);
    clk_rst_n = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(8.3 * PERIOD - 0.1);
    clk_rst_n = 1'b1;
    #(20 * PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // Last rising edge of every probed clock
  realtime phy_rise [4];
  realtime h_rise [4];
  realtime q_rise [4];
  realtime dfi_rise [2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_probe
    initial begin
      phy_rise[lane] = -1.0;
      h_rise[lane] = -1.0;
      q_rise[lane] = -1.0;
    end

    always @(posedge lane_phy[lane]) phy_rise[lane] = $realtime;
    always @(posedge lane_h[lane]) h_rise[lane] = $realtime;
    always @(posedge lane_q[lane]) q_rise[lane] = $realtime;
  end

  initial begin
    dfi_rise[0] = -1.0;
    dfi_rise[1] = -1.0;
  end

  always @(posedge clk_dfi_a) dfi_rise[0] = $realtime;
  always @(posedge clk_dfi_b) dfi_rise[1] = $realtime;

  // Per-edge check, a quarter period after every root edge
  int edge_count = 0;
  int errors = 0;
  int h_edges = 0;
  int q_edges = 0;
  int last_h_edge = -1;
  int last_q_edge = -1;
  realtime previous_edge = -1.0;

  function automatic bit rose(input realtime rise, input realtime now);
    return rise == now;
  endfunction

  function automatic bit off_grid(input realtime rise, input realtime now, input realtime previous);
    return rise > previous && rise != now;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL edge %0d (%.4f ns): %s", edge_count, $realtime, message);
    end
  endtask

  always @(posedge clk_phy) begin
    realtime now;
    bit [3:0] h_now;
    bit [3:0] q_now;
    bit [1:0] dfi_now;

    now = $realtime;
    edge_count++;
    #(PERIOD / 4);

    if (edge_count >= FIRST_EDGE && edge_count <= LAST_EDGE) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!rose(phy_rise[lane], now)) begin
          report($sformatf("lane %0d clk_phy did not rise", lane));
        end
        if (off_grid(h_rise[lane], now, previous_edge) || off_grid(q_rise[lane], now, previous_edge)) begin
          report($sformatf("lane %0d clk_h or clk_q rose between clk_phy edges", lane));
        end
        h_now[lane] = rose(h_rise[lane], now);
        q_now[lane] = rose(q_rise[lane], now);
        if (lane_h[lane] !== h_now[lane] || lane_q[lane] !== q_now[lane]) begin
          report($sformatf("lane %0d clk_h %b clk_q %b after the edge, high time is not half a period",
                           lane, lane_h[lane], lane_q[lane]));
        end
      end
      dfi_now[0] = rose(dfi_rise[0], now);
      dfi_now[1] = rose(dfi_rise[1], now);

      if (h_now != 4'b0000 && h_now != 4'b1111) begin
        report($sformatf("clk_h rose in lanes %b only", h_now));
      end
      if (q_now != 4'b0000 && q_now != 4'b1111) begin
        report($sformatf("clk_q rose in lanes %b only", q_now));
      end
      if (dfi_now != {2{q_now[0]}}) begin
        report($sformatf("clk_dfi_a/b rose %b against clk_q %b", dfi_now, q_now[0]));
      end
      if (q_now[0] && !h_now[0]) begin
        report("clk_q rose without clk_h");
      end

      if (h_now[0]) begin
        if (last_h_edge >= 0 && edge_count - last_h_edge != 2) begin
          report($sformatf("clk_h edges %0d clk_phy edges apart", edge_count - last_h_edge));
        end
        last_h_edge = edge_count;
        h_edges++;
      end
      if (q_now[0]) begin
        if (last_q_edge >= 0 && edge_count - last_q_edge != 4) begin
          report($sformatf("clk_q edges %0d clk_phy edges apart", edge_count - last_q_edge));
        end
        last_q_edge = edge_count;
        q_edges++;
      end
    end

    previous_edge = now;
  end

  // Summary
  initial begin
    wait (edge_count == LAST_EDGE + 1);
    #(PERIOD);
    $display("clk_phy edges %0d to %0d checked, lane 0 had %0d clk_h and %0d clk_q edges", FIRST_EDGE, LAST_EDGE,
             h_edges, q_edges);
    if (h_edges != (LAST_EDGE - FIRST_EDGE + 1) / 2 || q_edges != (LAST_EDGE - FIRST_EDGE + 1) / 4) begin
      report("wrong number of divided edges in the window");
    end
    if (errors == 0) begin
      $display("PASS clock alignment");
    end else begin
      $display("FAIL clock alignment, %0d errors", errors);
    end
    $finish;
  end

endmodule
