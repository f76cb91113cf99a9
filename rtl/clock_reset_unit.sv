// Clock and reset unit at the southwest corner. The root mux puts clk_phy, or scan_clk in test
// mode, on the trunk that feeds five divider sets (lanes 0 to 3 and the shared logic). rst_n
// and presetn are released into every top domain through their own synchronisers, and each
// end of the APB handshake also gets the other side's reset.
module clock_reset_unit #(
  parameter int CLEAR_STAGES = 3
) (
  input  logic clk_phy,
  input  logic scan_clk,
  input  logic pclk,
  input  logic test_mode,
  input  logic clk_rst_n,
  input  logic rst_n,
  input  logic presetn,

  output logic [3:0] lane_clk_phy,
  output logic [3:0] lane_clk_h,
  output logic [3:0] lane_clk_q,
  output logic shared_clk_h,
  output logic shared_clk_q,
  output logic clk_dfi_a,
  output logic clk_dfi_b,
  output logic apb_clk,

  output logic [3:0] rst_lane_h_n,
  output logic [3:0] rst_lane_q_n,
  output logic rst_shared_h_n,
  output logic rst_shared_q_n,
  output logic rst_apb_n,
  output logic rst_core_apb_n,
  output logic rst_apb_core_n
);

  logic root_clk;
  logic clear_n;
  logic core_rst_n;
  logic [3:0] lane_clk_dfi;
  logic shared_clk_phy;
  logic shared_clk_dfi;

  // Root and APB clock muxes
  clock_mux u_root_mux (
    .clk_zero(clk_phy),
    .clk_one(scan_clk),
    .select(test_mode),
    .clk_out(root_clk)
  );

  clock_mux u_apb_mux (
    .clk_zero(pclk),
    .clk_one(scan_clk),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  // Core reset
  // clk_rst_n stops clk_h and clk_q, so it also holds the core, which then leaves reset only
  // once its clocks run again.
  assign core_rst_n = rst_n & clk_rst_n;

  // Divider clear
  reset_sync u_rst_clear (
    .clk(root_clk),
    .async_rst_n(clk_rst_n),
    .sync_rst_n(clear_n)
  );

  // Lane divider sets, lanes 0 and 2 with the forwarded DFI clock of their channel
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    divider_set #(
      .CLEAR_STAGES(CLEAR_STAGES),
      .DFI_GATE(lane == 0 || lane == 2)
    ) u_set (
      .clk(root_clk),
      .clear_n(clear_n),
      .test_mode(test_mode),
      .clk_phy(lane_clk_phy[lane]),
      .clk_h(lane_clk_h[lane]),
      .clk_q(lane_clk_q[lane]),
      .clk_dfi(lane_clk_dfi[lane])
    );

    reset_sync u_rst_h (
      .clk(lane_clk_h[lane]),
      .async_rst_n(core_rst_n),
      .sync_rst_n(rst_lane_h_n[lane])
    );

    reset_sync u_rst_q (
      .clk(lane_clk_q[lane]),
      .async_rst_n(core_rst_n),
      .sync_rst_n(rst_lane_q_n[lane])
    );
  end

  assign clk_dfi_a = lane_clk_dfi[0];
  assign clk_dfi_b = lane_clk_dfi[2];

  // Shared divider set
  // Its clk_phy gate has no load in the top. We keep it so that the shared tap carries the
  // same three gates as a lane tap.
  divider_set #(
    .CLEAR_STAGES(CLEAR_STAGES),
    .DFI_GATE(1'b0)
  ) u_shared_set (
    .clk(root_clk),
    .clear_n(clear_n),
    .test_mode(test_mode),
    .clk_phy(shared_clk_phy),
    .clk_h(shared_clk_h),
    .clk_q(shared_clk_q),
    .clk_dfi(shared_clk_dfi)
  );

  reset_sync u_rst_shared_h (
    .clk(shared_clk_h),
    .async_rst_n(core_rst_n),
    .sync_rst_n(rst_shared_h_n)
  );

  reset_sync u_rst_shared_q (
    .clk(shared_clk_q),
    .async_rst_n(core_rst_n),
    .sync_rst_n(rst_shared_q_n)
  );

  // APB side and the handshake crossings
  reset_sync u_rst_apb (
    .clk(apb_clk),
    .async_rst_n(presetn),
    .sync_rst_n(rst_apb_n)
  );

  reset_sync u_rst_core_apb (
    .clk(apb_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n(rst_core_apb_n)
  );

  reset_sync u_rst_apb_core (
    .clk(shared_clk_q),
    .async_rst_n(presetn),
    .sync_rst_n(rst_apb_core_n)
  );

endmodule
