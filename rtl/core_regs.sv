// Core end of the APB handshake on the shared clk_q. It keeps the core copies of the
// configuration, answers core-side register accesses, issues command pulses and pattern and
// capture-log accesses to training, and adds the tracking offsets to the write delays. It also
// raises dfi_init_complete once every domain has left reset, a configuration copy has landed
// and INIT_WAIT cycles have passed.
module core_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_rst_n,
  input  logic rst_shared_h_n,
  input  logic [3:0] rst_lane_h_n,
  input  logic [3:0] rst_lane_q_n,

  input  logic hs_req,
  input  logic hs_copy,
  input  logic hs_write,
  input  logic [9:0] hs_address,
  input  logic [31:0] hs_wdata,
  input  logic [3:0] hs_wr_dly_written,
  output logic hs_ack,
  output logic [31:0] hs_rdata,
  output logic hs_error,

  input  logic apb_ecc_en,
  input  logic [1:0] apb_rd_code,
  input  logic [1:0] apb_wr_code,
  input  logic [15:0] apb_init_wait,
  input  logic [3:0][12:0] apb_wr_dly,
  input  logic [3:0][5:0] apb_rd_lat,
  input  logic apb_train_source,
  input  logic apb_train_op,
  input  logic [3:0] apb_train_lane_mask,
  input  logic [7:0] apb_train_length,
  input  logic [31:0] apb_train_seed,
  input  logic [1:0] apb_trk_enable,
  input  logic [3:0] apb_trk_filter_shift,
  input  logic [15:0] apb_trk_interval,
  input  logic [15:0] apb_trk_base_a,
  input  logic [15:0] apb_trk_base_b,
  input  logic [15:0] apb_trk_threshold,
  input  logic [15:0] apb_trk_counts_per_step,

  output logic cfg_ecc_en,
  output logic [1:0] cfg_rd_code,
  output logic [1:0] cfg_wr_code,
  output logic [3:0][12:0] cfg_wr_dly,
  output logic [3:0][5:0] cfg_rd_lat,
  output logic cfg_rd_drain,
  output logic cfg_sts_clear,

  output logic cfg_train_source,
  output logic cfg_train_op,
  output logic [3:0] cfg_train_lane_mask,
  output logic [7:0] cfg_train_length,
  output logic [31:0] cfg_train_seed,
  output logic cmd_train_start,
  output logic cmd_clear_mismatch,
  input  logic train_busy,
  input  logic train_done,
  input  logic [3:0] train_underrun,
  input  logic [4*9*16-1:0] mismatch_counts,
  output logic pat_write,
  output logic [7:0] pat_addr,
  output logic [127:0] pat_data,
  output logic log_read,
  output logic [1:0] log_lane,
  output logic [7:0] log_addr,
  input  logic log_read_done,
  input  logic [127:0] log_read_data,

  output logic [1:0] cfg_trk_enable,
  output logic [3:0] cfg_trk_filter_shift,
  output logic [15:0] cfg_trk_interval,
  output logic [15:0] cfg_trk_base_a,
  output logic [15:0] cfg_trk_base_b,
  output logic [15:0] cfg_trk_threshold,
  output logic [15:0] cfg_trk_counts_per_step,
  output logic trk_load,
  output logic trk_clear,
  output logic [3:0] trk_offset_clear,
  input  logic [63:0] trk_offsets,
  input  logic [31:0] trk_filtered,
  input  logic [1:0] trk_phyupd_active,

  input  logic [3:0][15:0] lane_ecc_corr,
  input  logic [3:0][15:0] lane_ecc_uncorr,
  input  logic [3:0] lane_underrun,
  input  logic [3:0] lane_wr_busy,

  output logic dfi_init_complete
);

  // Word addresses of the core-side registers
  localparam logic [9:0] STATUS = 10'h040;
  localparam logic [9:0] COMMAND = 10'h041;
  localparam logic [9:0] LANE_ECC = 10'h044;
  localparam logic [9:0] LANE_ERR = 10'h048;
  localparam logic [9:0] TRK_OFFSET = 10'h04C;
  localparam logic [9:0] TRK_FILT_A = 10'h050;
  localparam logic [9:0] TRK_FILT_B = 10'h051;
  localparam logic [9:0] MISMATCH = 10'h080;
  localparam logic [9:0] PAT_ADDR = 10'h0C0;
  localparam logic [9:0] PAT_DATA = 10'h0C1;
  localparam logic [9:0] PAT_DATA_LAST = 10'h0C4;
  localparam logic [9:0] LOG_SEL = 10'h0C8;
  localparam logic [9:0] LOG_DATA = 10'h0C9;

  logic [3:0][12:0] wr_dly;
  logic [15:0] trk_base_a;
  logic [15:0] trk_base_b;
  logic [15:0] init_wait;
  logic handshake_rst_n;
  logic req_seen;
  logic log_wait;
  logic log_answer;
  logic request;
  logic copy_request;
  logic write_request;
  logic log_start;
  logic pattern_write;
  logic pattern_blocked;
  logic [1:0] pattern_word;
  logic [3:0][31:0] pattern_stage;
  logic [1:0] log_word;
  logic [31:0] read_data;
  logic [31:0] status;
  logic [9:0] log_sel;
  logic [127:0] log_data;
  logic copy_seen;
  logic core_ready;
  logic init_counting;
  logic [15:0] init_count;

  // Handshake from the APB side
  // Like the APB end, this end is reset by either reset.
  assign handshake_rst_n = rst_n && apb_rst_n;

  sync_2ff u_req_sync (
    .clk(clk),
    .data_in(hs_req),
    .data_out(req_seen)
  );

  assign request = handshake_rst_n && (req_seen != hs_ack) && !log_wait;
  assign copy_request = request && hs_copy;
  assign write_request = request && !hs_copy && hs_write;
  assign log_start = write_request && hs_address == LOG_SEL;
  assign pattern_write = write_request && hs_address == PAT_DATA_LAST;
  assign pattern_blocked = pattern_write && train_busy;

  // A capture-log read holds the acknowledge until training returns the word. A read abandoned
  // by presetn may still complete in the cycle in which training is handed the next one, so we
  // ignore log_read_done in that cycle.
  assign log_answer = log_wait && log_read_done && !log_read;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      hs_ack <= 1'b0;
      log_wait <= 1'b0;
    end else begin
      if ((request && !log_start) || log_answer) begin
        hs_ack <= req_seen;
      end
      if (log_start) begin
        log_wait <= 1'b1;
      end else if (log_answer) begin
        log_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      hs_rdata <= (hs_copy || hs_write) ? 32'd0 : read_data;
      hs_error <= pattern_blocked;
    end
  end

  // Answer held for the pclk side
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(request) || (hs_rdata == $past(hs_rdata) && hs_error == $past(hs_error)));

  // Read data
  assign status = {18'd0, trk_phyupd_active, lane_wr_busy, train_underrun, 1'b0, train_done, train_busy,
                   dfi_init_complete};
  assign pattern_word = 2'(hs_address - PAT_DATA);
  assign log_word = 2'(hs_address - LOG_DATA);

  always_comb begin
    read_data = '0;
    if (hs_address == STATUS) begin
      read_data = status;
    end
    if (hs_address[9:2] == LANE_ECC[9:2]) begin
      read_data = {lane_ecc_uncorr[hs_address[1:0]], lane_ecc_corr[hs_address[1:0]]};
    end
    if (hs_address[9:2] == LANE_ERR[9:2]) begin
      read_data = {31'd0, lane_underrun[hs_address[1:0]]};
    end
    if (hs_address[9:2] == TRK_OFFSET[9:2]) begin
      read_data = {16'd0, trk_offsets[hs_address[1:0]*16 +: 16]};
    end
    if (hs_address == TRK_FILT_A) begin
      read_data = {16'd0, trk_filtered[15:0]};
    end
    if (hs_address == TRK_FILT_B) begin
      read_data = {16'd0, trk_filtered[31:16]};
    end
    if (hs_address[9:6] == MISMATCH[9:6] && hs_address[3:0] <= 4'd8) begin
      read_data = {16'd0, mismatch_counts[(hs_address[5:4]*9 + hs_address[3:0])*16 +: 16]};
    end
    if (hs_address == PAT_ADDR) begin
      read_data = {24'd0, pat_addr};
    end
    if (hs_address >= PAT_DATA && hs_address <= PAT_DATA_LAST) begin
      read_data = pattern_stage[pattern_word];
    end
    if (hs_address == LOG_SEL) begin
      read_data = {22'd0, log_sel};
    end
    if (hs_address >= LOG_DATA && hs_address < LOG_DATA + 10'd4) begin
      read_data = log_data[{log_word, 5'd0} +: 32];
    end
  end

  // Configuration copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ecc_en <= 1'b1;
      cfg_rd_code <= 2'd0;
      cfg_wr_code <= 2'd0;
      init_wait <= 16'd64;
      wr_dly <= '0;
      cfg_rd_lat <= {4{6'd16}};
      cfg_train_source <= 1'b0;
      cfg_train_op <= 1'b0;
      cfg_train_lane_mask <= 4'd0;
      cfg_train_length <= 8'd0;
      cfg_train_seed <= 32'd1;
      cfg_trk_enable <= 2'd0;
      cfg_trk_filter_shift <= 4'd0;
      cfg_trk_interval <= 16'd0;
      trk_base_a <= 16'd0;
      trk_base_b <= 16'd0;
      cfg_trk_threshold <= 16'd0;
      cfg_trk_counts_per_step <= 16'd0;
    end else if (copy_request) begin
      cfg_ecc_en <= apb_ecc_en;
      cfg_rd_code <= apb_rd_code;
      cfg_wr_code <= apb_wr_code;
      init_wait <= apb_init_wait;
      wr_dly <= apb_wr_dly;
      cfg_rd_lat <= apb_rd_lat;
      cfg_train_source <= apb_train_source;
      cfg_train_op <= apb_train_op;
      cfg_train_lane_mask <= apb_train_lane_mask;
      cfg_train_length <= apb_train_length;
      cfg_train_seed <= apb_train_seed;
      cfg_trk_enable <= apb_trk_enable;
      cfg_trk_filter_shift <= apb_trk_filter_shift;
      cfg_trk_interval <= apb_trk_interval;
      trk_base_a <= apb_trk_base_a;
      trk_base_b <= apb_trk_base_b;
      cfg_trk_threshold <= apb_trk_threshold;
      cfg_trk_counts_per_step <= apb_trk_counts_per_step;
    end
  end

  // Copy into tracking
  // We hand tracking the copy strobe and the incoming baselines in the copy cycle itself, so
  // the offset clear and the BASE reload land on the same edge as the new WR_DLY.
  assign trk_load = copy_request;
  assign trk_offset_clear = copy_request ? hs_wr_dly_written : 4'd0;
  assign cfg_trk_base_a = copy_request ? apb_trk_base_a : trk_base_a;
  assign cfg_trk_base_b = copy_request ? apb_trk_base_b : trk_base_b;

  // Pulses to tracking, training and the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_clear <= 1'b0;
      cmd_train_start <= 1'b0;
      cmd_clear_mismatch <= 1'b0;
      cfg_sts_clear <= 1'b0;
    end else begin
      trk_clear <= write_request && hs_address == COMMAND && hs_wdata[3];
      cmd_train_start <= write_request && hs_address == COMMAND && hs_wdata[0];
      cmd_clear_mismatch <= write_request && hs_address == COMMAND && hs_wdata[2];
      cfg_sts_clear <= write_request && hs_address == COMMAND && hs_wdata[1];
    end
  end

  assign pat_data = pattern_stage;

  // Pattern staging and SRAM writes
  // PAT_ADDR advances in the cycle after the write pulse, long before the next access can
  // arrive over the handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pat_addr <= 8'd0;
      pattern_stage <= '0;
      pat_write <= 1'b0;
    end else begin
      pat_write <= pattern_write && !train_busy;
      if (write_request && hs_address == PAT_ADDR) begin
        pat_addr <= hs_wdata[7:0];
      end else if (pat_write) begin
        pat_addr <= pat_addr + 8'd1;
      end
      if (write_request && hs_address >= PAT_DATA && hs_address <= PAT_DATA_LAST && !pattern_blocked) begin
        pattern_stage[pattern_word] <= hs_wdata;
      end
    end
  end

  // Capture-log reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_sel <= 10'd0;
      log_data <= '0;
      log_read <= 1'b0;
    end else begin
      log_read <= log_start;
      if (log_start) begin
        log_sel <= hs_wdata[9:0];
      end
      if (log_answer) begin
        log_data <= log_read_data;
      end
    end
  end

  assign log_lane = log_sel[9:8];
  assign log_addr = log_sel[7:0];

  // Effective write delay, clamped to the 13-bit range
  for (genvar lane = 0; lane < 4; lane++) begin : g_delay
    logic signed [16:0] delay_sum;

    assign delay_sum = $signed({4'd0, wr_dly[lane]}) + $signed({trk_offsets[lane*16+15], trk_offsets[lane*16 +: 16]});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_wr_dly[lane] <= 13'd0;
      end else if (delay_sum < 0) begin
        cfg_wr_dly[lane] <= 13'd0;
      end else if (delay_sum > 17'sd8191) begin
        cfg_wr_dly[lane] <= 13'd8191;
      end else begin
        cfg_wr_dly[lane] <= delay_sum[12:0];
      end
    end
  end

  // DFI initialisation
  // The lane slices release on the same edges as the lanes' own synchronisers, so their
  // resets stand in for the lanes' domains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      copy_seen <= 1'b0;
      init_counting <= 1'b0;
      init_count <= 16'd0;
      dfi_init_complete <= 1'b0;
    end else begin
      core_ready <= rst_shared_h_n && (&rst_lane_h_n) && (&rst_lane_q_n);
      if (copy_request) begin
        copy_seen <= 1'b1;
      end
      if (!init_counting && copy_seen && core_ready) begin
        init_counting <= 1'b1;
        init_count <= init_wait;
      end else if (init_counting && init_count != 16'd0) begin
        init_count <= init_count - 16'd1;
      end
      if (init_counting && init_count == 16'd0) begin
        dfi_init_complete <= 1'b1;
      end
    end
  end

  assign cfg_rd_drain = !dfi_init_complete;

endmodule
