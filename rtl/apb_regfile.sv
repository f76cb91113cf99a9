// APB register file on pclk. It holds the configuration registers and sends work into the
// shared clk_q domain over one req/ack toggle handshake: either a copy of the whole
// configuration or one access to a core-side register. A configuration write completes once
// its copy is acknowledged, or at once while the core is in reset. Core-side accesses wait for
// the core's answer, or fail at once while the core is in reset.
module apb_regfile (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  output logic cfg_ecc_en,
  output logic [1:0] cfg_rd_code,
  output logic [1:0] cfg_wr_code,
  output logic [15:0] cfg_init_wait,
  output logic [3:0][12:0] cfg_wr_dly,
  output logic [3:0][5:0] cfg_rd_lat,
  output logic cfg_train_source,
  output logic cfg_train_op,
  output logic [3:0] cfg_train_lane_mask,
  output logic [7:0] cfg_train_length,
  output logic [31:0] cfg_train_seed,
  output logic [1:0] cfg_trk_enable,
  output logic [3:0] cfg_trk_filter_shift,
  output logic [15:0] cfg_trk_interval,
  output logic [15:0] cfg_trk_base_a,
  output logic [15:0] cfg_trk_base_b,
  output logic [15:0] cfg_trk_threshold,
  output logic [15:0] cfg_trk_counts_per_step,

  output logic hs_req,
  output logic hs_copy,
  output logic hs_write,
  output logic [9:0] hs_address,
  output logic [31:0] hs_wdata,
  output logic [3:0] hs_wr_dly_written,
  input  logic hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic hs_error
);

  // Word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] INIT_WAIT = 10'h001;
  localparam logic [9:0] WR_DLY = 10'h004;
  localparam logic [9:0] RD_LAT = 10'h008;
  localparam logic [9:0] TRAIN_CFG = 10'h00C;
  localparam logic [9:0] TRAIN_SEED = 10'h00D;
  localparam logic [9:0] TRK_CFG = 10'h010;
  localparam logic [9:0] TRK_BASE_A = 10'h011;
  localparam logic [9:0] TRK_BASE_B = 10'h012;
  localparam logic [9:0] TRK_LIMIT = 10'h013;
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
  localparam logic [9:0] LOG_SEL = 10'h0C8;
  localparam logic [9:0] LOG_DATA = 10'h0C9;

  logic [9:0] word;
  logic cfg_hit;
  logic core_hit;
  logic [31:0] cfg_rdata;
  logic handshake_rst_n;
  logic ack_seen;
  logic busy;
  logic copy_pending;
  logic waiting;
  logic waiting_cfg;
  logic access;
  logic cfg_write;
  logic launch_copy;
  logic launch_access;
  logic [3:0] wr_dly_write;

  // Address decode
  assign word = paddr[11:2];

  always_comb begin
    cfg_hit = 1'b0;
    if (word == CTRL || word == INIT_WAIT || word == TRAIN_CFG || word == TRAIN_SEED) begin
      cfg_hit = 1'b1;
    end
    if (word[9:2] == WR_DLY[9:2] || word[9:2] == RD_LAT[9:2]) begin
      cfg_hit = 1'b1;
    end
    if (word[9:2] == TRK_CFG[9:2]) begin
      cfg_hit = 1'b1;
    end
  end

  always_comb begin
    core_hit = 1'b0;
    if (word == STATUS || word == COMMAND || word == TRK_FILT_A || word == TRK_FILT_B) begin
      core_hit = 1'b1;
    end
    if (word[9:2] == LANE_ECC[9:2] || word[9:2] == LANE_ERR[9:2] || word[9:2] == TRK_OFFSET[9:2]) begin
      core_hit = 1'b1;
    end
    if (word[9:6] == MISMATCH[9:6] && word[3:0] <= 4'd8) begin
      core_hit = 1'b1;
    end
    if (word == PAT_ADDR || word == LOG_SEL) begin
      core_hit = 1'b1;
    end
    if ((word >= PAT_DATA && word < PAT_DATA + 10'd4) || (word >= LOG_DATA && word < LOG_DATA + 10'd4)) begin
      core_hit = 1'b1;
    end
  end

  // Configuration read data
  always_comb begin
    cfg_rdata = '0;
    case (word)
      CTRL: cfg_rdata = {27'd0, cfg_wr_code, cfg_rd_code, cfg_ecc_en};
      INIT_WAIT: cfg_rdata = {16'd0, cfg_init_wait};
      TRAIN_CFG: cfg_rdata = {16'd0, cfg_train_length, cfg_train_lane_mask, 2'd0, cfg_train_op, cfg_train_source};
      TRAIN_SEED: cfg_rdata = cfg_train_seed;
      TRK_CFG: cfg_rdata = {cfg_trk_interval, 8'd0, cfg_trk_filter_shift, 2'd0, cfg_trk_enable};
      TRK_BASE_A: cfg_rdata = {16'd0, cfg_trk_base_a};
      TRK_BASE_B: cfg_rdata = {16'd0, cfg_trk_base_b};
      TRK_LIMIT: cfg_rdata = {cfg_trk_counts_per_step, cfg_trk_threshold};
      default: begin
        if (word[9:2] == WR_DLY[9:2]) begin
          cfg_rdata = {19'd0, cfg_wr_dly[word[1:0]]};
        end
        if (word[9:2] == RD_LAT[9:2]) begin
          cfg_rdata = {26'd0, cfg_rd_lat[word[1:0]]};
        end
      end
    endcase
  end

  // Handshake state
  // Both ends are reset by either reset, so a reset of one side never leaves a half-finished
  // transfer behind.
  assign handshake_rst_n = rst_n && core_rst_n;

  sync_2ff u_ack_sync (
    .clk(clk),
    .data_in(hs_ack),
    .data_out(ack_seen)
  );

  assign busy = (hs_req != ack_seen);

  // Transfer decisions
  assign access = psel && penable && !pready && !waiting;
  assign cfg_write = access && cfg_hit && pwrite && (!core_rst_n || !busy);
  assign launch_copy = handshake_rst_n && !busy && (copy_pending || cfg_write);
  assign launch_access = access && core_hit && core_rst_n && !busy && !copy_pending;

  always_comb begin
    wr_dly_write = '0;
    if (cfg_write && word[9:2] == WR_DLY[9:2]) begin
      wr_dly_write[word[1:0]] = 1'b1;
    end
  end

  // Request toggle
  // A copy is owed after every reset of either side and goes out as soon as the core listens.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      hs_req <= 1'b0;
      copy_pending <= 1'b1;
    end else if (launch_copy || launch_access) begin
      hs_req <= !hs_req;
      copy_pending <= 1'b0;
    end
  end

  // Request payload, held until the acknowledge
  always_ff @(posedge clk) begin
    if (launch_copy) begin
      hs_copy <= 1'b1;
      hs_wr_dly_written <= wr_dly_write;
    end else if (launch_access) begin
      hs_copy <= 1'b0;
      hs_write <= pwrite;
      hs_address <= word;
      hs_wdata <= pwdata;
    end
  end

  // APB response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      waiting <= 1'b0;
      waiting_cfg <= 1'b0;
    end else begin
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (waiting) begin
        if (!core_rst_n) begin
          pready <= 1'b1;
          pslverr <= !waiting_cfg;
          waiting <= 1'b0;
        end else if (!busy) begin
          pready <= 1'b1;
          pslverr <= hs_error && !waiting_cfg;
          prdata <= waiting_cfg ? 32'd0 : hs_rdata;
          waiting <= 1'b0;
        end
      end else if (access) begin
        if (cfg_hit && !pwrite) begin
          pready <= 1'b1;
          prdata <= cfg_rdata;
        end else if (cfg_write && !core_rst_n) begin
          pready <= 1'b1;
        end else if (cfg_write) begin
          waiting <= 1'b1;
          waiting_cfg <= 1'b1;
        end else if (core_hit && !core_rst_n) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (launch_access) begin
          waiting <= 1'b1;
          waiting_cfg <= 1'b0;
        end else if (!cfg_hit && !core_hit) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ecc_en <= 1'b1;
      cfg_rd_code <= 2'd0;
      cfg_wr_code <= 2'd0;
      cfg_init_wait <= 16'd64;
      cfg_wr_dly <= '0;
      cfg_rd_lat <= {4{6'd16}};
      cfg_train_source <= 1'b0;
      cfg_train_op <= 1'b0;
      cfg_train_lane_mask <= 4'd0;
      cfg_train_length <= 8'd0;
      cfg_train_seed <= 32'd1;
      cfg_trk_enable <= 2'd0;
      cfg_trk_filter_shift <= 4'd0;
      cfg_trk_interval <= 16'd0;
      cfg_trk_base_a <= 16'd0;
      cfg_trk_base_b <= 16'd0;
      cfg_trk_threshold <= 16'd0;
      cfg_trk_counts_per_step <= 16'd0;
    end else if (cfg_write) begin
      case (word)
        CTRL: begin
          cfg_ecc_en <= pwdata[0];
          cfg_rd_code <= pwdata[2:1];
          cfg_wr_code <= pwdata[4:3];
        end
        INIT_WAIT: cfg_init_wait <= pwdata[15:0];
        TRAIN_CFG: begin
          cfg_train_source <= pwdata[0];
          cfg_train_op <= pwdata[1];
          cfg_train_lane_mask <= pwdata[7:4];
          cfg_train_length <= pwdata[15:8];
        end
        TRAIN_SEED: cfg_train_seed <= pwdata;
        TRK_CFG: begin
          cfg_trk_enable <= pwdata[1:0];
          cfg_trk_filter_shift <= pwdata[7:4];
          cfg_trk_interval <= pwdata[31:16];
        end
        TRK_BASE_A: cfg_trk_base_a <= pwdata[15:0];
        TRK_BASE_B: cfg_trk_base_b <= pwdata[15:0];
        TRK_LIMIT: begin
          cfg_trk_threshold <= pwdata[15:0];
          cfg_trk_counts_per_step <= pwdata[31:16];
        end
        default: begin
          if (word[9:2] == WR_DLY[9:2]) begin
            cfg_wr_dly[word[1:0]] <= pwdata[12:0];
          end
          if (word[9:2] == RD_LAT[9:2]) begin
            cfg_rd_lat[word[1:0]] <= pwdata[5:0];
          end
        end
      endcase
    end
  end

endmodule
