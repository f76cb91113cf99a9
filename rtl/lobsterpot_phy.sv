// Lobsterpot-PHY top: four byte lanes, the clock and reset unit, the DFI pipeline, the APB
// register file, training and tracking.
module lobsterpot_phy
  import lp_pkg::*;
(
  input  logic clk_phy,
  input  logic clk_rst_n,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out,

  output logic [63:0] tx_dq_l0,
  output logic [7:0] tx_dmi_l0,
  output logic [7:0] tx_par_l0,
  output logic tx_oe_l0,
  output logic [4:0] tx_dly_l0,
  input  logic [63:0] rx_dq_l0,
  input  logic [7:0] rx_dmi_l0,
  input  logic [7:0] rx_par_l0,
  input  logic rx_valid_l0,
  input  logic rdqs_div0,

  output logic [63:0] tx_dq_l1,
  output logic [7:0] tx_dmi_l1,
  output logic [7:0] tx_par_l1,
  output logic tx_oe_l1,
  output logic [4:0] tx_dly_l1,
  input  logic [63:0] rx_dq_l1,
  input  logic [7:0] rx_dmi_l1,
  input  logic [7:0] rx_par_l1,
  input  logic rx_valid_l1,
  input  logic rdqs_div1,

  output logic [63:0] tx_dq_l2,
  output logic [7:0] tx_dmi_l2,
  output logic [7:0] tx_par_l2,
  output logic tx_oe_l2,
  output logic [4:0] tx_dly_l2,
  input  logic [63:0] rx_dq_l2,
  input  logic [7:0] rx_dmi_l2,
  input  logic [7:0] rx_par_l2,
  input  logic rx_valid_l2,
  input  logic rdqs_div2,

  output logic [63:0] tx_dq_l3,
  output logic [7:0] tx_dmi_l3,
  output logic [7:0] tx_par_l3,
  output logic tx_oe_l3,
  output logic [4:0] tx_dly_l3,
  input  logic [63:0] rx_dq_l3,
  input  logic [7:0] rx_dmi_l3,
  input  logic [7:0] rx_par_l3,
  input  logic rx_valid_l3,
  input  logic rdqs_div3,

  input  logic [255:0] dfi_wrdata_l0,
  input  logic [31:0] dfi_wrdata_mask_l0,
  input  logic [3:0] dfi_wrdata_en_l0,
  input  logic [3:0] dfi_rddata_en_l0,
  output logic [255:0] dfi_rddata_l0,
  output logic [31:0] dfi_rddata_dbi_l0,
  output logic [3:0] dfi_rddata_valid_l0,

  input  logic [255:0] dfi_wrdata_l1,
  input  logic [31:0] dfi_wrdata_mask_l1,
  input  logic [3:0] dfi_wrdata_en_l1,
  input  logic [3:0] dfi_rddata_en_l1,
  output logic [255:0] dfi_rddata_l1,
  output logic [31:0] dfi_rddata_dbi_l1,
  output logic [3:0] dfi_rddata_valid_l1,

  input  logic [255:0] dfi_wrdata_l2,
  input  logic [31:0] dfi_wrdata_mask_l2,
  input  logic [3:0] dfi_wrdata_en_l2,
  input  logic [3:0] dfi_rddata_en_l2,
  output logic [255:0] dfi_rddata_l2,
  output logic [31:0] dfi_rddata_dbi_l2,
  output logic [3:0] dfi_rddata_valid_l2,

  input  logic [255:0] dfi_wrdata_l3,
  input  logic [31:0] dfi_wrdata_mask_l3,
  input  logic [3:0] dfi_wrdata_en_l3,
  input  logic [3:0] dfi_rddata_en_l3,
  output logic [255:0] dfi_rddata_l3,
  output logic [31:0] dfi_rddata_dbi_l3,
  output logic [3:0] dfi_rddata_valid_l3,

  output logic dfi_phyupd_req_a,
  input  logic dfi_phyupd_ack_a,
  output logic [1:0] dfi_phyupd_type_a,
  output logic dfi_osc_req_a,
  input  logic dfi_osc_valid_a,
  input  logic [15:0] dfi_osc_count_a,

  output logic dfi_phyupd_req_b,
  input  logic dfi_phyupd_ack_b,
  output logic [1:0] dfi_phyupd_type_b,
  output logic dfi_osc_req_b,
  input  logic dfi_osc_valid_b,
  input  logic [15:0] dfi_osc_count_b,

  output logic dfi_init_complete,
  output logic clk_dfi_a,
  output logic clk_dfi_b,

  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // Lane buses in lane order
  logic [3:0][63:0] rx_dq;
  logic [3:0][7:0] rx_dmi;
  logic [3:0][7:0] rx_par;
  logic [3:0] rx_valid;
  logic [3:0] rdqs_div;
  logic [3:0][63:0] tx_dq;
  logic [3:0][7:0] tx_dmi;
  logic [3:0][7:0] tx_par;
  logic [3:0] tx_oe;
  logic [3:0][4:0] tx_dly;
  logic [3:0][255:0] port_wrdata;
  logic [3:0][31:0] port_wrdata_mask;
  logic [3:0][3:0] port_wrdata_en;
  logic [3:0][3:0] port_rddata_en;
  logic [3:0][255:0] port_rddata;
  logic [3:0][31:0] port_rddata_dbi;
  logic [3:0][3:0] port_rddata_valid;

  // Clocks and resets
  logic [3:0] lane_clk_phy;
  logic [3:0] lane_clk_h;
  logic [3:0] lane_clk_q;
  logic shared_clk_h;
  logic shared_clk_q;
  logic apb_clk;
  logic [3:0] rst_lane_h_n;
  logic [3:0] rst_lane_q_n;
  logic rst_shared_h_n;
  logic rst_shared_q_n;
  logic rst_apb_n;
  logic rst_core_apb_n;
  logic rst_apb_core_n;

  // APB configuration and handshake
  logic apb_ecc_en;
  logic [1:0] apb_rd_code;
  logic [1:0] apb_wr_code;
  logic [15:0] apb_init_wait;
  logic [3:0][12:0] apb_wr_dly;
  logic [3:0][5:0] apb_rd_lat;
  logic apb_train_source;
  logic apb_train_op;
  logic [3:0] apb_train_lane_mask;
  logic [7:0] apb_train_length;
  logic [31:0] apb_train_seed;
  logic [1:0] apb_trk_enable;
  logic [3:0] apb_trk_filter_shift;
  logic [15:0] apb_trk_interval;
  logic [15:0] apb_trk_base_a;
  logic [15:0] apb_trk_base_b;
  logic [15:0] apb_trk_threshold;
  logic [15:0] apb_trk_counts_per_step;
  logic hs_req;
  logic hs_copy;
  logic hs_write;
  logic [9:0] hs_address;
  logic [31:0] hs_wdata;
  logic [3:0] hs_wr_dly_written;
  logic hs_ack;
  logic [31:0] hs_rdata;
  logic hs_error;

  // Core configuration
  logic cfg_ecc_en;
  logic [1:0] cfg_rd_code;
  logic [1:0] cfg_wr_code;
  logic [3:0][12:0] cfg_wr_dly;
  logic [3:0][5:0] cfg_rd_lat;
  logic cfg_rd_drain;
  logic cfg_sts_clear;
  logic cfg_train_source;
  logic cfg_train_op;
  logic [3:0] cfg_train_lane_mask;
  logic [7:0] cfg_train_length;
  logic [31:0] cfg_train_seed;
  logic [1:0] cfg_trk_enable;
  logic [3:0] cfg_trk_filter_shift;
  logic [15:0] cfg_trk_interval;
  logic [15:0] cfg_trk_base_a;
  logic [15:0] cfg_trk_base_b;
  logic [15:0] cfg_trk_threshold;
  logic [15:0] cfg_trk_counts_per_step;

  // Training
  logic cmd_train_start;
  logic cmd_clear_mismatch;
  logic train_busy;
  logic train_done;
  logic [3:0] train_underrun;
  logic [4*9*16-1:0] mismatch_counts;
  logic pat_write;
  logic [7:0] pat_addr;
  logic [127:0] pat_data;
  logic log_read;
  logic [1:0] log_lane;
  logic [7:0] log_addr;
  logic log_read_done;
  logic [127:0] log_read_data;
  logic [3:0][3:0] train_wr_en;
  logic [3:0] train_insert;
  logic [3:0][255:0] train_data;
  logic [3:0][31:0] train_mask;
  logic train_bypass;

  // Tracking
  logic trk_load;
  logic trk_clear;
  logic [3:0] trk_offset_clear;
  logic [63:0] trk_offsets;
  logic [31:0] trk_filtered;
  logic [1:0] trk_phyupd_active;
  logic [3:0] trk_phyupd_type;

  // Lane side of the DFI stage
  logic [3:0][255:0] lane_wrdata;
  logic [3:0][31:0] lane_wrdata_mask;
  logic [3:0][3:0] lane_wrdata_en;
  logic [3:0][3:0] lane_rddata_en;
  logic [3:0][255:0] lane_rddata;
  logic [3:0][31:0] lane_rddata_dbi;
  logic [3:0][3:0] lane_rddata_valid;
  logic [3:0][12:0] lane_wr_dly;
  logic [3:0][5:0] lane_rd_lat;
  logic [3:0] lane_ecc_en;
  logic [3:0][1:0] lane_rd_code;
  logic [3:0][1:0] lane_wr_code;
  logic [3:0] lane_train;
  logic [3:0] lane_rd_drain;
  logic [3:0] lane_sts_clear;
  logic [3:0][15:0] lane_ecc_corr;
  logic [3:0][15:0] lane_ecc_uncorr;
  logic [3:0] lane_underrun;
  logic [3:0] lane_wr_busy;

  // Port bundling
  assign rx_dq = {rx_dq_l3, rx_dq_l2, rx_dq_l1, rx_dq_l0};
  assign rx_dmi = {rx_dmi_l3, rx_dmi_l2, rx_dmi_l1, rx_dmi_l0};
  assign rx_par = {rx_par_l3, rx_par_l2, rx_par_l1, rx_par_l0};
  assign rx_valid = {rx_valid_l3, rx_valid_l2, rx_valid_l1, rx_valid_l0};
  assign rdqs_div = {rdqs_div3, rdqs_div2, rdqs_div1, rdqs_div0};
  assign port_wrdata = {dfi_wrdata_l3, dfi_wrdata_l2, dfi_wrdata_l1, dfi_wrdata_l0};
  assign port_wrdata_mask = {dfi_wrdata_mask_l3, dfi_wrdata_mask_l2, dfi_wrdata_mask_l1, dfi_wrdata_mask_l0};
  assign port_wrdata_en = {dfi_wrdata_en_l3, dfi_wrdata_en_l2, dfi_wrdata_en_l1, dfi_wrdata_en_l0};
  assign port_rddata_en = {dfi_rddata_en_l3, dfi_rddata_en_l2, dfi_rddata_en_l1, dfi_rddata_en_l0};

  assign {tx_dq_l3, tx_dq_l2, tx_dq_l1, tx_dq_l0} = tx_dq;
  assign {tx_dmi_l3, tx_dmi_l2, tx_dmi_l1, tx_dmi_l0} = tx_dmi;
  assign {tx_par_l3, tx_par_l2, tx_par_l1, tx_par_l0} = tx_par;
  assign {tx_oe_l3, tx_oe_l2, tx_oe_l1, tx_oe_l0} = tx_oe;
  assign {tx_dly_l3, tx_dly_l2, tx_dly_l1, tx_dly_l0} = tx_dly;
  assign {dfi_rddata_l3, dfi_rddata_l2, dfi_rddata_l1, dfi_rddata_l0} = port_rddata;
  assign {dfi_rddata_dbi_l3, dfi_rddata_dbi_l2, dfi_rddata_dbi_l1, dfi_rddata_dbi_l0} = port_rddata_dbi;
  assign {dfi_rddata_valid_l3, dfi_rddata_valid_l2, dfi_rddata_valid_l1, dfi_rddata_valid_l0} = port_rddata_valid;

  // Clocks and resets
  clock_reset_unit u_clock_reset (
    .clk_phy(clk_phy),
    .scan_clk(scan_clk),
    .pclk(pclk),
    .test_mode(test_mode),
    .clk_rst_n(clk_rst_n),
    .rst_n(rst_n),
    .presetn(presetn),
    .lane_clk_phy(lane_clk_phy),
    .lane_clk_h(lane_clk_h),
    .lane_clk_q(lane_clk_q),
    .shared_clk_h(shared_clk_h),
    .shared_clk_q(shared_clk_q),
    .clk_dfi_a(clk_dfi_a),
    .clk_dfi_b(clk_dfi_b),
    .apb_clk(apb_clk),
    .rst_lane_h_n(rst_lane_h_n),
    .rst_lane_q_n(rst_lane_q_n),
    .rst_shared_h_n(rst_shared_h_n),
    .rst_shared_q_n(rst_shared_q_n),
    .rst_apb_n(rst_apb_n),
    .rst_core_apb_n(rst_core_apb_n),
    .rst_apb_core_n(rst_apb_core_n)
  );

  // APB register file
  apb_regfile u_apb_regfile (
    .clk(apb_clk),
    .rst_n(rst_apb_n),
    .core_rst_n(rst_core_apb_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .cfg_ecc_en(apb_ecc_en),
    .cfg_rd_code(apb_rd_code),
    .cfg_wr_code(apb_wr_code),
    .cfg_init_wait(apb_init_wait),
    .cfg_wr_dly(apb_wr_dly),
    .cfg_rd_lat(apb_rd_lat),
    .cfg_train_source(apb_train_source),
    .cfg_train_op(apb_train_op),
    .cfg_train_lane_mask(apb_train_lane_mask),
    .cfg_train_length(apb_train_length),
    .cfg_train_seed(apb_train_seed),
    .cfg_trk_enable(apb_trk_enable),
    .cfg_trk_filter_shift(apb_trk_filter_shift),
    .cfg_trk_interval(apb_trk_interval),
    .cfg_trk_base_a(apb_trk_base_a),
    .cfg_trk_base_b(apb_trk_base_b),
    .cfg_trk_threshold(apb_trk_threshold),
    .cfg_trk_counts_per_step(apb_trk_counts_per_step),
    .hs_req(hs_req),
    .hs_copy(hs_copy),
    .hs_write(hs_write),
    .hs_address(hs_address),
    .hs_wdata(hs_wdata),
    .hs_wr_dly_written(hs_wr_dly_written),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_error(hs_error)
  );

  // Core registers
  core_regs u_core_regs (
    .clk(shared_clk_q),
    .rst_n(rst_shared_q_n),
    .apb_rst_n(rst_apb_core_n),
    .rst_shared_h_n(rst_shared_h_n),
    .rst_lane_h_n(rst_lane_h_n),
    .rst_lane_q_n(rst_lane_q_n),
    .hs_req(hs_req),
    .hs_copy(hs_copy),
    .hs_write(hs_write),
    .hs_address(hs_address),
    .hs_wdata(hs_wdata),
    .hs_wr_dly_written(hs_wr_dly_written),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_error(hs_error),
    .apb_ecc_en(apb_ecc_en),
    .apb_rd_code(apb_rd_code),
    .apb_wr_code(apb_wr_code),
    .apb_init_wait(apb_init_wait),
    .apb_wr_dly(apb_wr_dly),
    .apb_rd_lat(apb_rd_lat),
    .apb_train_source(apb_train_source),
    .apb_train_op(apb_train_op),
    .apb_train_lane_mask(apb_train_lane_mask),
    .apb_train_length(apb_train_length),
    .apb_train_seed(apb_train_seed),
    .apb_trk_enable(apb_trk_enable),
    .apb_trk_filter_shift(apb_trk_filter_shift),
    .apb_trk_interval(apb_trk_interval),
    .apb_trk_base_a(apb_trk_base_a),
    .apb_trk_base_b(apb_trk_base_b),
    .apb_trk_threshold(apb_trk_threshold),
    .apb_trk_counts_per_step(apb_trk_counts_per_step),
    .cfg_ecc_en(cfg_ecc_en),
    .cfg_rd_code(cfg_rd_code),
    .cfg_wr_code(cfg_wr_code),
    .cfg_wr_dly(cfg_wr_dly),
    .cfg_rd_lat(cfg_rd_lat),
    .cfg_rd_drain(cfg_rd_drain),
    .cfg_sts_clear(cfg_sts_clear),
    .cfg_train_source(cfg_train_source),
    .cfg_train_op(cfg_train_op),
    .cfg_train_lane_mask(cfg_train_lane_mask),
    .cfg_train_length(cfg_train_length),
    .cfg_train_seed(cfg_train_seed),
    .cmd_train_start(cmd_train_start),
    .cmd_clear_mismatch(cmd_clear_mismatch),
    .train_busy(train_busy),
    .train_done(train_done),
    .train_underrun(train_underrun),
    .mismatch_counts(mismatch_counts),
    .pat_write(pat_write),
    .pat_addr(pat_addr),
    .pat_data(pat_data),
    .log_read(log_read),
    .log_lane(log_lane),
    .log_addr(log_addr),
    .log_read_done(log_read_done),
    .log_read_data(log_read_data),
    .cfg_trk_enable(cfg_trk_enable),
    .cfg_trk_filter_shift(cfg_trk_filter_shift),
    .cfg_trk_interval(cfg_trk_interval),
    .cfg_trk_base_a(cfg_trk_base_a),
    .cfg_trk_base_b(cfg_trk_base_b),
    .cfg_trk_threshold(cfg_trk_threshold),
    .cfg_trk_counts_per_step(cfg_trk_counts_per_step),
    .trk_load(trk_load),
    .trk_clear(trk_clear),
    .trk_offset_clear(trk_offset_clear),
    .trk_offsets(trk_offsets),
    .trk_filtered(trk_filtered),
    .trk_phyupd_active(trk_phyupd_active),
    .lane_ecc_corr(lane_ecc_corr),
    .lane_ecc_uncorr(lane_ecc_uncorr),
    .lane_underrun(lane_underrun),
    .lane_wr_busy(lane_wr_busy),
    .dfi_init_complete(dfi_init_complete)
  );

  // Training
  training u_training (
    .shr_clk_h(shared_clk_h),
    .rst_shr_h_n(rst_shared_h_n),
    .shr_clk_q(shared_clk_q),
    .rst_shr_q_n(rst_shared_q_n),
    .lane_clk_h(lane_clk_h),
    .rst_lane_h_n(rst_lane_h_n),
    .lane_clk_q(lane_clk_q),
    .rst_lane_q_n(rst_lane_q_n),
    .cfg_source(cfg_train_source),
    .cfg_op(cfg_train_op),
    .cfg_lane_mask(cfg_train_lane_mask),
    .cfg_length(cfg_train_length),
    .cfg_seed(cfg_train_seed),
    .cmd_start(cmd_train_start),
    .cmd_clear_mismatch(cmd_clear_mismatch),
    .busy(train_busy),
    .done(train_done),
    .underrun(train_underrun),
    .mismatch_counts(mismatch_counts),
    .pat_write(pat_write),
    .pat_addr(pat_addr),
    .pat_data(pat_data),
    .log_read(log_read),
    .log_lane(log_lane),
    .log_addr(log_addr),
    .log_read_done(log_read_done),
    .log_read_data(log_read_data),
    .wr_en_in(train_wr_en),
    .ins_active(train_insert),
    .ins_data(train_data),
    .ins_mask(train_mask),
    .rd_data(port_rddata),
    .rd_dbi(port_rddata_dbi),
    .rd_valid(port_rddata_valid),
    .train_bypass(train_bypass)
  );

  // Tracking
  tracking_engine u_tracking (
    .clk(shared_clk_q),
    .rst_n(rst_shared_q_n),
    .cfg_enable(cfg_trk_enable),
    .cfg_filter_shift(cfg_trk_filter_shift),
    .cfg_interval(cfg_trk_interval),
    .cfg_base_a(cfg_trk_base_a),
    .cfg_base_b(cfg_trk_base_b),
    .cfg_threshold(cfg_trk_threshold),
    .cfg_counts_per_step(cfg_trk_counts_per_step),
    .cfg_load(trk_load),
    .clear(trk_clear),
    .offset_clear(trk_offset_clear),
    .wr_busy(lane_wr_busy),
    .dfi_phyupd_req({dfi_phyupd_req_b, dfi_phyupd_req_a}),
    .dfi_phyupd_ack({dfi_phyupd_ack_b, dfi_phyupd_ack_a}),
    .dfi_phyupd_type(trk_phyupd_type),
    .dfi_osc_req({dfi_osc_req_b, dfi_osc_req_a}),
    .dfi_osc_valid({dfi_osc_valid_b, dfi_osc_valid_a}),
    .dfi_osc_count({dfi_osc_count_b, dfi_osc_count_a}),
    .offsets(trk_offsets),
    .filtered(trk_filtered),
    .phyupd_active(trk_phyupd_active)
  );

  assign dfi_phyupd_type_a = trk_phyupd_type[1:0];
  assign dfi_phyupd_type_b = trk_phyupd_type[3:2];

  // DFI stage of each lane slice
  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    dfi_pipe u_dfi_pipe (
      .clk(lane_clk_q[lane]),
      .rst_n(rst_lane_q_n[lane]),
      .init_complete(dfi_init_complete),
      .port_wrdata(port_wrdata[lane]),
      .port_wrdata_mask(port_wrdata_mask[lane]),
      .port_wrdata_en(port_wrdata_en[lane]),
      .port_rddata_en(port_rddata_en[lane]),
      .port_rddata(port_rddata[lane]),
      .port_rddata_dbi(port_rddata_dbi[lane]),
      .port_rddata_valid(port_rddata_valid[lane]),
      .train_wr_en(train_wr_en[lane]),
      .train_insert(train_insert[lane]),
      .train_data(train_data[lane]),
      .train_mask(train_mask[lane]),
      .lane_wrdata(lane_wrdata[lane]),
      .lane_wrdata_mask(lane_wrdata_mask[lane]),
      .lane_wrdata_en(lane_wrdata_en[lane]),
      .lane_rddata_en(lane_rddata_en[lane]),
      .lane_rddata(lane_rddata[lane]),
      .lane_rddata_dbi(lane_rddata_dbi[lane]),
      .lane_rddata_valid(lane_rddata_valid[lane]),
      .cfg_wr_dly(cfg_wr_dly[lane]),
      .cfg_rd_lat(cfg_rd_lat[lane]),
      .cfg_ecc_en(cfg_ecc_en),
      .cfg_rd_code(cfg_rd_code),
      .cfg_wr_code(cfg_wr_code),
      .cfg_train(train_bypass),
      .cfg_rd_drain(cfg_rd_drain),
      .cfg_sts_clear(cfg_sts_clear),
      .lane_wr_dly(lane_wr_dly[lane]),
      .lane_rd_lat(lane_rd_lat[lane]),
      .lane_ecc_en(lane_ecc_en[lane]),
      .lane_rd_code(lane_rd_code[lane]),
      .lane_wr_code(lane_wr_code[lane]),
      .lane_train(lane_train[lane]),
      .lane_rd_drain(lane_rd_drain[lane]),
      .lane_sts_clear(lane_sts_clear[lane])
    );
  end

  // Byte lanes
  byte_lane u_lane0 (
    .clk_phy(lane_clk_phy[0]),
    .clk_h(lane_clk_h[0]),
    .clk_q(lane_clk_q[0]),
    .rdqs_div(rdqs_div[0]),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_dq(rx_dq[0]),
    .rx_dmi(rx_dmi[0]),
    .rx_par(rx_par[0]),
    .rx_valid(rx_valid[0]),
    .tx_dq(tx_dq[0]),
    .tx_dmi(tx_dmi[0]),
    .tx_par(tx_par[0]),
    .tx_oe(tx_oe[0]),
    .tx_dly(tx_dly[0]),
    .dfi_wrdata(lane_wrdata[0]),
    .dfi_wrdata_mask(lane_wrdata_mask[0]),
    .dfi_wrdata_en(lane_wrdata_en[0]),
    .dfi_rddata_en(lane_rddata_en[0]),
    .dfi_rddata(lane_rddata[0]),
    .dfi_rddata_dbi(lane_rddata_dbi[0]),
    .dfi_rddata_valid(lane_rddata_valid[0]),
    .cfg_wr_dly(lane_wr_dly[0]),
    .cfg_rd_lat(lane_rd_lat[0]),
    .cfg_ecc_en(lane_ecc_en[0]),
    .cfg_rd_code(lane_rd_code[0]),
    .cfg_wr_code(lane_wr_code[0]),
    .cfg_train(lane_train[0]),
    .cfg_rd_drain(lane_rd_drain[0]),
    .cfg_sts_clear(lane_sts_clear[0]),
    .sts_ecc_corr(lane_ecc_corr[0]),
    .sts_ecc_uncorr(lane_ecc_uncorr[0]),
    .sts_underrun(lane_underrun[0]),
    .sts_wr_busy(lane_wr_busy[0])
  );

  byte_lane u_lane1 (
    .clk_phy(lane_clk_phy[1]),
    .clk_h(lane_clk_h[1]),
    .clk_q(lane_clk_q[1]),
    .rdqs_div(rdqs_div[1]),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_dq(rx_dq[1]),
    .rx_dmi(rx_dmi[1]),
    .rx_par(rx_par[1]),
    .rx_valid(rx_valid[1]),
    .tx_dq(tx_dq[1]),
    .tx_dmi(tx_dmi[1]),
    .tx_par(tx_par[1]),
    .tx_oe(tx_oe[1]),
    .tx_dly(tx_dly[1]),
    .dfi_wrdata(lane_wrdata[1]),
    .dfi_wrdata_mask(lane_wrdata_mask[1]),
    .dfi_wrdata_en(lane_wrdata_en[1]),
    .dfi_rddata_en(lane_rddata_en[1]),
    .dfi_rddata(lane_rddata[1]),
    .dfi_rddata_dbi(lane_rddata_dbi[1]),
    .dfi_rddata_valid(lane_rddata_valid[1]),
    .cfg_wr_dly(lane_wr_dly[1]),
    .cfg_rd_lat(lane_rd_lat[1]),
    .cfg_ecc_en(lane_ecc_en[1]),
    .cfg_rd_code(lane_rd_code[1]),
    .cfg_wr_code(lane_wr_code[1]),
    .cfg_train(lane_train[1]),
    .cfg_rd_drain(lane_rd_drain[1]),
    .cfg_sts_clear(lane_sts_clear[1]),
    .sts_ecc_corr(lane_ecc_corr[1]),
    .sts_ecc_uncorr(lane_ecc_uncorr[1]),
    .sts_underrun(lane_underrun[1]),
    .sts_wr_busy(lane_wr_busy[1])
  );

  byte_lane u_lane2 (
    .clk_phy(lane_clk_phy[2]),
    .clk_h(lane_clk_h[2]),
    .clk_q(lane_clk_q[2]),
    .rdqs_div(rdqs_div[2]),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_dq(rx_dq[2]),
    .rx_dmi(rx_dmi[2]),
    .rx_par(rx_par[2]),
    .rx_valid(rx_valid[2]),
    .tx_dq(tx_dq[2]),
    .tx_dmi(tx_dmi[2]),
    .tx_par(tx_par[2]),
    .tx_oe(tx_oe[2]),
    .tx_dly(tx_dly[2]),
    .dfi_wrdata(lane_wrdata[2]),
    .dfi_wrdata_mask(lane_wrdata_mask[2]),
    .dfi_wrdata_en(lane_wrdata_en[2]),
    .dfi_rddata_en(lane_rddata_en[2]),
    .dfi_rddata(lane_rddata[2]),
    .dfi_rddata_dbi(lane_rddata_dbi[2]),
    .dfi_rddata_valid(lane_rddata_valid[2]),
    .cfg_wr_dly(lane_wr_dly[2]),
    .cfg_rd_lat(lane_rd_lat[2]),
    .cfg_ecc_en(lane_ecc_en[2]),
    .cfg_rd_code(lane_rd_code[2]),
    .cfg_wr_code(lane_wr_code[2]),
    .cfg_train(lane_train[2]),
    .cfg_rd_drain(lane_rd_drain[2]),
    .cfg_sts_clear(lane_sts_clear[2]),
    .sts_ecc_corr(lane_ecc_corr[2]),
    .sts_ecc_uncorr(lane_ecc_uncorr[2]),
    .sts_underrun(lane_underrun[2]),
    .sts_wr_busy(lane_wr_busy[2])
  );

  byte_lane u_lane3 (
    .clk_phy(lane_clk_phy[3]),
    .clk_h(lane_clk_h[3]),
    .clk_q(lane_clk_q[3]),
    .rdqs_div(rdqs_div[3]),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_dq(rx_dq[3]),
    .rx_dmi(rx_dmi[3]),
    .rx_par(rx_par[3]),
    .rx_valid(rx_valid[3]),
    .tx_dq(tx_dq[3]),
    .tx_dmi(tx_dmi[3]),
    .tx_par(tx_par[3]),
    .tx_oe(tx_oe[3]),
    .tx_dly(tx_dly[3]),
    .dfi_wrdata(lane_wrdata[3]),
    .dfi_wrdata_mask(lane_wrdata_mask[3]),
    .dfi_wrdata_en(lane_wrdata_en[3]),
    .dfi_rddata_en(lane_rddata_en[3]),
    .dfi_rddata(lane_rddata[3]),
    .dfi_rddata_dbi(lane_rddata_dbi[3]),
    .dfi_rddata_valid(lane_rddata_valid[3]),
    .cfg_wr_dly(lane_wr_dly[3]),
    .cfg_rd_lat(lane_rd_lat[3]),
    .cfg_ecc_en(lane_ecc_en[3]),
    .cfg_rd_code(lane_rd_code[3]),
    .cfg_wr_code(lane_wr_code[3]),
    .cfg_train(lane_train[3]),
    .cfg_rd_drain(lane_rd_drain[3]),
    .cfg_sts_clear(lane_sts_clear[3]),
    .sts_ecc_corr(lane_ecc_corr[3]),
    .sts_ecc_uncorr(lane_ecc_uncorr[3]),
    .sts_underrun(lane_underrun[3]),
    .sts_wr_busy(lane_wr_busy[3])
  );

  // Chains of the top's own flops are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
