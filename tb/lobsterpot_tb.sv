// Self-checking testbench of lobsterpot_phy
module lobsterpot_tb;
  import lp_model::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_INIT_WAIT = 12'h004;
  localparam logic [11:0] ADDR_WR_DLY = 12'h010;
  localparam logic [11:0] ADDR_RD_LAT = 12'h020;
  localparam logic [11:0] ADDR_TRAIN_CFG = 12'h030;
  localparam logic [11:0] ADDR_TRAIN_SEED = 12'h034;
  localparam logic [11:0] ADDR_TRK_CFG = 12'h040;
  localparam logic [11:0] ADDR_TRK_BASE_A = 12'h044;
  localparam logic [11:0] ADDR_TRK_BASE_B = 12'h048;
  localparam logic [11:0] ADDR_TRK_LIMIT = 12'h04C;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_COMMAND = 12'h104;
  localparam logic [11:0] ADDR_LANE_ECC = 12'h110;
  localparam logic [11:0] ADDR_LANE_ERR = 12'h120;
  localparam logic [11:0] ADDR_TRK_OFFSET = 12'h130;
  localparam logic [11:0] ADDR_TRK_FILT = 12'h140;
  localparam logic [11:0] ADDR_MISMATCH = 12'h200;
  localparam logic [11:0] ADDR_PAT_ADDR = 12'h300;
  localparam logic [11:0] ADDR_PAT_DATA = 12'h304;
  localparam logic [11:0] ADDR_LOG_SEL = 12'h320;
  localparam logic [11:0] ADDR_LOG_DATA = 12'h324;

  localparam logic [31:0] CMD_TRAIN_START = 32'h1;
  localparam logic [31:0] CMD_CLEAR_LANE_STATUS = 32'h2;
  localparam logic [31:0] CMD_CLEAR_MISMATCH = 32'h4;
  localparam logic [31:0] CMD_CLEAR_TRACKING = 32'h8;

  localparam longint NONE = -1000000;

  // One DFI word of the controller's plan for one lane
  typedef struct packed {
    logic [3:0] rd_en;
    logic [3:0] wr_en;
    logic [255:0] wr_data;
    logic [31:0] wr_mask;
    logic [3:0] rd_given;
    logic [3:0] rd_missing;
    logic [3:0] rd_second;
    logic [3:0] rd_lead;
    logic [319:0] rd_words;
  } dfi_word_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] dbi;
    longint fifo_edge;
    longint burst_edge;
  } read_expect_t;

  // A beat written while a coding change lands may carry either coding (the new_* fields)
  typedef struct packed {
    logic [4:0] steps;
    logic par;
    logic dmi;
    logic [7:0] dq;
    logic changing;
    logic new_par;
    logic new_dmi;
    logic [7:0] new_dq;
    longint order;
  } beat_expect_t;

  typedef struct packed {
    int lane;
    int half;
    int beat;
    int pin;
  } train_flip_t;

  // A write half as it was planned, and a tx word as it was seen, for naming the delay a half
  // actually left with
  typedef struct packed {
    longint base;
    int delay;
    link_half_t half;
  } sent_half_t;

  typedef struct packed {
    logic oe;
    logic [4:0] dly;
    link_half_t word;
  } tx_seen_t;

  // Run control
  string test_name;
  real period_ns = 0.0;
  real watchdog_ns = 400000.0;
  bit clock_go = 0;
  longint phy_edge_count = 0;
  int error_count = 0;
  int max_errors = 20;
  bit trace = 0;
  string first_error = "";
  bit finished = 0;

  // Clocks, resets and the DUT's ports
  logic clk_phy = 0;
  logic clk_rst_n = 1;
  logic rst_n = 1;
  logic pclk = 0;
  logic presetn = 1;

  logic [63:0] tx_dq [4];
  logic [7:0] tx_dmi [4];
  logic [7:0] tx_par [4];
  logic tx_oe [4];
  logic [4:0] tx_dly [4];
  logic [63:0] rx_dq [4];
  logic [7:0] rx_dmi [4];
  logic [7:0] rx_par [4];
  logic rx_valid [4];
  logic rdqs_div [4];

  logic [255:0] dfi_wrdata [4];
  logic [31:0] dfi_wrdata_mask [4];
  logic [3:0] dfi_wrdata_en [4];
  logic [3:0] dfi_rddata_en [4];
  logic [255:0] dfi_rddata [4];
  logic [31:0] dfi_rddata_dbi [4];
  logic [3:0] dfi_rddata_valid [4];

  logic dfi_phyupd_req [2];
  logic dfi_phyupd_ack [2];
  logic [1:0] dfi_phyupd_type [2];
  logic dfi_osc_req [2];
  logic dfi_osc_valid [2];
  logic [15:0] dfi_osc_count [2];
  logic dfi_init_complete;
  logic clk_dfi [2];

  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  lobsterpot_phy dut (
    .clk_phy(clk_phy),
    .clk_rst_n(clk_rst_n),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),

    .tx_dq_l0(tx_dq[0]),
    .tx_dmi_l0(tx_dmi[0]),
    .tx_par_l0(tx_par[0]),
    .tx_oe_l0(tx_oe[0]),
    .tx_dly_l0(tx_dly[0]),
    .rx_dq_l0(rx_dq[0]),
    .rx_dmi_l0(rx_dmi[0]),
    .rx_par_l0(rx_par[0]),
    .rx_valid_l0(rx_valid[0]),
    .rdqs_div0(rdqs_div[0]),

    .tx_dq_l1(tx_dq[1]),
    .tx_dmi_l1(tx_dmi[1]),
    .tx_par_l1(tx_par[1]),
    .tx_oe_l1(tx_oe[1]),
    .tx_dly_l1(tx_dly[1]),
    .rx_dq_l1(rx_dq[1]),
    .rx_dmi_l1(rx_dmi[1]),
    .rx_par_l1(rx_par[1]),
    .rx_valid_l1(rx_valid[1]),
    .rdqs_div1(rdqs_div[1]),

    .tx_dq_l2(tx_dq[2]),
    .tx_dmi_l2(tx_dmi[2]),
    .tx_par_l2(tx_par[2]),
    .tx_oe_l2(tx_oe[2]),
    .tx_dly_l2(tx_dly[2]),
    .rx_dq_l2(rx_dq[2]),
    .rx_dmi_l2(rx_dmi[2]),
    .rx_par_l2(rx_par[2]),
    .rx_valid_l2(rx_valid[2]),
    .rdqs_div2(rdqs_div[2]),

    .tx_dq_l3(tx_dq[3]),
    .tx_dmi_l3(tx_dmi[3]),
    .tx_par_l3(tx_par[3]),
    .tx_oe_l3(tx_oe[3]),
    .tx_dly_l3(tx_dly[3]),
    .rx_dq_l3(rx_dq[3]),
    .rx_dmi_l3(rx_dmi[3]),
    .rx_par_l3(rx_par[3]),
    .rx_valid_l3(rx_valid[3]),
    .rdqs_div3(rdqs_div[3]),

    .dfi_wrdata_l0(dfi_wrdata[0]),
    .dfi_wrdata_mask_l0(dfi_wrdata_mask[0]),
    .dfi_wrdata_en_l0(dfi_wrdata_en[0]),
    .dfi_rddata_en_l0(dfi_rddata_en[0]),
    .dfi_rddata_l0(dfi_rddata[0]),
    .dfi_rddata_dbi_l0(dfi_rddata_dbi[0]),
    .dfi_rddata_valid_l0(dfi_rddata_valid[0]),

    .dfi_wrdata_l1(dfi_wrdata[1]),
    .dfi_wrdata_mask_l1(dfi_wrdata_mask[1]),
    .dfi_wrdata_en_l1(dfi_wrdata_en[1]),
    .dfi_rddata_en_l1(dfi_rddata_en[1]),
    .dfi_rddata_l1(dfi_rddata[1]),
    .dfi_rddata_dbi_l1(dfi_rddata_dbi[1]),
    .dfi_rddata_valid_l1(dfi_rddata_valid[1]),

    .dfi_wrdata_l2(dfi_wrdata[2]),
    .dfi_wrdata_mask_l2(dfi_wrdata_mask[2]),
    .dfi_wrdata_en_l2(dfi_wrdata_en[2]),
    .dfi_rddata_en_l2(dfi_rddata_en[2]),
    .dfi_rddata_l2(dfi_rddata[2]),
    .dfi_rddata_dbi_l2(dfi_rddata_dbi[2]),
    .dfi_rddata_valid_l2(dfi_rddata_valid[2]),

    .dfi_wrdata_l3(dfi_wrdata[3]),
    .dfi_wrdata_mask_l3(dfi_wrdata_mask[3]),
    .dfi_wrdata_en_l3(dfi_wrdata_en[3]),
    .dfi_rddata_en_l3(dfi_rddata_en[3]),
    .dfi_rddata_l3(dfi_rddata[3]),
    .dfi_rddata_dbi_l3(dfi_rddata_dbi[3]),
    .dfi_rddata_valid_l3(dfi_rddata_valid[3]),

    .dfi_phyupd_req_a(dfi_phyupd_req[0]),
    .dfi_phyupd_ack_a(dfi_phyupd_ack[0]),
    .dfi_phyupd_type_a(dfi_phyupd_type[0]),
    .dfi_osc_req_a(dfi_osc_req[0]),
    .dfi_osc_valid_a(dfi_osc_valid[0]),
    .dfi_osc_count_a(dfi_osc_count[0]),

    .dfi_phyupd_req_b(dfi_phyupd_req[1]),
    .dfi_phyupd_ack_b(dfi_phyupd_ack[1]),
    .dfi_phyupd_type_b(dfi_phyupd_type[1]),
    .dfi_osc_req_b(dfi_osc_req[1]),
    .dfi_osc_valid_b(dfi_osc_valid[1]),
    .dfi_osc_count_b(dfi_osc_count[1]),

    .dfi_init_complete(dfi_init_complete),
    .clk_dfi_a(clk_dfi[0]),
    .clk_dfi_b(clk_dfi[1]),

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

  // Edge numbering: edge 0 is a clk_q edge, so clk_q rises on multiples of four
  longint edge_base = 0;
  bit edge_known = 0;
  longint last_dfi_edge [2];

  // Configuration as the core holds it
  bit cfg_ecc_enable;
  int cfg_rd_code;
  int cfg_wr_code;
  int cfg_wr_dly [4];
  int cfg_rd_lat [4];
  logic [31:0] cfg_trk_cfg;
  logic [31:0] cfg_trk_base_a;
  logic [31:0] cfg_trk_base_b;
  logic [31:0] cfg_trk_limit;

  // Model state
  int trk_offset [4];
  tracking_channel tracking [2];
  pattern_source pattern;
  int ecc_corrected [4];
  int ecc_uncorrectable [4];
  bit underrun_expected [4];
  int mismatch_model [4][9];
  logic [127:0] log_model [4][256];
  logic [127:0] log_staging [4];
  train_flip_t train_flips [$];

  bit train_bypass;
  bit train_write_active;
  bit train_read_active;
  logic [3:0] train_mask;
  int train_index [4];
  int train_lag [4] = '{0, 0, 0, 0};

  // Controller plan, expectations and the deserializer's schedule
  dfi_word_t plan [4][$];
  read_expect_t read_expect [4][longint];
  beat_expect_t tx_expect [4][longint];
  link_half_t deliver [4][longint];
  link_half_t stale_words [4][$];
  longint last_launch [4];
  int strobe_extra [4];
  int extra_left [4];
  real strobe_phase [4];
  int lane_lead [4];

  int data_style;
  int read_error_percent;
  bit clean_reads;

  // Coding before a CTRL change that is landing, and the coding each half was seen with
  bit change_open;
  bit change_ecc_enable;
  int change_wr_code;
  bit change_choice [4][longint];
  longint last_old_order [4];
  longint first_new_order [4];
  int changing_halves;

  // Start-up and reset state
  bit init_level;
  bit reset_wait;
  longint init_rise_edge;
  longint init_fall_edge;
  longint reset_fall_edge;
  longint core_rise_edge;

  // Tracking responder
  int osc_answers [2][$];
  longint osc_due [2];
  int osc_due_count [2];
  longint osc_last_request [2];
  int osc_interval [2];
  int osc_delay;
  bit ack_drive [2];
  int ack_count [2];
  int ack_delay [2];
  longint resume_edge [2];
  int resume_gap [2];
  string update_note [2];
  int step_queue [2][$];
  bit req_previous [2];
  int handshakes [2];
  bit lead_write [2];
  int lead_writes [2];

  // Statistics
  longint window_start;
  longint window_end;
  longint window_read_halves;
  longint window_write_beats;
  longint read_halves_checked;
  longint write_beats_checked;
  int worst_latency [4];
  int worst_latency_all;

  // Pin values chosen by the runs. Only module processes write the DUT's inputs, because logic
  // that depends on a variable written from a class method is not re-evaluated by the simulator.
  logic [3:0] next_rd_en [4];
  logic [3:0] next_wr_en [4];
  logic [255:0] next_wrdata [4];
  logic [31:0] next_wrmask [4];
  logic next_ack [2];
  logic next_osc_valid [2];
  logic [15:0] next_osc_count [2];
  bit strobe_emit [4];
  bit strobe_launch [4];
  link_half_t strobe_word [4];

  // APB agent
  bit apb_active;
  int apb_requested;
  int apb_served;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] result_data;
  bit result_error;
  bit result_abandoned;
  int result_waits;
  int apb_phase;

  // Write delay in force per lane, the effective delay last passed to it, and the history
  // kept while a change is under way
  write_delay_lane wr_delay [4];
  int delay_seen [4];
  bit delay_window [4];
  longint explain_until [4];
  sent_half_t sent_halves [4][longint];
  bit explained [4][longint];
  tx_seen_t tx_seen [4][longint];
  string tx_note [4];
  string read_note;
  bit tx_muted [4];
  int tx_muted_count [4];

  // clk_rst_n alone
  bit clock_hold;
  bit clock_watch;
  bit clock_stop_reported;
  bit clock_restart_reported;
  bit dfi_hold_reported;
  longint clock_fall_edge;
  longint clock_rise_edge;
  longint clock_restart_edge;
  logic [1176:0] dfi_hold_snapshot;
  bit hold_drive_request;

  // Reset agent
  logic rst_n_request = 0;
  logic clk_rst_n_request = 0;
  logic presetn_request = 0;
  real reset_fraction = 0.3;
  int stale_gap_request;
  bit junk_request;

  class bench_env;

    // Error reporting
    function automatic real now_ns();
      return $realtime / 1ns;
    endfunction

    function automatic void finish_run();
      if (finished) begin
        return;
      end
      finished = 1;
      if (error_count > 0) begin
        $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    function automatic void fail(string reason);
      error_count++;
      if (error_count == 1) begin
        first_error = reason;
      end
      if (error_count <= max_errors) begin
        $display("ERROR %0.3f ns: %s", now_ns(), reason);
      end
      if (error_count >= max_errors) begin
        finish_run();
      end
    endfunction

    function automatic void note(string text);
      $display("%0.3f ns: %s", now_ns(), text);
    endfunction

    // Edge numbering
    function automatic longint raw_edge();
      return longint'($rtoi(now_ns() / period_ns + 0.5));
    endfunction

    function automatic longint edge_now();
      return raw_edge() - edge_base;
    endfunction

    // Last clk_phy edge at or before now, for events between edges
    function automatic longint edge_before_now();
      return longint'($rtoi($floor(now_ns() / period_ns))) - edge_base;
    endfunction

    // Random data
    function automatic logic [63:0] random_half_data(int style);
      logic [63:0] data;
      logic [7:0] edge_bytes [8];
      int pick;
      data = {$urandom, $urandom};
      if (style == 0) begin
        return data;
      end
      edge_bytes = '{8'h0F, 8'h1F, 8'hF0, 8'h3C, 8'h01, 8'hFE, 8'hF7, 8'h88};
      case ($urandom_range(0, 9))
        0, 1: begin
          for (int b = 0; b < 8; b++) begin
            data[8*b +: 8] = $urandom_range(0, 1) ? 8'hFF : 8'h00;
          end
        end
        2: begin
          data = $urandom_range(0, 1) ? 64'h0 : '1;
        end
        3: begin
          for (int b = 0; b < 8; b++) begin
            pick = $urandom_range(0, 7);
            data[8*b +: 8] = edge_bytes[pick];
          end
        end
        4: begin
          for (int b = 0; b < 8; b++) begin
            data[8*b +: 8] = $urandom_range(0, 1) ? 8'hFF : 8'h00;
          end
          pick = $urandom_range(0, 7);
          data[8*pick +: 8] = edge_bytes[$urandom_range(0, 7)];
        end
        default: begin
        end
      endcase
      return data;
    endfunction

    function automatic link_half_t flip_bit(link_half_t half, int position);
      logic [79:0] vector;
      vector = half;
      vector[position] = ~vector[position];
      return vector;
    endfunction

    // A half as the DRAM returns it under the current read coding
    function automatic link_half_t random_read_word();
      link_half_t half;
      int first;
      int second;
      half = write_encode(random_half_data(data_style), $urandom, cfg_rd_code, 0, 0);
      if ($urandom_range(0, 3) == 0) begin
        if (cfg_rd_code == CODE_COPY && half.dmi == 8'hFF) begin
          for (int b = 0; b < 8; b++) begin
            half.dq[8*b + 1 +: 7] = $urandom;
          end
        end else if (cfg_rd_code != CODE_RAW && cfg_rd_code != 3) begin
          half.dmi = $urandom;
        end
      end
      half.par = (cfg_ecc_enable || clean_reads) ? check_bits({half.dmi, half.dq}) : $urandom;
      if (!clean_reads && read_error_percent > 0 && $urandom_range(1, 100) <= read_error_percent) begin
        first = $urandom_range(0, 79);
        half = flip_bit(half, first);
        if ($urandom_range(0, 3) == 0) begin
          second = (first + $urandom_range(1, 79)) % 80;
          half = flip_bit(half, second);
        end
      end
      return half;
    endfunction

    function automatic dfi_word_t new_word(logic [3:0] rd_en, logic [3:0] wr_en);
      dfi_word_t word;
      word = '0;
      word.rd_en = rd_en;
      word.wr_en = wr_en;
      for (int p = 0; p < 4; p++) begin
        word.wr_data[64*p +: 64] = random_half_data(data_style);
      end
      word.wr_mask = $urandom;
      return word;
    endfunction

    function automatic int effective_delay(int lane);
      return clamp_delay(cfg_wr_dly[lane] + trk_offset[lane]);
    endfunction

    // Configuration shadow
    function automatic void shadow_defaults();
      cfg_ecc_enable = 1;
      cfg_rd_code = 0;
      cfg_wr_code = 0;
      for (int lane = 0; lane < 4; lane++) begin
        cfg_wr_dly[lane] = 0;
        cfg_rd_lat[lane] = 16;
      end
      cfg_trk_cfg = 0;
      cfg_trk_base_a = 0;
      cfg_trk_base_b = 0;
      cfg_trk_limit = 0;
      reload_tracking();
    endfunction

    function automatic void reload_tracking();
      logic [31:0] base_setting [2];
      base_setting = '{cfg_trk_base_a, cfg_trk_base_b};
      for (int channel = 0; channel < 2; channel++) begin
        if (tracking[channel].configure(int'(base_setting[channel][15:0]), int'(cfg_trk_cfg[7:4]), int'(cfg_trk_limit[15:0]), int'(cfg_trk_limit[31:16]))) begin
          trk_offset[2*channel] = 0;
          trk_offset[2*channel + 1] = 0;
        end
      end
    endfunction

    function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      if (word_address == ADDR_CTRL) begin
        cfg_ecc_enable = data[0];
        cfg_rd_code = int'(data[2:1]);
        cfg_wr_code = int'(data[4:3]);
      end else if (word_address >= ADDR_WR_DLY && word_address < ADDR_WR_DLY + 16) begin
        cfg_wr_dly[(word_address - ADDR_WR_DLY) / 4] = int'(data[12:0]);
        trk_offset[(word_address - ADDR_WR_DLY) / 4] = 0;
      end else if (word_address >= ADDR_RD_LAT && word_address < ADDR_RD_LAT + 16) begin
        cfg_rd_lat[(word_address - ADDR_RD_LAT) / 4] = int'(data[5:0]);
      end else if (word_address == ADDR_TRK_CFG) begin
        for (int channel = 0; channel < 2; channel++) begin
          if (data[channel] && !cfg_trk_cfg[channel]) begin
            tracking[channel].restart();
          end
        end
        cfg_trk_cfg = data & 32'hFFFF_00F3;
      end else if (word_address == ADDR_TRK_BASE_A) begin
        cfg_trk_base_a = data & 32'h0000_FFFF;
      end else if (word_address == ADDR_TRK_BASE_B) begin
        cfg_trk_base_b = data & 32'h0000_FFFF;
      end else if (word_address == ADDR_TRK_LIMIT) begin
        cfg_trk_limit = data;
      end
      reload_tracking();
    endfunction

    // Clear of the core-side state by rst_n
    function automatic void model_core_reset();
      for (int lane = 0; lane < 4; lane++) begin
        trk_offset[lane] = 0;
        ecc_corrected[lane] = 0;
        ecc_uncorrectable[lane] = 0;
        underrun_expected[lane] = 0;
        train_index[lane] = 0;
        for (int pin = 0; pin < 9; pin++) begin
          mismatch_model[lane][pin] = 0;
        end
      end
      for (int channel = 0; channel < 2; channel++) begin
        tracking[channel].reset();
        step_queue[channel].delete();
        osc_due[channel] = NONE;
        osc_last_request[channel] = NONE;
        ack_drive[channel] = 0;
        ack_count[channel] = 0;
        req_previous[channel] = 0;
        next_ack[channel] = 0;
        next_osc_valid[channel] = 0;
      end
      reload_tracking();
      for (int lane = 0; lane < 4; lane++) begin
        wr_delay[lane].core_reset(reset_fall_edge);
        delay_seen[lane] = effective_delay(lane);
      end
      train_bypass = 0;
      train_write_active = 0;
      train_read_active = 0;
    endfunction

    // Index of the lane's next training half, or -1 once the run has no more
    function automatic int next_training_half(int lane, string action);
      int index;
      index = train_index[lane];
      if (index >= pattern.halves()) begin
        fail($sformatf("bench: lane %0d %s more training halves than the run has", lane, action));
        index = -1;
      end
      train_index[lane]++;
      return index;
    endfunction

    // Read and write expectations of one DFI word
    function automatic void register_writes(int lane, longint sample_edge, dfi_word_t word, int delay);
      logic [63:0] data;
      logic [7:0] mask;
      link_half_t half;
      link_half_t old_half;
      longint position;
      beat_expect_t beat;
      int index;
      for (int p = 0; p < 4; p++) begin
        if (word.wr_en[p]) begin
          data = word.wr_data[64*p +: 64];
          mask = word.wr_mask[8*p +: 8];
          if (train_write_active && train_mask[lane]) begin
            index = next_training_half(lane, "wrote");
            if (index >= 0) begin
              data = pattern.half_data(index);
              mask = beat_parity(data);
            end
          end
          half = write_encode(data, mask, cfg_wr_code, cfg_ecc_enable, train_bypass);
          old_half = half;
          if (change_open) begin
            old_half = write_encode(data, mask, change_wr_code, change_ecc_enable, train_bypass);
          end
          if (old_half != half) begin
            changing_halves++;
          end
          position = write_beat_position(sample_edge, p, delay >> 5);
          wr_delay[lane].occupy((position + 7) / 8);
          if (explaining(lane)) begin
            sent_halves[lane][4 * sample_edge + p] = '{base: write_beat_position(sample_edge, p, 0), delay: delay >> 5, half: old_half};
          end
          for (int b = 0; b < 8; b++) begin
            beat.steps = delay[4:0];
            beat.par = old_half.par[b];
            beat.dmi = old_half.dmi[b];
            beat.dq = old_half.dq[8*b +: 8];
            beat.new_par = half.par[b];
            beat.new_dmi = half.dmi[b];
            beat.new_dq = half.dq[8*b +: 8];
            beat.changing = (old_half != half);
            beat.order = 4 * sample_edge + p;
            if (tx_expect[lane].exists(position + b)) begin
              fail($sformatf("bench: lane %0d two beats planned at position %0d", lane, position + b));
            end
            tx_expect[lane][position + b] = beat;
          end
        end
      end
    endfunction

    // One pin of a training half flipped in the given beats
    function automatic void flip_beats(int lane, int half, int pin, logic [7:0] beats);
      for (int beat = 0; beat < 8; beat++) begin
        if (beats[beat]) begin
          train_flips.push_back('{lane: lane, half: half, beat: beat, pin: pin});
        end
      end
    endfunction

    function automatic link_half_t training_read_word(int lane, int index);
      link_half_t half;
      train_flip_t flip;
      logic [63:0] expected;
      logic [7:0] expected_dmi;
      expected = pattern.half_data(index);
      expected_dmi = beat_parity(expected);
      half.dq = expected;
      half.dmi = expected_dmi;
      half.par = $urandom;
      foreach (train_flips[i]) begin
        flip = train_flips[i];
        if (flip.lane == lane && flip.half == index) begin
          if (flip.pin == 8) begin
            half.dmi[flip.beat] = ~half.dmi[flip.beat];
          end else begin
            half.dq[8*flip.beat + flip.pin] = ~half.dq[8*flip.beat + flip.pin];
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        for (int pin = 0; pin < 8; pin++) begin
          if (half.dq[8*b + pin] != expected[8*b + pin] && mismatch_model[lane][pin] < 65535) begin
            mismatch_model[lane][pin]++;
          end
        end
        if (half.dmi[b] != expected_dmi[b] && mismatch_model[lane][8] < 65535) begin
          mismatch_model[lane][8]++;
        end
      end
      if (index % 2 == 0) begin
        log_staging[lane][63:0] = half.dq;
      end else begin
        log_staging[lane][127:64] = half.dq;
        log_model[lane][index / 2] = log_staging[lane];
      end
      return half;
    endfunction

    function automatic void register_reads(int lane, longint sample_edge, dfi_word_t word);
      longint fifo_edge;
      longint launch;
      longint key;
      link_half_t half;
      dfi_half_t out;
      ecc_result_t result;
      read_expect_t expected;
      int lead;
      int index;
      for (int p = 0; p < 4; p++) begin
        if (word.rd_en[p]) begin
          fifo_edge = read_fifo_edge(sample_edge, p, cfg_rd_lat[lane]);
          if (word.rd_missing[p]) begin
            underrun_expected[lane] = 1;
            continue;
          end
          half = word.rd_given[p] ? link_half_t'(word.rd_words[80*p +: 80]) : random_read_word();
          if (train_read_active && train_mask[lane]) begin
            index = next_training_half(lane, "read");
            if (index >= 0) begin
              half = training_read_word(lane, index);
            end
          end
          out = read_decode(half, cfg_rd_code, cfg_ecc_enable, train_bypass, result);
          if (cfg_ecc_enable && !train_bypass) begin
            if (result == ECC_CORRECTED && ecc_corrected[lane] < 65535) begin
              ecc_corrected[lane]++;
            end
            if (result == ECC_UNCORRECTABLE && ecc_uncorrectable[lane] < 65535) begin
              ecc_uncorrectable[lane]++;
            end
          end
          expected.data = out.data;
          expected.dbi = out.dbi;
          expected.fifo_edge = fifo_edge;
          expected.burst_edge = word.rd_second[p] ? fifo_edge - 1 : fifo_edge;
          key = 4 * read_port_edge(fifo_edge) + read_port_slot(fifo_edge);
          if (read_expect[lane].exists(key)) begin
            fail($sformatf("bench: lane %0d two halves planned for one read slot", lane));
          end
          read_expect[lane][key] = expected;
          lead = (word.rd_lead != 0) ? int'(word.rd_lead) : lane_lead[lane];
          launch = fifo_edge - lead - 1;
          if (launch < edge_now() + 2) begin
            fail($sformatf("bench: lane %0d read word launch at edge %0d is too early to schedule", lane, launch));
          end
          if (deliver[lane].exists(launch)) begin
            fail($sformatf("bench: lane %0d two words on strobe edge %0d", lane, launch));
          end
          deliver[lane][launch] = half;
        if (trace) begin
          note($sformatf("lane %0d read at FIFO edge %0d, word launched at strobe edge %0d, due in slot %0d of edge %0d", lane, fifo_edge, launch, key % 4, key / 4));
        end
        end
      end
    endfunction

    // Read port check of the word presented from clk_q edge x
    function automatic void check_read_port(int lane, longint x);
      longint key;
      read_expect_t expected;
      bit valid;
      int latency;
      if (read_expect[lane].first(key)) begin
        while (key < 4 * x) begin
          fail($sformatf("lane %0d read half due at edge %0d slot %0d was never checked", lane, key / 4, key % 4));
          read_expect[lane].delete(key);
          if (!read_expect[lane].first(key)) begin
            break;
          end
        end
      end
      if (trace && dfi_rddata_valid[lane] !== 4'b0) begin
        note($sformatf("lane %0d read word from edge %0d: valid %b", lane, x, dfi_rddata_valid[lane]));
      end
      for (int slot = 0; slot < 4; slot++) begin
        key = 4 * x + slot;
        valid = dfi_rddata_valid[lane][slot];
        if (read_expect[lane].exists(key)) begin
          expected = read_expect[lane][key];
          read_expect[lane].delete(key);
          if (valid !== 1'b1) begin
            fail($sformatf("lane %0d read half (FIFO read at edge %0d) missing in slot %0d of the word from edge %0d", lane, expected.fifo_edge, slot, x));
          end else if (dfi_rddata[lane][64*slot +: 64] !== expected.data || dfi_rddata_dbi[lane][8*slot +: 8] !== expected.dbi) begin
            fail($sformatf("lane %0d read slot %0d of the word from edge %0d: expected data %h dbi %h, seen %h dbi %h", lane, slot, x, expected.data, expected.dbi, dfi_rddata[lane][64*slot +: 64], dfi_rddata_dbi[lane][8*slot +: 8]));
          end else begin
            read_halves_checked++;
            latency = int'(x - expected.burst_edge);
            if (latency > worst_latency[expected.burst_edge % 4]) begin
              worst_latency[expected.burst_edge % 4] = latency;
            end
            if (latency > worst_latency_all) begin
              worst_latency_all = latency;
            end
            if (x >= window_start && x < window_end) begin
              window_read_halves++;
            end
          end
        end else if (valid !== 1'b0) begin
          fail($sformatf("lane %0d unexpected read valid in slot %0d of the word from edge %0d%s", lane, slot, x, read_note));
        end
      end
    endfunction

    // Every half written across a coding change carries the old or the new coding of every
    // field, and no half carries the old one after a half sampled before it carried the new one
    function automatic void coding_seen(int lane, longint order, bit new_coding);
      if (change_choice[lane].exists(order) && change_choice[lane][order] != new_coding) begin
        fail($sformatf("lane %0d write half %0d.%0d mixes the coding before and after a configuration change", lane, order / 4, order % 4));
      end
      change_choice[lane][order] = new_coding;
      if (new_coding) begin
        if (order < last_old_order[lane]) begin
          fail($sformatf("lane %0d write half %0d.%0d has the new coding, a later half still had the old one", lane, order / 4, order % 4));
        end
        if (order < first_new_order[lane]) begin
          first_new_order[lane] = order;
        end
      end else begin
        if (order > first_new_order[lane]) begin
          fail($sformatf("lane %0d write half %0d.%0d has the old coding, an earlier half already had the new one", lane, order / 4, order % 4));
        end
        if (order > last_old_order[lane]) begin
          last_old_order[lane] = order;
        end
      end
    endfunction

    function automatic bit change_in_flight();
      longint key;
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_expect[lane].first(key)) begin
          do begin
            if (tx_expect[lane][key].changing) begin
              return 1;
            end
          end while (tx_expect[lane].next(key));
        end
      end
      return 0;
    endfunction

    // Halves sampled from here on may carry the new CTRL coding, which the caller has already
    // put in the shadow
    function automatic void open_change(bit old_ecc_enable, int old_wr_code);
      change_open = 1;
      changing_halves = 0;
      change_ecc_enable = old_ecc_enable;
      change_wr_code = old_wr_code;
      for (int lane = 0; lane < 4; lane++) begin
        change_choice[lane].delete();
        last_old_order[lane] = -(longint'(1) << 40);
        first_new_order[lane] = longint'(1) << 40;
      end
    endfunction

    function automatic void close_change();
      change_open = 0;
      if (changing_halves == 0) begin
        fail("bench: no write half was sampled while a coding change was landing");
      end
    endfunction

    // Write-delay bookkeeping. A change the bench announces (a WR_DLY write) opens a window from
    // the start of its APB access; any other change of the effective delay is picked up here.
    function automatic void follow_delay(int lane);
      int value;
      value = effective_delay(lane);
      if (!delay_window[lane] && value != delay_seen[lane]) begin
        delay_seen[lane] = value;
        wr_delay[lane].change(value, edge_now() - 8);
        wr_delay[lane].landed(edge_now() + 8);
      end
    endfunction

    function automatic void open_delay_change(int lane, int value);
      delay_window[lane] = 1;
      wr_delay[lane].change(value, edge_now());
    endfunction

    function automatic void close_delay_change(int lane);
      delay_seen[lane] = effective_delay(lane);
      wr_delay[lane].landed(edge_now() + 8);
      delay_window[lane] = 0;
    endfunction

    function automatic int delay_for_word(int lane, longint sample_edge);
      bit ambiguous;
      bit was_pending;
      int delay;
      was_pending = wr_delay[lane].pending;
      delay = wr_delay[lane].take(sample_edge, effective_delay(lane), ambiguous);
      if (ambiguous) begin
        fail($sformatf("bench: lane %0d write sampled at edge %0d follows a gap in which the new write delay may or may not have been taken into force", lane, sample_edge));
      end
      if (was_pending && !wr_delay[lane].pending) begin
        explain_until[lane] = sample_edge + 100 + (delay >> 8);
        if (trace) begin
          note($sformatf("lane %0d takes write delay %0d from the word sampled at edge %0d", lane, delay, sample_edge));
        end
      end
      return delay;
    endfunction

    function automatic bit explaining(int lane);
      return wr_delay[lane].pending || edge_now() <= explain_until[lane];
    endfunction

    function automatic void trim_history(int lane, longint c);
      longint key;
      while (tx_seen[lane].first(key) && key < c - 300) begin
        tx_seen[lane].delete(key);
      end
      while (sent_halves[lane].first(key)) begin
        if (sent_halves[lane][key].base >= 8 * (c - 300)) begin
          break;
        end
        sent_halves[lane].delete(key);
        explained[lane].delete(key);
      end
    endfunction

    // Number of beats of a half that match the tx history at this delay, up to edge c, or -1 on
    // the first beat that does not
    function automatic int beats_at(int lane, sent_half_t sent, int delay, longint c);
      longint position;
      int beat;
      int matched;
      tx_seen_t seen;
      matched = 0;
      for (int b = 0; b < 8; b++) begin
        position = sent.base + delay + b;
        if (position / 8 > c) begin
          break;
        end
        if (!tx_seen[lane].exists(position / 8)) begin
          return -1;
        end
        seen = tx_seen[lane][position / 8];
        beat = int'(position % 8);
        if (seen.oe !== 1'b1 || seen.word.dq[8*beat +: 8] !== sent.half.dq[8*b +: 8] || seen.word.dmi[beat] !== sent.half.dmi[b] || seen.word.par[beat] !== sent.half.par[b]) begin
          return -1;
        end
        matched++;
      end
      return matched;
    endfunction

    // Names the delay with which the halves behind a wrong tx word left
    function automatic void explain_tx(int lane, longint c, longint orders [$], logic [7:0] carried);
      sent_half_t sent;
      longint key;
      longint position;
      int found;
      int matched;
      foreach (orders[i]) begin
        if (!sent_halves[lane].exists(orders[i])) begin
          continue;
        end
        sent = sent_halves[lane][orders[i]];
        if (explained[lane].exists(orders[i]) || beats_at(lane, sent, sent.delay, c) > 0) begin
          continue;
        end
        found = -1;
        for (int distance = 1; distance <= 64 && found < 0; distance++) begin
          if (sent.delay >= distance && beats_at(lane, sent, sent.delay - distance, c) >= 2) begin
            found = sent.delay - distance;
          end else if (beats_at(lane, sent, sent.delay + distance, c) >= 2) begin
            found = sent.delay + distance;
          end
        end
        if (found >= 0) begin
          explained[lane][orders[i]] = 1;
          fail($sformatf("lane %0d write half sampled at edge %0d slot %0d left with %0d beats, but %0d beats were in force when it entered the lane; a new delay must wait until the write path has drained", lane, orders[i] / 4, orders[i] % 4, found, sent.delay));
        end else if ((sent.base + sent.delay + 7) / 8 <= c) begin
          explained[lane][orders[i]] = 1;
          fail($sformatf("lane %0d write half sampled at edge %0d slot %0d is not on tx with the %0d beats in force when it entered the lane (split between two delays, or overwritten by another half)", lane, orders[i] / 4, orders[i] % 4, sent.delay));
        end
      end

      // Data where no half is due: a half placed with some other delay
      for (int b = 0; b < 8; b++) begin
        if (carried[b] || (tx_dq[lane][8*b +: 8] === 8'h00 && tx_dmi[lane][b] === 1'b0 && tx_par[lane][b] === 1'b0)) begin
          continue;
        end
        position = 8 * c + b;
        if (sent_halves[lane].first(key)) begin
          do begin
            sent = sent_halves[lane][key];
            for (int offset = 0; offset < 8; offset++) begin
              found = int'(position - offset - sent.base);
              if (found < 0 || found == sent.delay) begin
                continue;
              end
              matched = beats_at(lane, sent, found, c);
              if (matched >= 2 && !explained[lane].exists(key)) begin
                explained[lane][key] = 1;
                fail($sformatf("lane %0d tx word from edge %0d carries the write half sampled at edge %0d slot %0d with %0d beats, but %0d beats were in force when it entered the lane", lane, c, key / 4, key % 4, found, sent.delay));
                return;
              end
            end
          end while (sent_halves[lane].next(key));
        end
      end
    endfunction

    // While clk_rst_n alone holds the core, only the first wrong tx word of a lane is reported
    // and the rest are counted, so that the checks of the restart still run
    function automatic void tx_fail(int lane, string reason);
      if (clock_hold && tx_muted[lane]) begin
        tx_muted_count[lane]++;
        return;
      end
      if (clock_hold) begin
        tx_muted[lane] = 1;
      end
      fail(reason);
    endfunction

    function automatic void tx_unmute();
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_muted_count[lane] > 0) begin
          fail($sformatf("lane %0d tx was wrong in %0d more checks while clk_rst_n held the core", lane, tx_muted_count[lane]));
        end
        tx_muted[lane] = 0;
        tx_muted_count[lane] = 0;
      end
    endfunction

    // Serializer side check of the tx word presented from clk_phy edge c
    function automatic void check_tx(int lane, longint c);
      longint key;
      beat_expect_t beat;
      logic [63:0] dq;
      logic [7:0] dmi;
      logic [7:0] par;
      logic [7:0] carried;
      logic [4:0] steps;
      bit seen_old;
      bit seen_new;
      longint orders [$];
      dq = '0;
      dmi = '0;
      par = '0;
      carried = '0;
      steps = '0;
      if (explaining(lane)) begin
        tx_seen[lane][c] = '{oe: tx_oe[lane], dly: tx_dly[lane], word: '{par: tx_par[lane], dmi: tx_dmi[lane], dq: tx_dq[lane]}};
      end
      if (tx_expect[lane].first(key)) begin
        while (key < 8 * c) begin
          fail($sformatf("lane %0d tx beat position %0d was never checked", lane, key));
          tx_expect[lane].delete(key);
          if (!tx_expect[lane].first(key)) begin
            break;
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        key = 8 * c + b;
        if (tx_expect[lane].exists(key)) begin
          beat = tx_expect[lane][key];
          tx_expect[lane].delete(key);
          if (beat.changing) begin
            seen_old = tx_dq[lane][8*b +: 8] === beat.dq && tx_dmi[lane][b] === beat.dmi && tx_par[lane][b] === beat.par;
            seen_new = tx_dq[lane][8*b +: 8] === beat.new_dq && tx_dmi[lane][b] === beat.new_dmi && tx_par[lane][b] === beat.new_par;
            if (seen_new && !seen_old) begin
              coding_seen(lane, beat.order, 1);
              beat.dq = beat.new_dq;
              beat.dmi = beat.new_dmi;
              beat.par = beat.new_par;
            end else if (seen_old && !seen_new) begin
              coding_seen(lane, beat.order, 0);
            end
          end
          dq[8*b +: 8] = beat.dq;
          dmi[b] = beat.dmi;
          par[b] = beat.par;
          carried[b] = 1;
          steps = beat.steps;
          if (orders.size() == 0 || orders[$] != beat.order) begin
            orders.push_back(beat.order);
          end
        end
      end
      if (trace && (tx_oe[lane] !== 1'b0 || carried != 0)) begin
        note($sformatf("lane %0d tx edge %0d: oe %b dq %h dmi %h par %h dly %0d, expected beats %b dq %h dmi %h par %h", lane, c, tx_oe[lane], tx_dq[lane], tx_dmi[lane], tx_par[lane], tx_dly[lane], carried, dq, dmi, par));
      end
      if (wr_delay[lane].holds_code(c) && tx_dly[lane] !== 5'(wr_delay[lane].in_force) && !wr_delay[lane].reported) begin
        wr_delay[lane].reported = 1;
        fail($sformatf("lane %0d tx_dly %0d at edge %0d: the write path still holds halves sent with delay-line code %0d, so the new code must wait until it has drained", lane, tx_dly[lane], c, wr_delay[lane].in_force % 32));
      end
      if (tx_dq[lane] !== dq || tx_dmi[lane] !== dmi || tx_par[lane] !== par || tx_oe[lane] !== (carried != 0)) begin
        if (explaining(lane)) begin
          explain_tx(lane, c, orders, carried);
        end
      end
      if (tx_dq[lane] !== dq || tx_dmi[lane] !== dmi || tx_par[lane] !== par) begin
        tx_fail(lane, $sformatf("lane %0d tx word from edge %0d (beats %b carry data): expected dq %h dmi %h par %h, seen dq %h dmi %h par %h%s", lane, c, carried, dq, dmi, par, tx_dq[lane], tx_dmi[lane], tx_par[lane], tx_note[lane]));
      end
      if (tx_oe[lane] !== (carried != 0)) begin
        tx_fail(lane, $sformatf("lane %0d tx_oe %b at edge %0d with beats %b%s", lane, tx_oe[lane], c, carried, tx_note[lane]));
      end
      if (tx_seen[lane].num() != 0 || sent_halves[lane].num() != 0) begin
        trim_history(lane, c);
      end
      if (carried != 0 && tx_dly[lane] !== steps) begin
        fail($sformatf("lane %0d tx_dly %0d at edge %0d, the word carries delay-line code %0d%s", lane, tx_dly[lane], c, steps, tx_note[lane]));
      end
      if (carried != 0) begin
        write_beats_checked += $countones(carried);
        if (c >= window_start && c < window_end) begin
          window_write_beats += $countones(carried);
        end
      end
    endfunction

    // Deserializer: a word is launched on one strobe edge and captured by the next
    function automatic void strobe_decide(int lane);
      longint k;
      longint key;
      k = edge_now();
      if (deliver[lane].first(key) && key < k) begin
        fail($sformatf("bench: lane %0d word planned for strobe edge %0d was never launched", lane, key));
        deliver[lane].delete(key);
      end
      strobe_launch[lane] = deliver[lane].exists(k);
      strobe_emit[lane] = 1;
      strobe_word[lane] = {$urandom, $urandom, $urandom};
      if (strobe_launch[lane]) begin
        strobe_word[lane] = deliver[lane][k];
        deliver[lane].delete(k);
        last_launch[lane] = k;
        extra_left[lane] = strobe_extra[lane];
      end else if (last_launch[lane] != k - 1) begin
        if (extra_left[lane] == 0) begin
          strobe_emit[lane] = 0;
        end else begin
          extra_left[lane]--;
        end
      end
      if (trace && strobe_emit[lane]) begin
        note($sformatf("lane %0d strobe edge after edge %0d, rx_valid %b", lane, k, strobe_launch[lane]));
      end
    endfunction

    // Update and oscillator responder of one channel, sampled at clk_q edge x
    function automatic void apply_step(int channel);
      int direction;
      if (step_queue[channel].size() == 0) begin
        fail($sformatf("channel %0d update handshake ended with no step due", channel));
        return;
      end
      direction = step_queue[channel].pop_front();
      for (int i = 0; i < 2; i++) begin
        trk_offset[2*channel + i] += direction;
      end
    endfunction

    function automatic void tracking_edge(int channel, longint x);
      bit req;
      int step;
      longint key;
      req = dfi_phyupd_req[channel];
      if (rst_n === 1'b0) begin
        if (x > reset_fall_edge && (req !== 1'b0 || dfi_osc_req[channel] !== 1'b0)) begin
          fail($sformatf("channel %0d update or oscillator request during reset at edge %0d", channel, x));
        end
        next_ack[channel] = 0;
        next_osc_valid[channel] = 0;
        next_osc_count[channel] = $urandom;
        return;
      end

      // Oscillator requests
      if (dfi_osc_req[channel] === 1'b1) begin
        if (osc_last_request[channel] != NONE && osc_interval[channel] > 0 && x - osc_last_request[channel] != 4 * osc_interval[channel]) begin
          fail($sformatf("channel %0d oscillator requests %0d clk_q cycles apart, INTERVAL is %0d", channel, (x - osc_last_request[channel]) / 4, osc_interval[channel]));
        end
        osc_last_request[channel] = x;
        if (trace) begin
          note($sformatf("channel %0d oscillator request at edge %0d", channel, x));
        end
        if (osc_answers[channel].size() > 0 && osc_due[channel] == NONE) begin
          osc_due[channel] = x + 4 + 4 * osc_delay;
          osc_due_count[channel] = osc_answers[channel].pop_front();
        end
      end

      // Update handshake
      if (req === 1'b1 && dfi_phyupd_type[channel] !== 2'b00) begin
        fail($sformatf("channel %0d dfi_phyupd_type %b", channel, dfi_phyupd_type[channel]));
      end
      if (trace && (req === 1'b1) != req_previous[channel]) begin
        note($sformatf("channel %0d dfi_phyupd_req %b at edge %0d, steps due %p, offsets %0d %0d", channel, req, x, step_queue[channel], trk_offset[2*channel], trk_offset[2*channel + 1]));
      end
      if (req === 1'b1 && !req_previous[channel]) begin
        handshakes[channel]++;
        if (ack_drive[channel]) begin
          fail($sformatf("channel %0d update request raised again before the acknowledge fell", channel));
        end
        if (step_queue[channel].size() == 0) begin
          fail($sformatf("channel %0d update request with no step due", channel));
        end
      end
      if (req !== 1'b1 && req_previous[channel] && !ack_drive[channel]) begin
        fail($sformatf("channel %0d update request dropped before it was acknowledged%s", channel, update_note[channel]));
      end

      // A step waits until neither byte of the channel holds a half in its write path, so by
      // the edge at which the request falls every beat written before the acknowledge is on tx
      if (req !== 1'b1 && req_previous[channel]) begin
        for (int lane = 2 * channel; lane < 2 * channel + 2; lane++) begin
          if (tx_expect[lane].last(key) && key >= 8 * (x + 1)) begin
            fail($sformatf("channel %0d update request fell at edge %0d while lane %0d still had a write beat due at position %0d; the step must wait until both bytes' sts_wr_busy is 0", channel, x, lane, key));
          end
        end
      end
      req_previous[channel] = (req === 1'b1);
      if (req === 1'b1 && !ack_drive[channel]) begin
        if (ack_count[channel] >= ack_delay[channel]) begin
          ack_drive[channel] = 1;
          ack_count[channel] = 0;
        end else begin
          ack_count[channel]++;
        end
      end else if (req !== 1'b1 && ack_drive[channel]) begin
        apply_step(channel);
        for (int lane = 2 * channel; lane < 2 * channel + 2; lane++) begin
          if (!delay_window[lane]) begin
            delay_seen[lane] = effective_delay(lane);
            wr_delay[lane].settle(delay_seen[lane]);
          end
        end
        ack_drive[channel] = 0;
        resume_edge[channel] = x + resume_gap[channel];
      end
      next_ack[channel] = ack_drive[channel];

      // Oscillator count, held back while a handshake is open
      if (osc_due[channel] != NONE && x + 4 >= osc_due[channel] && req !== 1'b1 && !ack_drive[channel] && x + 4 >= resume_edge[channel]) begin
        next_osc_valid[channel] = 1;
        next_osc_count[channel] = osc_due_count[channel][15:0];
        if (trace) begin
          note($sformatf("channel %0d oscillator count %0d sampled at edge %0d", channel, osc_due_count[channel], x + 4));
        end
        if (cfg_trk_cfg[channel]) begin
          step = tracking[channel].update(osc_due_count[channel]);
          if (step != 0) begin
            step_queue[channel].push_back(step);
          end
        end
        osc_due[channel] = NONE;
      end else begin
        next_osc_valid[channel] = 0;
        next_osc_count[channel] = $urandom;
      end
    endfunction

    // Next controller word of one lane, held back by an open update handshake if it writes
    function automatic void drive_lane(int lane, longint sample_edge, bit enabled, int channel);
      dfi_word_t word;
      bit hold;
      word = '0;
      follow_delay(lane);
      hold = ack_drive[channel] || sample_edge < resume_edge[channel];
      if (enabled && lead_write[channel] && plan[lane].size() == 0 && dfi_phyupd_req[channel] === 1'b1
          && !ack_drive[channel] && ack_count[channel] == ack_delay[channel] && lane % 2 == handshakes[channel] % 2) begin
        // The acknowledge goes out at the next clk_q edge, so this is the last write before it.
        // One byte of the channel at a time, so the other byte's busy flag cannot cover it.
        word = new_word(4'b0, 4'(1 << (handshakes[channel] / 2 % 4)));
        lead_writes[channel]++;
      end else if (enabled && plan[lane].size() > 0) begin
        if (!hold || plan[lane][0].wr_en == 0) begin
          word = plan[lane].pop_front();
        end
      end
      next_rd_en[lane] = word.rd_en;
      next_wr_en[lane] = word.wr_en;
      if (trace && (word.rd_en != 0 || word.wr_en != 0)) begin
        note($sformatf("lane %0d sampled at edge %0d: rd_en %b wr_en %b", lane, sample_edge, word.rd_en, word.wr_en));
      end
      if (word.wr_en != 0) begin
        next_wrdata[lane] = word.wr_data;
        next_wrmask[lane] = word.wr_mask;
        register_writes(lane, sample_edge, word, delay_for_word(lane, sample_edge));
      end else begin
        next_wrdata[lane] = {8{$urandom}};
        next_wrmask[lane] = $urandom;
      end
      if (word.rd_en != 0) begin
        register_reads(lane, sample_edge, word);
      end
    endfunction

    function automatic void dfi_clock(int channel, longint x);
      if (x % 4 != 0) begin
        fail($sformatf("clk_dfi_%s rose on clk_phy edge %0d, which is not a clk_q edge", channel ? "b" : "a", x));
      end
      if (last_dfi_edge[channel] != NONE && x - last_dfi_edge[channel] != 4) begin
        fail($sformatf("clk_dfi_%s edges at %0d and %0d", channel ? "b" : "a", last_dfi_edge[channel], x));
      end
      last_dfi_edge[channel] = x;
    endfunction

    // Edge number of a forwarded clock edge. The first edge after clk_rst_n alone has released
    // the clocks starts a new clk_q phase, so the numbering is moved on to put it on a multiple
    // of four.
    function automatic longint dfi_edge_arrived(int channel);
      longint x;
      longint amount;
      x = edge_now();
      if (clock_hold && clk_rst_n === 1'b1) begin
        amount = (4 - (x % 4)) % 4;
        if (amount != 0) begin
          rebase(amount);
        end
        x += amount;
        clock_hold = 0;
        tx_unmute();
        clock_restart_edge = x;
        last_dfi_edge[0] = NONE;
        last_dfi_edge[1] = NONE;
        note($sformatf("forwarded clocks restarted at edge %0d, %0d clk_phy cycles after clk_rst_n rose", x, x - clock_rise_edge));
        read_note = $sformatf(" (clk_rst_n alone released, clocks restarted at edge %0d: the enables sampled there are dropped and words arriving before dfi_init_complete are drained)", x);
        for (int lane = 0; lane < 4; lane++) begin
          tx_note[lane] = read_note;
          junk_words(lane, x + 3, 6);
        end
      end else if (clock_hold && x > clock_fall_edge + 4 && !clock_stop_reported) begin
        clock_stop_reported = 1;
        fail($sformatf("clk_dfi_%s rose at edge %0d, %0d clk_phy cycles after clk_rst_n fell; the forwarded clocks must stop within four", channel ? "b" : "a", x, x - clock_fall_edge));
      end
      dfi_clock(channel, x);
      return x;
    endfunction

    // Sample the word presented from clk_q edge x, then choose the word sampled at x + 4
    function automatic void dfi_sample(int channel, longint x);
      bit init_now;
      if (last_dfi_edge[1 - channel] != x) begin
        fail($sformatf("clk_dfi_a and clk_dfi_b did not rise on the same edge (%0d)", x));
      end
      init_now = (dfi_init_complete === 1'b1);
      if (channel == 0) begin
        if (init_now && !init_level) begin
          init_rise_edge = x;
          note($sformatf("dfi_init_complete rose at edge %0d", x));
        end
        if (!init_now && init_level) begin
          init_fall_edge = x;
          if (x > reset_fall_edge + 4 && x != clock_restart_edge) begin
            fail($sformatf("dfi_init_complete fell at edge %0d without rst_n", x));
          end
        end
        if (x == clock_restart_edge && dfi_init_complete !== 1'b0) begin
          fail($sformatf("dfi_init_complete is %b at edge %0d, the first clk_dfi edge after clk_rst_n alone was released; every core register must be at its reset value there", dfi_init_complete, x));
        end
        init_level = init_now;
      end
      if (!init_now) begin
        reset_wait = 0;
      end
      for (int i = 0; i < 2; i++) begin
        check_read_port(2*channel + i, x);
      end
      tracking_edge(channel, x);
      for (int i = 0; i < 2; i++) begin
        drive_lane(2*channel + i, x + 4, init_now && !reset_wait && rst_n === 1'b1, channel);
      end
    endfunction

    // Waits
    task automatic wait_edges(int count);
      repeat (count) @(posedge clk_phy);
    endtask

    task automatic wait_dfi(int count);
      repeat (4 * count) @(posedge clk_phy);
    endtask

    function automatic bit traffic_pending();
      for (int lane = 0; lane < 4; lane++) begin
        if (plan[lane].size() > 0 || read_expect[lane].num() > 0 || tx_expect[lane].num() > 0 || deliver[lane].num() > 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    typedef enum {TRAFFIC_PENDING, INIT_PENDING, CODING_CHANGE_IN_FLIGHT, TRACKING_BUSY, NO_UPDATE_REQUEST_A} wait_reason_t;

    function automatic bit still_waiting(wait_reason_t reason);
      case (reason)
        TRAFFIC_PENDING: return traffic_pending();
        INIT_PENDING: return !(init_level && !reset_wait);
        CODING_CHANGE_IN_FLIGHT: return change_in_flight();
        TRACKING_BUSY: return osc_answers[0].size() != 0 || osc_answers[1].size() != 0 || osc_due[0] != NONE || osc_due[1] != NONE
                              || step_queue[0].size() != 0 || step_queue[1].size() != 0 || ack_drive[0] || ack_drive[1]
                              || dfi_phyupd_req[0] === 1'b1 || dfi_phyupd_req[1] === 1'b1;
        NO_UPDATE_REQUEST_A: return dfi_phyupd_req[0] !== 1'b1;
      endcase
    endfunction

    // Polled once a DFI cycle, at most limit times
    task automatic wait_dfi_while(wait_reason_t reason, int limit, string failure);
      int guard;
      guard = 0;
      while (still_waiting(reason) && guard < limit) begin
        wait_dfi(1);
        guard++;
      end
      if (guard >= limit) begin
        fail(failure);
      end
    endtask

    task automatic quiesce();
      wait_dfi_while(TRAFFIC_PENDING, 20000, "traffic did not drain");
      wait_dfi(4);
    endtask

    task automatic wait_init();
      wait_dfi_while(INIT_PENDING, 4000, "dfi_init_complete did not rise");
    endtask

    // APB master
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data, output bit error, output int wait_cycles);
      int ticket;
      while (apb_active) begin
        @(posedge pclk);
      end
      apb_active = 1;
      request_write = write;
      request_address = address;
      request_data = write_data;
      apb_requested++;
      ticket = apb_requested;
      while (apb_served < ticket) begin
        @(posedge pclk);
        #2ns;
      end
      read_data = result_data;
      error = result_error;
      wait_cycles = result_waits;
      if (wait_cycles > 400) begin
        fail($sformatf("APB access to %h did not complete", address));
      end
      apb_active = 0;
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
      logic [31:0] unused;
      int wait_cycles;
      apb_access(1, address, data, unused, error, wait_cycles);
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
      int wait_cycles;
      apb_access(0, address, 0, data, error, wait_cycles);
    endtask

    task automatic checked_write(logic [11:0] address, logic [31:0] data, string failure);
      bit error;
      apb_write(address, data, error);
      if (error) begin
        fail(failure);
      end
    endtask

    task automatic cfg_write(logic [11:0] address, logic [31:0] data);
      int lane;
      lane = -1;
      if (edge_known && {address[11:2], 2'b00} >= ADDR_WR_DLY && {address[11:2], 2'b00} < ADDR_WR_DLY + 16) begin
        lane = (address[11:2] - ADDR_WR_DLY[11:2]);
        open_delay_change(lane, int'(data[12:0]));
      end
      checked_write(address, data, $sformatf("APB write to %h returned pslverr", address));
      shadow_write(address, data);
      if (lane >= 0) begin
        close_delay_change(lane);
      end
    endtask

    // CTRL write under traffic, which may land anywhere between the start and the end of the access
    task automatic live_ctrl_write(logic [31:0] data);
      wait_dfi_while(CODING_CHANGE_IN_FLIGHT, 200, "bench: writes of the previous coding change never left the lanes");
      open_change(cfg_ecc_enable, cfg_wr_code);
      shadow_write(ADDR_CTRL, data);
      checked_write(ADDR_CTRL, data, $sformatf("CTRL write %h under traffic returned pslverr", data));
      close_change();
    endtask

    task automatic command(logic [31:0] bits);
      checked_write(ADDR_COMMAND, bits, $sformatf("COMMAND write %h returned pslverr", bits));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error) begin
        fail($sformatf("APB read of %s (%h) returned pslverr", name, address));
      end else if (data !== expected) begin
        fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
      end
    endtask

    task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      bit error;
      int guard;
      guard = 0;
      do begin
        apb_read(ADDR_STATUS, data, error);
        guard++;
      end while ((data & mask) !== value && guard < 200);
      if (guard >= 200) begin
        fail($sformatf("STATUS never showed %s (last %h)", what, data));
      end
    endtask

    // Model checks of core-side status registers
    task automatic check_lane_status();
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(ADDR_LANE_ECC + 4 * lane, {16'(ecc_uncorrectable[lane]), 16'(ecc_corrected[lane])}, $sformatf("LANE_ECC_%0d", lane));
        reg_expect(ADDR_LANE_ERR + 4 * lane, {31'b0, underrun_expected[lane]}, $sformatf("LANE_ERR_%0d", lane));
      end
    endtask

    task automatic check_offsets();
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(ADDR_TRK_OFFSET + 4 * lane, {16'b0, 16'(trk_offset[lane])}, $sformatf("TRK_OFFSET_%0d", lane));
      end
    endtask

    task automatic expect_offsets(int expected [4], string when);
      for (int lane = 0; lane < 4; lane++) begin
        if (trk_offset[lane] != expected[lane]) begin
          fail($sformatf("bench: model offset of byte %0d is %0d %s, the run expects %0d", lane, trk_offset[lane], when, expected[lane]));
        end
        reg_expect(ADDR_TRK_OFFSET + 4 * lane, {16'b0, 16'(expected[lane])}, $sformatf("TRK_OFFSET_%0d %s", lane, when));
      end
    endtask

    // Every count given to the responder taken and every step finished
    task automatic wait_tracking_idle(string what);
      wait_dfi_while(TRACKING_BUSY, 2000, $sformatf("tracking %s did not finish", what));

      // A request the model does not expect rises a few clk_q cycles after its count
      wait_dfi(8);
    endtask

    // CLEAR_TRACKING and its effect on the model
    task automatic clear_tracking();
      command(CMD_CLEAR_TRACKING);
      for (int lane = 0; lane < 4; lane++) begin
        trk_offset[lane] = 0;
      end
      tracking[0].clear();
      tracking[1].clear();
    endtask

    // Tracking off, then the offsets read back once any step under way has landed
    task automatic stop_tracking();
      cfg_write(ADDR_TRK_CFG, 32'h0);
      wait_dfi(20);
      check_offsets();
    endtask

    // Plan builders
    task automatic push_traffic(logic [3:0] lanes, int words, int read_percent, int write_percent);
      dfi_word_t word;
      logic [3:0] rd_en;
      logic [3:0] wr_en;
      for (int w = 0; w < words; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane]) begin
            for (int p = 0; p < 4; p++) begin
              rd_en[p] = $urandom_range(1, 100) <= read_percent;
              wr_en[p] = $urandom_range(1, 100) <= write_percent;
            end
            plan[lane].push_back(new_word(rd_en, wr_en));
          end
        end
      end
    endtask

    // Bursts of two halves starting at the given slot positions, counted from the next word
    task automatic push_bursts(logic [3:0] lanes, int starts[$], bit read, bit write, int lead = 0);
      int last;
      int words;
      logic [3:0] enable [$];
      logic [3:0] second [$];
      dfi_word_t word;
      last = 0;
      foreach (starts[i]) begin
        if (starts[i] + 1 > last) begin
          last = starts[i] + 1;
        end
      end
      words = last / 4 + 1;
      for (int w = 0; w < words; w++) begin
        enable.push_back(4'b0);
        second.push_back(4'b0);
      end
      foreach (starts[i]) begin
        enable[starts[i] / 4][starts[i] % 4] = 1'b1;
        enable[(starts[i] + 1) / 4][(starts[i] + 1) % 4] = 1'b1;
        second[(starts[i] + 1) / 4][(starts[i] + 1) % 4] = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          for (int w = 0; w < words; w++) begin
            word = new_word(read ? enable[w] : 4'b0, write ? enable[w] : 4'b0);
            word.rd_second = second[w];
            word.rd_lead = 4'(lead);
            plan[lane].push_back(word);
          end
        end
      end
    endtask

    task automatic push_idle(logic [3:0] lanes, int words);
      for (int w = 0; w < words; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane]) begin
            plan[lane].push_back(new_word(4'b0, 4'b0));
          end
        end
      end
    endtask

    // Full-rate bursts with the burst grouping marked, for latency figures
    task automatic push_full(logic [3:0] lanes, int words, bit read, bit write);
      dfi_word_t word;
      for (int w = 0; w < words; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane]) begin
            word = new_word(read ? 4'hF : 4'h0, write ? 4'hF : 4'h0);
            word.rd_second = 4'b1010;
            plan[lane].push_back(word);
          end
        end
      end
    endtask

    // Start-up
    task automatic start_up();
      wait_edges(6);
      reset_fraction = 0.3;
      clk_rst_n_request = 1;
      while (clk_rst_n !== 1'b1) begin
        wait_edges(1);
      end
      wait_edges(8);
      @(posedge clk_dfi[0]);
      edge_base = raw_edge();
      edge_known = 1;
      move_presetn(1'b1);
    endtask

    // presetn to a new level, once the APB agent has driven it
    task automatic move_presetn(logic level);
      presetn_request = level;
      while (presetn !== level) begin
        @(posedge pclk);
        #2ns;
      end
    endtask

    task automatic release_core();
      while (edge_now() < 24) begin
        wait_edges(1);
      end
      reset_fraction = 0.4;
      reset_release(0);
    endtask

    task automatic set_lane_timing(int lane, int read_latency, int write_delay);
      cfg_write(ADDR_RD_LAT + 4 * lane, read_latency);
      cfg_write(ADDR_WR_DLY + 4 * lane, write_delay);
    endtask

    // rst_n or clk_rst_n to a new level, at a random point between two clk_phy edges
    task automatic move_reset(bit clock_reset, logic level);
      reset_fraction = $urandom_range(10, 90) * 0.01;
      if (clock_reset) begin
        clk_rst_n_request = level;
      end else begin
        rst_n_request = level;
      end
      while ((clock_reset ? clk_rst_n : rst_n) !== level) begin
        wait_edges(1);
      end
    endtask

    // rst_n alone. Reads still due become stale words, sent once rst_n has risen.
    task automatic reset_assert(bit junk_during_reset);
      junk_request = junk_during_reset;
      move_reset(0, 1'b0);
    endtask

    task automatic reset_release(int stale_gap);
      stale_gap_request = stale_gap;
      move_reset(0, 1'b1);
    endtask

    // Release inside clk_phy cycle [E_k, E_k+1) with k mod 4 = phase
    task automatic reset_release_in_phase(int phase);
      do begin
        wait_edges(1);
      end while (edge_now() % 4 != (phase + 3) % 4);
      #(0.1 * period_ns * 1ns);
      reset_release(0);
      if (core_rise_edge % 4 != phase) begin
        fail($sformatf("bench: rst_n rose after edge %0d, not in phase %0d", core_rise_edge, phase));
      end
    endtask

    // The core is held from the edge after fall: the plan is dropped, halves due later are
    // lost and the model returns to its reset state
    function automatic void hold_core(longint fall);
      longint key;
      reset_wait = 1;
      reset_fall_edge = fall;
      for (int lane = 0; lane < 4; lane++) begin
        plan[lane].delete();
        while (read_expect[lane].last(key) && key / 4 > reset_fall_edge) begin
          read_expect[lane].delete(key);
        end
        while (tx_expect[lane].last(key) && key / 8 > reset_fall_edge) begin
          tx_expect[lane].delete(key);
        end
      end
      model_core_reset();
    endfunction

    // Called by the reset agent in the time step in which rst_n falls
    function automatic void core_reset_fell();
      longint key;
      for (int lane = 0; lane < 4; lane++) begin
        stale_words[lane].delete();
        while (deliver[lane].first(key)) begin
          stale_words[lane].push_back(deliver[lane][key]);
          deliver[lane].delete(key);
        end
      end
      hold_core(edge_before_now());

      // Words written while the write pointer is held must vanish
      if (junk_request) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int i = 0; i < 3; i++) begin
            deliver[lane][reset_fall_edge + 3 + i] = {$urandom, $urandom, $urandom};
          end
        end
      end
    endfunction

    function automatic void core_reset_rose();
      longint rise;
      rise = edge_before_now();
      core_rise_edge = rise;
      if (stale_gap_request > 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          foreach (stale_words[lane][i]) begin
            deliver[lane][rise + stale_gap_request + 1 + i] = stale_words[lane][i];
          end
          stale_words[lane].delete();
        end
      end
      stale_gap_request = 0;
    endfunction

    // Random words on the strobe from edge first on, where no word is planned yet
    function automatic void junk_words(int lane, longint first, int count);
      for (int i = 0; i < count; i++) begin
        if (!deliver[lane].exists(first + i)) begin
          deliver[lane][first + i] = {$urandom, $urandom, $urandom};
        end
      end
    endfunction

    // clk_rst_n alone falls: the core is held as under rst_n while the capture FIFOs run on, so
    // the words of reads in flight still arrive, and more follow
    function automatic void clock_reset_fell();
      clock_hold = 1;
      clock_watch = 1;
      clock_stop_reported = 0;
      clock_restart_reported = 0;
      dfi_hold_reported = 0;
      clock_fall_edge = edge_before_now();
      clock_rise_edge = NONE;
      clock_restart_edge = NONE;
      read_note = $sformatf(" (clk_rst_n alone fell after edge %0d: reads in flight are lost)", clock_fall_edge);
      hold_core(clock_fall_edge);
      for (int lane = 0; lane < 4; lane++) begin
        tx_note[lane] = $sformatf(" (clk_rst_n alone fell after edge %0d: tx must be 0 from edge %0d on)", clock_fall_edge, clock_fall_edge + 1);
        junk_words(lane, clock_fall_edge + 3, 4);
      end
    endfunction

    function automatic void clock_reset_rose();
      clock_rise_edge = edge_before_now();
      for (int lane = 0; lane < 4; lane++) begin
        junk_words(lane, clock_rise_edge + 1, 6);
      end
    endfunction

    function automatic longint shifted_edge(longint edge_number, longint amount);
      return (edge_number == NONE) ? NONE : edge_number + amount;
    endfunction

    // Moves the edge numbering on by amount; nothing is in flight in the lanes at this point
    function automatic void rebase(longint amount);
      longint key;
      longint keys [$];
      link_half_t word;
      edge_base -= amount;
      for (int lane = 0; lane < 4; lane++) begin
        if (read_expect[lane].num() != 0 || tx_expect[lane].num() != 0) begin
          fail($sformatf("bench: lane %0d still expects traffic when the clocks restart", lane));
        end
        keys.delete();
        if (deliver[lane].last(key)) begin
          do begin
            keys.push_back(key);
          end while (deliver[lane].prev(key));
        end
        foreach (keys[i]) begin
          word = deliver[lane][keys[i]];
          deliver[lane].delete(keys[i]);
          deliver[lane][keys[i] + amount] = word;
        end
        last_launch[lane] = shifted_edge(last_launch[lane], amount);
        wr_delay[lane].shift(amount);
        tx_seen[lane].delete();
        sent_halves[lane].delete();
        explained[lane].delete();
        explain_until[lane] += amount;
      end
      for (int channel = 0; channel < 2; channel++) begin
        resume_edge[channel] += amount;
        osc_due[channel] = shifted_edge(osc_due[channel], amount);
        osc_last_request[channel] = shifted_edge(osc_last_request[channel], amount);
      end
      init_rise_edge = shifted_edge(init_rise_edge, amount);
      init_fall_edge = shifted_edge(init_fall_edge, amount);
      core_rise_edge = shifted_edge(core_rise_edge, amount);
      if (window_start != NONE) begin
        window_start += amount;
        window_end += amount;
      end
      reset_fall_edge += amount;
      clock_fall_edge += amount;
      clock_rise_edge += amount;
    endfunction

    function automatic logic [1176:0] dfi_outputs();
      return {dfi_init_complete, dfi_rddata_valid[0], dfi_rddata_valid[1], dfi_rddata_valid[2], dfi_rddata_valid[3],
              dfi_rddata[0], dfi_rddata[1], dfi_rddata[2], dfi_rddata[3],
              dfi_rddata_dbi[0], dfi_rddata_dbi[1], dfi_rddata_dbi[2], dfi_rddata_dbi[3],
              dfi_phyupd_req[0], dfi_phyupd_req[1], dfi_phyupd_type[0], dfi_phyupd_type[1], dfi_osc_req[0], dfi_osc_req[1]};
    endfunction

    // Every clk_phy edge while clk_rst_n alone is under way. The last clk_q edge can come four
    // clk_phy cycles after the fall, so the DFI outputs are taken one edge later and must then
    // hold until the clocks run again.
    function automatic void clock_hold_edge();
      longint c;
      c = edge_now();
      if (!clock_hold) begin
        return;
      end
      if (clk_rst_n === 1'b0) begin
        if (c == clock_fall_edge + 5) begin
          dfi_hold_snapshot = dfi_outputs();
        end else if (c > clock_fall_edge + 5 && dfi_outputs() !== dfi_hold_snapshot && !dfi_hold_reported) begin
          dfi_hold_reported = 1;
          fail($sformatf("DFI outputs changed at edge %0d, %0d clk_phy cycles after clk_rst_n fell, while the forwarded clocks must be stopped", c, c - clock_fall_edge));
        end
      end else if (clock_rise_edge != NONE && c > clock_rise_edge + 32 && !clock_restart_reported) begin
        clock_restart_reported = 1;
        fail($sformatf("clk_dfi_a and clk_dfi_b did not restart within 32 clk_phy cycles of clk_rst_n rising after edge %0d", clock_rise_edge));
      end
    endfunction

    // DFI words that the first clk_dfi edge after the restart samples, put on the pins while the
    // clocks are stopped. The core must drop them.
    function automatic void hold_enables();
      for (int lane = 0; lane < 4; lane++) begin
        next_rd_en[lane] = 4'hF;
        next_wr_en[lane] = 4'hF;
        next_wrdata[lane] = {8{$urandom}};
        next_wrmask[lane] = $urandom;
      end
      hold_drive_request = 1;
    endfunction

    task automatic core_reset(int low_edges, int stale_gap);
      reset_assert(0);
      wait_edges(low_edges);
      reset_release(stale_gap);
    endtask

    task automatic check_init_fall();
      if (init_fall_edge <= reset_fall_edge || init_fall_edge > reset_fall_edge + 4) begin
        fail($sformatf("dfi_init_complete fell at edge %0d, rst_n fell after edge %0d", init_fall_edge, reset_fall_edge));
      end
    endtask

    // Accesses while a reset holds the core: configuration writes are taken at once, core-side
    // accesses end in pslverr at once and reads of them return 0
    task automatic held_cfg_write(logic [11:0] address, logic [31:0] data, string what);
      logic [31:0] read_data;
      bit error;
      int wait_cycles;
      apb_access(1, address, data, read_data, error, wait_cycles);
      if (error || wait_cycles > 2) begin
        fail($sformatf("%s: pslverr %b after %0d wait cycles", what, error, wait_cycles));
      end
      shadow_write(address, data);
    endtask

    task automatic refused_access(bit write, logic [11:0] address, logic [31:0] data, string what, string tail = "");
      logic [31:0] read_data;
      bit error;
      int wait_cycles;
      apb_access(write, address, data, read_data, error, wait_cycles);
      if (write && (!error || wait_cycles > 2)) begin
        fail($sformatf("%s: pslverr %b after %0d wait cycles%s", what, error, wait_cycles, tail));
      end else if (!write && (!error || read_data !== 0 || wait_cycles > 2)) begin
        fail($sformatf("%s: pslverr %b data %h after %0d wait cycles%s", what, error, read_data, wait_cycles, tail));
      end
    endtask

    // Runs

    task automatic test_workload();
      real read_rate;
      real write_rate;
      real seconds_ns;
      int delays [4];
      delays = '{0, 37, 300, 1100};
      data_style = 0;
      start_up();
      cfg_write(ADDR_CTRL, 32'h0000_000B);
      cfg_write(ADDR_INIT_WAIT, 16);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 16 + lane, delays[lane]);
        lane_lead[lane] = 3 + lane % 3;
        strobe_phase[lane] = period_ns * (0.1 + 0.25 * lane);
      end
      release_core();
      wait_init();

      push_full(4'hF, 640, 1, 1);
      window_start = edge_now() + 4 * 120;
      window_start -= window_start % 4;
      window_end = window_start + 4 * 400;
      wait_dfi(100);
      reg_expect(ADDR_STATUS, 32'h0000_0F01, "STATUS under full-rate writes on every lane");
      quiesce();

      seconds_ns = (window_end - window_start) * period_ns;
      read_rate = 8.0 * window_read_halves / seconds_ns;
      write_rate = 1.0 * window_write_beats / seconds_ns;
      $display("FIGURE read_gbytes_per_s %0.2f", read_rate);
      $display("FIGURE write_gbytes_per_s %0.2f", write_rate);
      if (read_rate < 34.0) begin
        fail($sformatf("read throughput %0.2f GB/s is below 34.0", read_rate));
      end
      if (write_rate < 34.0) begin
        fail($sformatf("write throughput %0.2f GB/s is below 34.0", write_rate));
      end
      check_lane_status();
    endtask

    task automatic test_phases();
      int latencies [6];
      int delays [4];
      int leads [2];
      int starts [$];
      int gaps [4];
      latencies = '{16, 17, 18, 19, 0, 63};
      delays = '{0, 160, 295, 1283};
      leads = '{3, 5};
      gaps = '{2, 3, 5, 6};
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 16, delays[lane]);
        strobe_phase[lane] = period_ns * (0.15 + 0.2 * lane);
      end
      release_core();
      wait_init();

      foreach (latencies[l]) begin
        quiesce();
        for (int lane = 0; lane < 4; lane++) begin
          cfg_write(ADDR_RD_LAT + 4 * lane, latencies[l]);
        end
        wait_dfi(4);
        foreach (leads[j]) begin
          if ((latencies[l] == 0 || latencies[l] == 63) && j > 0) begin
            continue;
          end
          for (int lane = 0; lane < 4; lane++) begin
            lane_lead[lane] = leads[j];
          end

          // Lone halves and lone bursts at every slot
          for (int p = 0; p < 4; p++) begin
            plan_lone_half(p);
            push_idle(4'hF, 3);
            starts = '{p};
            push_bursts(4'hF, starts, 1, 1);
            push_idle(4'hF, 3);
          end

          // Two bursts 2, 3, 5 and 6 slots apart, with full-rate traffic between
          for (int p = 0; p < 4; p++) begin
            foreach (gaps[g]) begin
              starts = '{p, p + gaps[g]};
              push_bursts(4'hF, starts, 1, 1);
              push_full(4'hF, 2, 1, 1);
              push_idle(4'hF, 1);
            end
          end

          // Back-to-back bursts at slots 0, 2, 0, 2
          starts = '{0, 2, 4, 6};
          push_idle(4'hF, 2);
          push_bursts(4'hF, starts, 1, 0);
          push_idle(4'hF, 3);
          quiesce();
        end
      end

      for (int s = 0; s < 4; s++) begin
        $display("read latency, bursts starting in slot %0d: %0d clk_phy edges", s, worst_latency[s]);
      end
      $display("FIGURE read_latency_edges %0d", worst_latency_all);
      if (worst_latency_all > 20) begin
        fail($sformatf("read latency %0d clk_phy edges exceeds 5 DFI cycles", worst_latency_all));
      end
      for (int s = 0; s < 4; s++) begin
        if (worst_latency[s] == 0) begin
          fail($sformatf("no burst was measured from slot %0d", s));
        end
      end
      check_lane_status();
    endtask

    task automatic plan_lone_half(int p, bit write = 1);
      for (int lane = 0; lane < 4; lane++) begin
        plan[lane].push_back(new_word(4'(1 << p), write ? 4'(1 << p) : 4'b0));
      end
    endtask

    task automatic push_error_reads(int lane, link_half_t halves [$]);
      dfi_word_t word;
      int slot;
      foreach (halves[i]) begin
        word = new_word(4'b0, 4'b0);
        slot = $urandom_range(0, 3);
        word.rd_en[slot] = 1'b1;
        word.rd_given[slot] = 1'b1;
        word.rd_words[80*slot +: 80] = halves[i];
        plan[lane].push_back(word);
        if ($urandom_range(0, 1)) begin
          plan[lane].push_back(new_word(4'b0, 4'hF));
        end
      end
    endtask

    // Full-rate reads on every lane, each half with one error and a second one at random, or
    // a second one on double_lanes alone
    task automatic push_error_stream(int words, bit random_double, logic [3:0] double_lanes = 4'b0);
      dfi_word_t word;
      link_half_t half;
      int first;
      for (int w = 0; w < words; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          word = new_word(4'hF, 4'b0);
          word.rd_given = 4'hF;
          word.rd_second = 4'b1010;
          for (int p = 0; p < 4; p++) begin
            first = $urandom_range(0, 79);
            half = flip_bit(clean_half(cfg_rd_code, 1), first);
            if (random_double ? $urandom_range(0, 1) : double_lanes[lane]) begin
              half = flip_bit(half, (first + $urandom_range(1, 79)) % 80);
            end
            word.rd_words[80*p +: 80] = half;
          end
          plan[lane].push_back(word);
        end
      end
    endtask

    function automatic link_half_t clean_half(int code, bit ecc_enable);
      link_half_t half;
      half = write_encode(random_half_data(1), $urandom, code, 0, 0);
      half.par = ecc_enable ? check_bits({half.dmi, half.dq}) : $urandom;
      return half;
    endfunction

    task automatic test_ecc();
      link_half_t halves [4][$];
      link_half_t half;
      int first;
      int second;
      logic [11:0] ctrl_values [3];
      int count_steps [3];
      ctrl_values = '{12'h001, 12'h003, 12'h015};
      count_steps = '{1800, 7000, 7700};
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 18 + lane, 32 * lane + 3);
        strobe_phase[lane] = period_ns * (0.8 - 0.2 * lane);
        lane_lead[lane] = 4;
      end
      release_core();
      wait_init();

      foreach (ctrl_values[c]) begin
        quiesce();
        cfg_write(ADDR_CTRL, ctrl_values[c]);
        wait_dfi(4);

        // Every single-bit position: 64 DQ, 8 DMI, 8 parity
        for (int position = 0; position < 80; position++) begin
          half = flip_bit(clean_half(cfg_rd_code, 1), position);
          halves[position % 4].push_back(half);
        end

        // Double and triple errors
        for (int i = 0; i < 24; i++) begin
          first = $urandom_range(0, 79);
          second = (first + $urandom_range(1, 79)) % 80;
          half = flip_bit(flip_bit(clean_half(cfg_rd_code, 1), first), second);
          halves[i % 4].push_back(half);
        end
        for (int i = 0; i < 8; i++) begin
          half = clean_half(cfg_rd_code, 1);
          half = flip_bit(half, i);
          half = flip_bit(half, 20 + i);
          half = flip_bit(half, 64 + i);
          halves[i % 4].push_back(half);
        end

        for (int lane = 0; lane < 4; lane++) begin
          push_error_reads(lane, halves[lane]);
          halves[lane].delete();
        end
        quiesce();
        check_lane_status();
      end

      // Counters clear
      command(CMD_CLEAR_LANE_STATUS);
      for (int lane = 0; lane < 4; lane++) begin
        ecc_corrected[lane] = 0;
        ecc_uncorrectable[lane] = 0;
      end
      check_lane_status();

      // ECC off: errors pass and are not counted, parity pins carry 0
      cfg_write(ADDR_CTRL, 32'h0000_0000);
      wait_dfi(4);
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 6; i++) begin
          halves[lane].push_back(flip_bit(clean_half(0, 0), $urandom_range(0, 79)));
        end
        push_error_reads(lane, halves[lane]);
        halves[lane].delete();
      end
      quiesce();
      check_lane_status();

      // Underrun: a read with no word behind it
      cfg_write(ADDR_CTRL, 32'h0000_0001);
      wait_dfi(4);
      read_error_percent = 0;
      begin
        dfi_word_t word;
        word = new_word(4'b0100, 4'b0);
        word.rd_missing = 4'b0100;
        push_idle(4'b0100, 3);
        plan[2].push_back(word);
        push_idle(4'b0100, 3);
      end
      push_traffic(4'hF, 6, 50, 50);
      quiesce();
      check_lane_status();
      command(CMD_CLEAR_LANE_STATUS);
      for (int lane = 0; lane < 4; lane++) begin
        underrun_expected[lane] = 0;
      end
      check_lane_status();

      // Random errors under traffic with DBI
      cfg_write(ADDR_CTRL, 32'h0000_000B);
      wait_dfi(4);
      read_error_percent = 30;
      push_traffic(4'hF, 40, 70, 70);
      quiesce();
      check_lane_status();

      // Both counts past 1024 on every lane
      read_error_percent = 0;
      push_error_stream(300, 1);
      quiesce();
      check_lane_status();
      push_error_stream(350, 1);
      quiesce();
      check_lane_status();
      for (int lane = 0; lane < 4; lane++) begin
        if (ecc_corrected[lane] < 1100 || ecc_uncorrectable[lane] < 1100) begin
          fail($sformatf("bench: lane %0d counted only %0d corrected and %0d uncorrectable halves", lane, ecc_corrected[lane], ecc_uncorrectable[lane]));
        end
      end

      // Counts through 8192 and 32768 up to saturation, uncorrectable on lanes 0 and 1 and
      // corrected on lanes 2 and 3
      foreach (count_steps[i]) begin
        push_error_stream(count_steps[i], 0, 4'b0011);
        quiesce();
        check_lane_status();
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ((lane < 2 ? ecc_uncorrectable[lane] : ecc_corrected[lane]) != 65535) begin
          fail($sformatf("bench: lane %0d count did not reach saturation", lane));
        end
      end
    endtask

    task automatic test_coding();
      logic [4:0] ctrl_values [10];
      logic [4:0] live_values [12];
      ctrl_values = '{5'b01011, 5'b10101, 5'b10010, 5'b01100, 5'b11111, 5'b00000, 5'b10001, 5'b01110, 5'b00101, 5'b11010};
      live_values = '{5'b10010, 5'b01011, 5'b00010, 5'b10011, 5'b01010, 5'b00011, 5'b10010, 5'b11011, 5'b01010, 5'b10011, 5'b00010, 5'b01011};
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 16 + 2 * lane, 64 * lane + 7);
        strobe_phase[lane] = period_ns * (0.3 + 0.15 * lane);
        lane_lead[lane] = 3 + lane % 2;
      end
      release_core();
      wait_init();

      foreach (ctrl_values[c]) begin
        quiesce();
        cfg_write(ADDR_CTRL, {27'b0, ctrl_values[c]});
        wait_dfi(4);
        read_error_percent = cfg_ecc_enable ? 10 : 0;
        push_traffic(4'hF, 24, 60, 60);
        push_full(4'hF, 4, 1, 1);
      end
      quiesce();
      check_lane_status();

      // WR_CODE and ECC_EN changed together while writes run, and other registers written
      // between, which must leave the traffic alone. Reads carry good check bits meanwhile,
      // so that ECC_EN does not change what they return.
      clean_reads = 1;
      cfg_write(ADDR_CTRL, 32'h0000_000B);
      wait_dfi(4);
      foreach (live_values[i]) begin
        if (plan[0].size() < 60) begin
          push_full(4'hF, 4, 1, 1);
          push_traffic(4'hF, 60, 30, 90);
        end
        wait_dfi($urandom_range(1, 6));
        live_ctrl_write({27'b0, live_values[i]});
        case (i % 4)
          0: cfg_write(ADDR_TRAIN_SEED, $urandom);
          1: cfg_write(ADDR_TRK_LIMIT, $urandom);
          2: cfg_write(ADDR_TRAIN_CFG, $urandom & 32'hFFF3);
          default: cfg_write(ADDR_INIT_WAIT, $urandom_range(16, 200));
        endcase
      end
      quiesce();
      clean_reads = 0;
      check_lane_status();
    endtask

    task automatic test_wrdelay();
      int delays [14];
      int starts [$];
      delays = '{0, 8191, 31 * 32 + 31, 32 * 32, 32 * 32 - 1, 7 * 32, 8 * 32, 8 * 32 + 31, 255 * 32, 37, 32 * 32 + 1, 31 * 32, 24 * 32 + 9, 4 * 32 + 17};
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      cfg_write(ADDR_CTRL, 32'h0000_0011);
      for (int lane = 0; lane < 4; lane++) begin
        strobe_phase[lane] = period_ns * (0.5 + 0.1 * lane);
        lane_lead[lane] = 4;
      end
      release_core();
      wait_init();

      for (int i = 0; i < 14; i++) begin
        quiesce();
        for (int lane = 0; lane < 4; lane++) begin
          cfg_write(ADDR_WR_DLY + 4 * lane, delays[(i + 3 * lane) % 14]);
        end
        wait_dfi(4);
        push_full(4'hF, 6, 0, 1);
        push_idle(4'hF, 1);
        for (int p = 0; p < 4; p++) begin
          plan_lone_half(p);
          starts = '{p, p + 3};
          push_bursts(4'hF, starts, 0, 1);
        end
        push_traffic(4'hF, 10, 20, 60);
      end

      // Every beat offset and whole clk_phy cycle of the fine delay, each lane with its own
      // DFI-cycle count 0 to 7, so words wrap round the slot buffer at every count
      for (int step = 0; step < 32; step++) begin
        quiesce();
        for (int lane = 0; lane < 4; lane++) begin
          cfg_write(ADDR_WR_DLY + 4 * lane, 32 * (32 * ((step + 3 * lane) % 8) + (step + 8 * lane) % 32) + $urandom_range(0, 31));
        end
        wait_dfi(4);
        for (int p = 0; p < 4; p++) begin
          plan_lone_half(p);
          push_idle(4'hF, (step + p) % 3);
        end
        starts = '{step % 4, step % 4 + 3, step % 4 + 6};
        push_bursts(4'hF, starts, 0, 1);
        push_full(4'hF, 9, 0, 1);
        push_traffic(4'hF, 4, 0, 50);
      end
      quiesce();

      // WR_DLY written with writes in flight. Lane 0 writes a burst every other DFI cycle, so a
      // word waits in the coarse delay whenever the copy lands, lanes 1 and 2 write at full rate
      // and lane 3 keeps its delay. Each lane must keep the old delay until a gap drains it.
      data_style = 0;
      cfg_write(ADDR_WR_DLY, 32 * 32 + 5);
      cfg_write(ADDR_WR_DLY + 4, 32 * 32);
      cfg_write(ADDR_WR_DLY + 8, 31 * 32 + 17);
      cfg_write(ADDR_WR_DLY + 12, 32 * 32 + 30);
      wait_dfi(4);
      push_sparse_writes(4'b0001, 120);
      push_full(4'b1110, 120, 1, 1);
      wait_dfi(5);
      cfg_write(ADDR_WR_DLY, 31 * 32 + 20);
      cfg_write(ADDR_WR_DLY + 4, 31 * 32);
      cfg_write(ADDR_WR_DLY + 8, 32 * 32 + 2);
      expect_writes_left(4'b0111, "the WR_DLY copies");
      push_idle(4'hF, 12);
      push_full(4'hF, 8, 1, 1);
      for (int p = 0; p < 4; p++) begin
        plan_lone_half(p);
      end
      push_sparse_writes(4'hF, 8);
      quiesce();

      // The default copy after presetn, under full-rate writes on every lane
      cfg_write(ADDR_CTRL, 32'h0000_0001);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_write(ADDR_WR_DLY + 4 * lane, 32 * (32 + lane) + 7 * lane + 3);
      end
      wait_dfi(4);
      push_full(4'hF, 100, 1, 1);
      wait_dfi(5);
      move_presetn(1'b0);
      for (int lane = 0; lane < 4; lane++) begin
        open_delay_change(lane, 0);
      end
      repeat (3) @(posedge pclk);
      #2ns;
      presetn_request = 1;
      shadow_defaults();

      // A configuration write completes once the default block has been acknowledged
      cfg_write(ADDR_TRAIN_SEED, 32'h1);
      for (int lane = 0; lane < 4; lane++) begin
        close_delay_change(lane);
      end
      expect_writes_left(4'hF, "the default copy after presetn");
      push_idle(4'hF, 12);
      push_full(4'hF, 6, 1, 1);
      push_traffic(4'hF, 8, 40, 60);
      quiesce();
      data_style = 1;

      delay_write_over_offset();
    endtask

    // WR_DLY_3 written while byte 3 carries a tracking offset of +4 and its path is empty
    task automatic delay_write_over_offset();
      logic [4:0] old_code;
      logic [4:0] new_code;
      logic [4:0] previous;
      bit written;
      int after;

      // Channel b steps four times from 0xFA0
      cfg_write(ADDR_TRK_BASE_A, 30000);
      cfg_write(ADDR_TRK_BASE_B, 30000);
      cfg_write(ADDR_TRK_LIMIT, 1 << 16);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_write(ADDR_WR_DLY + 4 * lane, 32'hFA0);
      end
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 3;
        osc_last_request[channel] = NONE;
        ack_delay[channel] = 0;
      end

      // Counts are given only once the shadow has EN set, since the first request can come
      // before the TRK_CFG write completes
      cfg_write(ADDR_TRK_CFG, (3 << 16) | 32'h3);
      osc_answers[1] = '{20000, 20000, 20000, 20000};
      wait_tracking_idle("steps of channel b up to +4");
      expect_offsets('{0, 0, 4, 4}, "before WR_DLY_3 is written");
      old_code = 5'(effective_delay(3));
      if (tx_dly[3] !== old_code) begin
        fail($sformatf("lane 3 tx_dly %0d with WR_DLY_3 0xFA0 and TRK_OFFSET_3 +4, expected %0d", tx_dly[3], old_code));
      end

      // The copy clears the offset as it lands, so no clk_q cycle may show the new WR_DLY with
      // the old offset on top
      new_code = 5'(clamp_delay(32'h9D9));
      previous = old_code;
      written = 0;
      after = 0;
      fork
        begin
          cfg_write(ADDR_WR_DLY + 12, 32'h9D9);
          written = 1;
        end
        while (after < 8) begin
          @(posedge clk_phy);
          #(0.25 * period_ns * 1ns);
          if (edge_now() % 4 != 0) begin
            continue;
          end
          if (tx_dly[3] !== old_code && tx_dly[3] !== new_code) begin
            fail($sformatf("lane 3 tx_dly %0d at clk_q edge %0d while WR_DLY_3 0x9D9 lands over TRK_OFFSET_3 +4: expected %0d (0xFA0 + 4) until the copy, then %0d (0x9D9 with the offset cleared)", tx_dly[3], edge_now(), old_code, new_code));
          end else if (tx_dly[3] === old_code && previous === new_code) begin
            fail($sformatf("lane 3 tx_dly went back to %0d at clk_q edge %0d after it had shown the code of WR_DLY_3 0x9D9", old_code, edge_now()));
          end
          previous = tx_dly[3];
          if (written) begin
            after++;
          end
        end
      join
      if (previous !== new_code) begin
        fail($sformatf("lane 3 tx_dly %0d eight DFI cycles after WR_DLY_3 0x9D9 was written with the path empty, expected %0d", previous, new_code));
      end
      check_offsets();

      // Both bytes of channel b write with their delays
      stop_tracking();
      push_full(4'hF, 6, 1, 1);
      quiesce();
    endtask

    // A burst in every other DFI cycle at a random slot, reads in between
    task automatic push_sparse_writes(logic [3:0] lanes, int words);
      dfi_word_t word;
      int slot;
      for (int w = 0; w < words; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane]) begin
            if (w % 2 == 0) begin
              slot = $urandom_range(0, 2);
              word = new_word(4'b0, 4'(3 << slot));
            end else begin
              word = new_word(4'(1 << $urandom_range(0, 3)), 4'b0);
            end
            plan[lane].push_back(word);
          end
        end
      end
    endtask

    // The lanes must still have writes queued for a few DFI cycles after a delay copy has been
    // acknowledged, or the copy could land in a gap the bench cannot place
    task automatic expect_writes_left(logic [3:0] lanes, string what);
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] && plan[lane].size() < 6) begin
          fail($sformatf("bench: lane %0d ran out of writes before %s was acknowledged", lane, what));
        end
      end
    endtask

    task automatic load_pattern_word(int address, logic [127:0] word);
      cfg_pattern_address(address);
      for (int w = 0; w < 4; w++) begin
        core_write(ADDR_PAT_DATA + 4 * w, word[32*w +: 32]);
      end
      pattern.sram_write(address, word);
    endtask

    task automatic cfg_pattern_address(int address);
      core_write(ADDR_PAT_ADDR, address);
    endtask

    task automatic core_write(logic [11:0] address, logic [31:0] data);
      checked_write(address, data, $sformatf("APB write to core register %h returned pslverr", address));
    endtask

    task automatic check_mismatch();
      for (int lane = 0; lane < 4; lane++) begin
        for (int pin = 0; pin < 9; pin++) begin
          reg_expect(ADDR_MISMATCH + 12'(64 * lane + 4 * pin), 32'(mismatch_model[lane][pin]), $sformatf("MISMATCH_%0d_%0d", lane, pin));
        end
      end
    endtask

    task automatic check_log(int lane, int address, string when = "");
      bit error;
      core_write(ADDR_LOG_SEL, {22'b0, 2'(lane), 8'(address)});
      for (int w = 0; w < 4; w++) begin
        reg_expect(ADDR_LOG_DATA + 4 * w, log_model[lane][address][32*w +: 32], $sformatf("LOG_DATA_%0d of lane %0d word %0d%s", w, lane, address, when));
      end
    endtask

    // Mismatch counts of all lanes, and the first capture-log words of the given lanes
    task automatic check_read_run(logic [3:0] lanes, int words);
      check_mismatch();
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          for (int k = 0; k < words; k++) begin
            check_log(lane, k);
          end
        end
      end
    endtask

    // One training run: the controller issues the halves, the top substitutes or compares them
    task automatic training_run(bit use_sram, bit read_run, logic [3:0] mask, int length, logic [31:0] seed, bit full_rate, logic [3:0] busy_lanes = 4'hF);
      int halves;
      int most_lag;
      logic [31:0] data;
      bit error;
      cfg_write(ADDR_TRAIN_SEED, seed);
      cfg_write(ADDR_TRAIN_CFG, {16'b0, 8'(length), mask, 2'b00, read_run, use_sram});
      command(CMD_TRAIN_START);
      wait_status(32'h6, 32'h2, "TRAIN_BUSY");

      // Pattern SRAM writes are refused during a run, and a second start is ignored
      apb_write(ADDR_PAT_DATA + 12, 32'hDEAD_BEEF, error);
      if (!error) begin
        fail("PAT_DATA_3 write during a training run completed without pslverr");
      end
      command(CMD_TRAIN_START);
      wait_dfi(4);

      pattern.start(use_sram, seed, length);
      halves = pattern.halves();
      train_mask = mask;
      for (int lane = 0; lane < 4; lane++) begin
        train_index[lane] = 0;
      end
      train_bypass = 1;
      train_write_active = !read_run;
      train_read_active = read_run;

      // A lane with a lag issues its halves that many phases later, at full rate only
      most_lag = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (train_lag[lane] > most_lag) begin
          most_lag = train_lag[lane];
        end
      end
      if (most_lag != 0 && !full_rate) begin
        fail("bench: lanes lag each other only in full-rate training runs");
      end
      for (int w = 0; w < (halves + most_lag) / 4 + 1; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [3:0] enable;
          if (!busy_lanes[lane]) begin
            continue;
          end
          for (int p = 0; p < 4; p++) begin
            enable[p] = 4 * w + p >= train_lag[lane] && 4 * w + p < train_lag[lane] + halves;
          end
          if (!full_rate && w % 2 == 1) begin
            plan[lane].push_back(new_word(4'b0, 4'b0));
          end
          if (enable != 0) begin
            plan[lane].push_back(new_word(read_run ? enable : 4'b0, read_run ? 4'b0 : enable));
          end
        end
      end
      quiesce();
      wait_status(32'h6, 32'h4, "TRAIN_DONE");
      reg_expect(ADDR_STATUS, 32'h0000_0005, "STATUS after a training run");
      train_write_active = 0;
      train_read_active = 0;
      wait_dfi(8);
      train_bypass = 0;
    endtask

    task automatic test_training();
      logic [127:0] word;
      logic [31:0] data;
      bit error;
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      cfg_write(ADDR_CTRL, 32'h0000_000B);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 17, 32 * lane + lane);
        strobe_phase[lane] = period_ns * (0.2 + 0.2 * lane);
        lane_lead[lane] = 4;
      end
      release_core();
      wait_init();

      // Pattern SRAM; word 2 is written twice and must hold the second value
      for (int k = 0; k < 8; k++) begin
        load_pattern_word(k, {$urandom, $urandom, $urandom, $urandom});
      end
      reg_expect(ADDR_PAT_ADDR, 8, "PAT_ADDR after eight pattern words");
      word = {$urandom, $urandom, $urandom, $urandom};
      load_pattern_word(2, word);
      load_pattern_word(2, ~word);
      for (int w = 0; w < 4; w++) begin
        reg_expect(ADDR_PAT_DATA + 4 * w, ~word[32*w +: 32], $sformatf("PAT_DATA_%0d", w));
      end

      // Write run from the LFSR, full rate, lane 2 outside the mask
      training_run(0, 0, 4'b1011, 5, $urandom | 32'h1, 1);
      push_traffic(4'hF, 8, 50, 50);
      quiesce();

      // Read run from the SRAM with one DQ pin flipped in one beat and a DMI flip
      train_flips.push_back('{lane: 1, half: 3, beat: 5, pin: 2});
      train_flips.push_back('{lane: 2, half: 6, beat: 1, pin: 8});
      training_run(1, 1, 4'b0110, 3, 0, 0);
      train_flips.delete();
      check_read_run(4'b0110, 4);

      // Read run from the LFSR with seed 0, a capture-log read while it runs. Every pin of every
      // lane has a different set of beats flipped in one half, so each count must add up the
      // beats of a whole half.
      for (int lane = 0; lane < 4; lane++) begin
        for (int pin = 0; pin < 9; pin++) begin
          flip_beats(lane, (pin + 3 * lane) % 12, pin, 8'(8'h2B * (9 * lane + pin + 1)));
        end
      end
      fork
        training_run(0, 1, 4'b1111, 5, 0, 1);
        begin
          logic [127:0] old_word;
          logic [127:0] seen;
          wait (train_read_active);
          old_word = log_model[1][1];
          core_write(ADDR_LOG_SEL, {22'b0, 2'd1, 8'd1});
          for (int w = 0; w < 4; w++) begin
            apb_read(ADDR_LOG_DATA + 4 * w, data, error);
            seen[32*w +: 32] = data;
          end
          wait (!train_read_active);
          if (seen !== old_word && seen !== log_model[1][1]) begin
            fail($sformatf("capture-log read during a run returned %h, neither the old %h nor the new %h", seen, old_word, log_model[1][1]));
          end
        end
      join
      train_flips.delete();
      check_read_run(4'hF, 6);
      command(CMD_CLEAR_MISMATCH);
      for (int lane = 0; lane < 4; lane++) begin
        for (int pin = 0; pin < 9; pin++) begin
          mismatch_model[lane][pin] = 0;
        end
      end
      check_mismatch();

      // Write run from the SRAM on one lane, sparse
      training_run(1, 0, 4'b0100, 7, 0, 0);

      // Lanes 2 and 3 one DFI cycle behind lanes 0 and 1 in read runs, by RD_LAT, so their
      // halves reach the compare four phases later. Flips sit on both sides of the gap.
      cfg_write(ADDR_RD_LAT + 8, 21);
      cfg_write(ADDR_RD_LAT + 12, 21);
      train_flips.push_back('{lane: 0, half: 15, beat: 7, pin: 8});
      train_flips.push_back('{lane: 3, half: 0, beat: 0, pin: 3});
      train_flips.push_back('{lane: 2, half: 14, beat: 4, pin: 6});
      training_run(1, 1, 4'b1111, 7, 0, 1);
      train_flips.delete();
      check_read_run(4'hF, 8);
      train_flips.push_back('{lane: 1, half: 4, beat: 3, pin: 0});
      train_flips.push_back('{lane: 3, half: 23, beat: 7, pin: 7});
      training_run(0, 1, 4'b1111, 11, $urandom, 1);
      train_flips.delete();
      check_read_run(4'hF, 12);
      cfg_write(ADDR_RD_LAT + 8, 17);
      cfg_write(ADDR_RD_LAT + 12, 17);

      // Write run at full rate with lanes 2 and 3 two phases behind
      train_lag = '{0, 0, 2, 2};
      training_run(0, 0, 4'b1111, 9, $urandom, 1);

      // Write run at full rate with lanes 1 and 3 one phase behind and lane 2 two, so that the
      // first words of lanes 1 and 3 start in phase 1
      train_lag = '{0, 1, 2, 1};
      training_run(0, 0, 4'b1111, 9, $urandom, 1);
      train_lag = '{0, 0, 0, 0};

      // Read run over the whole capture log, then the words of every address bit read twice
      train_flips.push_back('{lane: 0, half: 301, beat: 7, pin: 0});
      train_flips.push_back('{lane: 2, half: 129, beat: 0, pin: 5});
      train_flips.push_back('{lane: 3, half: 510, beat: 2, pin: 8});
      training_run(0, 1, 4'b1111, 255, $urandom, 1);
      train_flips.delete();
      check_mismatch();
      for (int pass = 0; pass < 2; pass++) begin
        for (int lane = 0; lane < 4; lane++) begin
          check_log(lane, 0);
          check_log(lane, 255);
          for (int k = 0; k < 8; k++) begin
            check_log(lane, 1 << k);
            check_log(lane, 255 ^ (1 << k));
          end
        end
      end

      // Runs with LANE_MASK 0011 while lanes 2 and 3 stay idle. Those lanes send nothing and
      // keep their status counts through the runs, then code and correct as before.
      idle_lanes_outside_mask();

      // Coding is back after training
      push_traffic(4'hF, 16, 60, 60);
      quiesce();
      check_lane_status();
    endtask

    task automatic idle_lanes_outside_mask();
      link_half_t halves [$];
      logic [31:0] counts [4][2];
      logic [31:0] after;
      bit error;
      for (int lane = 2; lane < 4; lane++) begin
        halves.delete();
        for (int i = 0; i < 6; i++) begin
          halves.push_back(flip_bit(clean_half(cfg_rd_code, 1), $urandom_range(0, 79)));
        end
        halves.push_back(flip_bit(flip_bit(clean_half(cfg_rd_code, 1), 3), 40));
        push_error_reads(lane, halves);
      end
      quiesce();
      check_lane_status();
      for (int lane = 2; lane < 4; lane++) begin
        apb_read(ADDR_LANE_ECC + 4 * lane, counts[lane][0], error);
        apb_read(ADDR_LANE_ERR + 4 * lane, counts[lane][1], error);
        if (counts[lane][0][15:0] == 0 || counts[lane][0][31:16] == 0) begin
          fail($sformatf("bench: LANE_ECC_%0d holds %h before the runs, both counts should be above 0", lane, counts[lane][0]));
        end
        tx_note[lane] = " (lane outside LANE_MASK, idle during a training run)";
      end

      training_run(0, 0, 4'b0011, 5, $urandom, 1, 4'b0011);
      training_run(0, 1, 4'b0011, 5, $urandom, 1, 4'b0011);
      check_mismatch();
      for (int lane = 2; lane < 4; lane++) begin
        tx_note[lane] = "";
        apb_read(ADDR_LANE_ECC + 4 * lane, after, error);
        if (error || after !== counts[lane][0]) begin
          fail($sformatf("LANE_ECC_%0d changed from %h to %h over training runs with LANE_MASK 0011 while lane %0d was idle", lane, counts[lane][0], after, lane));
        end
        apb_read(ADDR_LANE_ERR + 4 * lane, after, error);
        if (error || after !== counts[lane][1]) begin
          fail($sformatf("LANE_ERR_%0d changed from %h to %h over training runs with LANE_MASK 0011 while lane %0d was idle", lane, counts[lane][1], after, lane));
        end
      end
      check_lane_status();

      // Coded traffic with link ECC on and errors, on the idle lanes first
      read_error_percent = 20;
      push_traffic(4'b1100, 16, 60, 60);
      quiesce();
      check_lane_status();
      read_error_percent = 0;
    endtask

    task automatic test_tracking();
      int first_handshake [2];
      int expected_offsets [4];
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      set_lane_timing(0, 16, 1024);
      set_lane_timing(1, 17, 1025);
      set_lane_timing(2, 18, 8191);
      set_lane_timing(3, 19, 0);
      for (int lane = 0; lane < 4; lane++) begin
        strobe_phase[lane] = period_ns * (0.4 + 0.1 * lane);
        lane_lead[lane] = 4;
      end
      cfg_write(ADDR_TRK_BASE_A, 1000);
      cfg_write(ADDR_TRK_BASE_B, 2000);
      cfg_write(ADDR_TRK_LIMIT, (20 << 16) | 10);
      release_core();
      wait_init();

      // Steps of one delay-line step across the 32-beat boundary with writes in flight
      osc_answers[0] = '{1000, 1025, 1045, 1030, 1015, 1020, 1000, 975};
      osc_answers[1] = '{2000, 1985, 2005, 2025, 1995};
      osc_interval[0] = 48;
      osc_interval[1] = 48;
      ack_delay[0] = 0;
      ack_delay[1] = 40;
      fork
        begin : active_probe
          logic [31:0] status;
          bit error;
          wait (dfi_phyupd_req[1] === 1'b1 && !ack_drive[1]);
          apb_read(ADDR_STATUS, status, error);
          if (error || status[13] !== 1'b1) begin
            fail($sformatf("STATUS %h does not show PHYUPD_ACTIVE of channel b during its handshake", status));
          end
          ack_delay[1] = 1;
        end
      join_none
      cfg_write(ADDR_TRK_CFG, (48 << 16) | 32'h3);
      for (int i = 0; i < 40; i++) begin
        push_full(4'hF, 4, 1, 1);
        push_traffic(4'hF, 8, 30, 70);
        quiesce();
        if (osc_answers[0].size() == 0 && osc_answers[1].size() == 0 && osc_due[0] == NONE && osc_due[1] == NONE
            && step_queue[0].size() == 0 && step_queue[1].size() == 0 && !ack_drive[0] && !ack_drive[1] && i > 4) begin
          break;
        end
      end
      if (ack_delay[1] != 1) begin
        fail("channel b never raised an update request");
      end
      if (osc_answers[0].size() != 0 || osc_answers[1].size() != 0) begin
        fail("not every oscillator count was requested");
      end
      reg_expect(ADDR_TRK_FILT, {16'b0, tracking[0].filtered[15:0]}, "TRK_FILT_A");
      reg_expect(ADDR_TRK_FILT + 4, {16'b0, tracking[1].filtered[15:0]}, "TRK_FILT_B");
      stop_tracking();
      if (step_queue[0].size() != 0 || step_queue[1].size() != 0) begin
        fail("tracking steps due were never taken");
      end
      if (handshakes[0] != 5 || handshakes[1] != 4) begin
        fail($sformatf("%0d and %0d update handshakes, expected 5 and 4", handshakes[0], handshakes[1]));
      end

      // Writes after the steps use the new delays
      push_full(4'hF, 6, 1, 1);
      quiesce();

      // A WR_DLY write clears that byte's offset alone
      cfg_write(ADDR_WR_DLY + 4, 1025);
      check_offsets();

      // Filter with a shift, and the first count after enable loads it
      cfg_write(ADDR_TRK_BASE_A, 5000);
      cfg_write(ADDR_TRK_BASE_B, 3000);
      cfg_write(ADDR_TRK_LIMIT, (20 << 16) | 1000);
      osc_answers[0] = '{5000, 5100, 4900, 5333, 4999};
      osc_answers[1] = '{3000, 2900, 3107, 2950, 2222};
      osc_interval[0] = 16;
      osc_interval[1] = 16;
      osc_last_request[0] = NONE;
      osc_last_request[1] = NONE;
      cfg_write(ADDR_TRK_CFG, (16 << 16) | (3 << 4) | 32'h3);
      for (int i = 0; i < 60 && (osc_answers[0].size() != 0 || osc_answers[1].size() != 0 || osc_due[0] != NONE || osc_due[1] != NONE); i++) begin
        push_traffic(4'hF, 4, 40, 40);
        quiesce();
      end
      reg_expect(ADDR_TRK_FILT, {16'b0, tracking[0].filtered[15:0]}, "TRK_FILT_A after shifted filtering");
      reg_expect(ADDR_TRK_FILT + 4, {16'b0, tracking[1].filtered[15:0]}, "TRK_FILT_B after shifted filtering");
      stop_tracking();

      // Clear
      clear_tracking();
      check_offsets();
      reg_expect(ADDR_TRK_FILT, 0, "TRK_FILT_A after CLEAR_TRACKING");
      reg_expect(ADDR_TRK_FILT + 4, 0, "TRK_FILT_B after CLEAR_TRACKING");
      push_full(4'hF, 6, 1, 1);
      quiesce();

      // rst_n while a handshake waits for its acknowledge
      cfg_write(ADDR_TRK_LIMIT, (20 << 16) | 10);
      osc_answers[0] = '{5000, 5100};
      osc_last_request[0] = NONE;
      ack_delay[0] = 100000;
      cfg_write(ADDR_TRK_CFG, (16 << 16) | 32'h1);
      wait_dfi_while(NO_UPDATE_REQUEST_A, 400, "channel a raised no update request for a count above the band");
      core_reset(16, 0);
      ack_delay[0] = 0;
      wait_init();
      check_offsets();
      reg_expect(ADDR_TRK_FILT, 0, "TRK_FILT_A after rst_n");
      cfg_write(ADDR_TRK_CFG, 32'h0);
      push_full(4'hF, 6, 1, 1);
      quiesce();

      // A lone write in the DFI cycle before every acknowledge. The delays are long and their
      // step codes away from a beat boundary, so a step taken while that write is still in the
      // lane would show on tx_dly.
      set_lane_timing(0, 16, 6000);
      set_lane_timing(1, 17, 5007);
      set_lane_timing(2, 18, 7000);
      set_lane_timing(3, 19, 3000);
      cfg_write(ADDR_TRK_BASE_A, 1000);
      cfg_write(ADDR_TRK_BASE_B, 2000);
      cfg_write(ADDR_TRK_LIMIT, 10);
      osc_answers[0] = '{1100, 900, 1100, 900, 1100, 900, 1100, 900, 1100};
      osc_answers[1] = '{2100, 1900, 2100, 1900, 2100, 1900, 2100, 1900, 2100};
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 40;
        osc_last_request[channel] = NONE;
        lead_writes[channel] = 0;
        lead_write[channel] = 1;
        first_handshake[channel] = handshakes[channel];
      end
      ack_delay[0] = 3;
      ack_delay[1] = 6;
      cfg_write(ADDR_TRK_CFG, (40 << 16) | 32'h3);
      wait_tracking_idle("steps with a write before the acknowledge");
      lead_write[0] = 0;
      lead_write[1] = 0;
      stop_tracking();
      for (int channel = 0; channel < 2; channel++) begin
        if (handshakes[channel] - first_handshake[channel] != 9 || lead_writes[channel] != 9) begin
          fail($sformatf("channel %0d: %0d update handshakes with %0d writes just before the acknowledge, expected 9 of each", channel, handshakes[channel] - first_handshake[channel], lead_writes[channel]));
        end
      end
      push_full(4'hF, 6, 1, 1);
      quiesce();

      // Copies that leave TRK_BASE as it is keep BASE and the steps taken. With a band of 20
      // and 8 counts a step, a count 25 away from the baseline steps each channel once.
      expected_offsets = trk_offset;
      cfg_write(ADDR_TRK_LIMIT, (8 << 16) | 20);
      cfg_write(ADDR_TRK_BASE_A, 1000);
      expect_offsets(expected_offsets, "after TRK_BASE_A was written with its own value");
      osc_answers[0] = '{1025, 1025};
      osc_answers[1] = '{1975, 1975};
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 16;
        osc_last_request[channel] = NONE;
        first_handshake[channel] = handshakes[channel];
      end
      cfg_write(ADDR_TRK_CFG, (16 << 16) | 32'h3);
      wait_tracking_idle("steps away from the first baselines");
      expected_offsets[0]--;
      expected_offsets[1]--;
      expected_offsets[2]++;
      expected_offsets[3]++;
      expect_offsets(expected_offsets, "after one step of each channel");

      // BASE is now 1008 and 1992. Reloading 1000 and 2000 here would make the same counts
      // step again.
      cfg_write(ADDR_TRAIN_CFG, 32'h0000_10F0);
      cfg_write(ADDR_WR_DLY + 8, 7000);
      expected_offsets[2] = 0;
      osc_answers[0] = '{1025};
      osc_answers[1] = '{1975};
      wait_tracking_idle("counts after copies that leave TRK_BASE alone");
      expect_offsets(expected_offsets, "after TRAIN_CFG and WR_DLY_2 writes");
      for (int channel = 0; channel < 2; channel++) begin
        if (handshakes[channel] - first_handshake[channel] != 1) begin
          fail($sformatf("channel %0d took %0d steps for one drift of 25 counts", channel, handshakes[channel] - first_handshake[channel]));
        end
      end

      // A new TRK_BASE_A restarts channel a only, so its next count steps from 1050
      cfg_write(ADDR_TRK_BASE_A, 1050);
      expected_offsets[0] = 0;
      expected_offsets[1] = 0;
      expect_offsets(expected_offsets, "after a new TRK_BASE_A");
      osc_answers[0] = '{1025};
      osc_answers[1] = '{1975};
      wait_tracking_idle("counts after a new TRK_BASE_A");
      expected_offsets[0]++;
      expected_offsets[1]++;
      expect_offsets(expected_offsets, "after a step from the new TRK_BASE_A");
      if (handshakes[0] - first_handshake[0] != 2 || handshakes[1] - first_handshake[1] != 1) begin
        fail($sformatf("%0d and %0d steps around a new TRK_BASE_A, expected 2 and 1", handshakes[0] - first_handshake[0], handshakes[1] - first_handshake[1]));
      end
      stop_tracking();
      push_full(4'hF, 6, 1, 1);
      quiesce();

      // CLEAR_TRACKING with both channels enabled. The first counts step each channel once and
      // move BASE to 3008 and 3992. The clear must put BASE back to 3000 and 4000 and empty the
      // filters, so the same counts load the filters and step once more.
      cfg_write(ADDR_TRK_BASE_A, 3000);
      cfg_write(ADDR_TRK_BASE_B, 4000);
      cfg_write(ADDR_TRK_LIMIT, (8 << 16) | 20);
      expect_offsets('{0, 0, 0, 0}, "after new baselines");
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 16;
        osc_last_request[channel] = NONE;
      end
      cfg_write(ADDR_TRK_CFG, (16 << 16) | (2 << 4) | 32'h3);
      for (int round = 0; round < 2; round++) begin
        string when;
        when = round ? "after CLEAR_TRACKING" : "before CLEAR_TRACKING";
        for (int channel = 0; channel < 2; channel++) begin
          first_handshake[channel] = handshakes[channel];
        end
        osc_answers[0] = '{3025, 3029};
        osc_answers[1] = '{3975, 3971};
        wait_tracking_idle($sformatf("counts %s", when));
        for (int channel = 0; channel < 2; channel++) begin
          if (handshakes[channel] - first_handshake[channel] != 1) begin
            fail($sformatf("channel %0d took %0d steps for the counts %s, expected 1", channel, handshakes[channel] - first_handshake[channel], when));
          end
        end
        if (tracking[0].base != 3008 || tracking[1].base != 3992 || tracking[0].filtered != 3026 || tracking[1].filtered != 3974) begin
          fail($sformatf("bench: model BASE %0d %0d and filters %0d %0d %s", tracking[0].base, tracking[1].base, tracking[0].filtered, tracking[1].filtered, when));
        end
        expect_offsets('{-1, -1, 1, 1}, when);
        reg_expect(ADDR_TRK_FILT, 3026, $sformatf("TRK_FILT_A %s", when));
        reg_expect(ADDR_TRK_FILT + 4, 3974, $sformatf("TRK_FILT_B %s", when));
        reg_expect(ADDR_TRK_FILT, {16'b0, tracking[0].filtered[15:0]}, $sformatf("TRK_FILT_A against the model %s", when));
        reg_expect(ADDR_TRK_FILT + 4, {16'b0, tracking[1].filtered[15:0]}, $sformatf("TRK_FILT_B against the model %s", when));
        if (round == 0) begin
          clear_tracking();
          if (tracking[0].base != 3000 || tracking[1].base != 4000) begin
            fail($sformatf("bench: model BASE %0d %0d after CLEAR_TRACKING", tracking[0].base, tracking[1].base));
          end
          expect_offsets('{0, 0, 0, 0}, "right after CLEAR_TRACKING");
          reg_expect(ADDR_TRK_FILT, 0, "TRK_FILT_A right after CLEAR_TRACKING");
          reg_expect(ADDR_TRK_FILT + 4, 0, "TRK_FILT_B right after CLEAR_TRACKING");
        end
      end
      stop_tracking();
      push_full(4'hF, 6, 1, 1);
      quiesce();

      writes_resume_after_update();
      enable_cleared_under_request();
      clear_on_baseline();
    endtask

    // Channel b alone, counts on or near a baseline of 1000 with a band of 4
    task automatic clear_on_baseline();
      int first_handshake;
      int expected [4];
      cfg_write(ADDR_TRK_BASE_A, 1000);
      cfg_write(ADDR_TRK_BASE_B, 1000);
      cfg_write(ADDR_TRK_LIMIT, (8 << 16) | 4);
      expected = '{0, 0, 0, 0};
      expect_offsets(expected, "after baselines of 1000");
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 16;
        osc_last_request[channel] = NONE;
        ack_delay[channel] = 0;
      end
      first_handshake = handshakes[1];
      cfg_write(ADDR_TRK_CFG, (16 << 16) | 32'h2);

      // One step moves BASE to 1008
      osc_answers[1] = '{1010, 1007};
      wait_tracking_idle("counts around TRK_BASE_B");
      expected[2] = -1;
      expected[3] = -1;
      expect_offsets(expected, "after one step of channel b");

      // Same TRK_BASE_B again: a reload to 1000 would step on 1007
      cfg_write(ADDR_TRK_BASE_B, 1000);
      expect_offsets(expected, "after TRK_BASE_B was written with its own value");
      osc_answers[1] = '{1007};
      wait_tracking_idle("a count after TRK_BASE_B was rewritten");

      // After the clear, counts on the programmed baseline must not step
      clear_tracking();
      expected = '{0, 0, 0, 0};
      expect_offsets(expected, "right after CLEAR_TRACKING on channel b");
      osc_answers[1] = '{1000, 1002, 998, 1000};
      wait_tracking_idle("counts on TRK_BASE_B after CLEAR_TRACKING");
      expect_offsets(expected, "after counts on TRK_BASE_B following CLEAR_TRACKING");
      if (handshakes[1] - first_handshake != 1) begin
        fail($sformatf("channel b took %0d steps for counts around TRK_BASE_B and CLEAR_TRACKING, expected 1", handshakes[1] - first_handshake));
      end
      stop_tracking();
    endtask

    // Full-rate writes whenever the acknowledge is low, a count one clk_q cycle after each
    // request, and a controller that drops the acknowledge and writes again at the first clk_q
    // edge after it sees the request fall
    task automatic writes_resume_after_update();
      int first_handshake [2];
      int expected [4];
      int guard;
      cfg_write(ADDR_TRK_BASE_A, 1000);
      cfg_write(ADDR_TRK_BASE_B, 1000);
      cfg_write(ADDR_TRK_LIMIT, (1 << 16) | 2);
      cfg_write(ADDR_WR_DLY, 32'h106);
      wait_dfi(4);
      expected = trk_offset;
      osc_delay = 0;
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 8;
        osc_last_request[channel] = NONE;
        ack_delay[channel] = 0;
        resume_gap[channel] = 4;
        first_handshake[channel] = handshakes[channel];
      end
      for (int lane = 0; lane < 4; lane++) begin
        tx_note[lane] = " (writes resumed at the first clk_q edge with the acknowledge low)";
      end
      push_full(4'hF, 40, 1, 1);
      cfg_write(ADDR_TRK_CFG, (8 << 16) | 32'h3);
      for (int channel = 0; channel < 2; channel++) begin
        osc_answers[channel] = '{1200, 1200, 1200};
      end
      guard = 0;
      while (still_waiting(TRACKING_BUSY) && guard < 400) begin
        if (plan[0].size() < 8 || plan[2].size() < 8) begin
          push_full(4'hF, 8, 1, 1);
        end
        wait_dfi(1);
        guard++;
      end
      if (guard >= 400) begin
        fail("tracking steps under full-rate writes did not finish");
      end
      stop_tracking();
      quiesce();
      for (int lane = 0; lane < 4; lane++) begin
        tx_note[lane] = "";
        expected[lane] -= 3;
      end
      expect_offsets(expected, "after three steps under full-rate writes");
      for (int channel = 0; channel < 2; channel++) begin
        if (handshakes[channel] - first_handshake[channel] != 3) begin
          fail($sformatf("channel %0d took %0d steps under full-rate writes, expected 3", channel, handshakes[channel] - first_handshake[channel]));
        end
        resume_gap[channel] = 12;
      end
      osc_delay = 3;
    endtask

    // TRK_CFG cleared while a step waits 400 clk_q cycles for its acknowledge
    task automatic enable_cleared_under_request();
      int first_handshake;
      int expected [4];
      cfg_write(ADDR_TRK_BASE_A, 30000);
      cfg_write(ADDR_TRK_BASE_B, 30000);
      cfg_write(ADDR_TRK_LIMIT, 1 << 16);
      expected = trk_offset;
      for (int channel = 0; channel < 2; channel++) begin
        osc_interval[channel] = 2;
        osc_last_request[channel] = NONE;
      end
      ack_delay[0] = 400;
      first_handshake = handshakes[0];
      cfg_write(ADDR_TRK_CFG, (2 << 16) | 32'h3);
      osc_answers[0] = '{1000};
      wait_dfi_while(NO_UPDATE_REQUEST_A, 200, "channel a raised no update request for a count far below TRK_BASE_A");
      update_note[0] = " (TRK_CFG cleared EN_A while the request waited; it must stay high until the step has been applied)";
      cfg_write(ADDR_TRK_CFG, 32'h0);
      wait_tracking_idle("the step whose request outlived EN_A");
      update_note[0] = "";
      ack_delay[0] = 0;
      expected[0]++;
      expected[1]++;
      expect_offsets(expected, "after the step whose request outlived EN_A");
      if (handshakes[0] - first_handshake != 1) begin
        fail($sformatf("channel a took %0d steps around clearing EN_A, expected 1", handshakes[0] - first_handshake));
      end
      push_full(4'hF, 6, 1, 1);
      quiesce();
    endtask

    task automatic test_reset_core();
      logic [31:0] data;
      bit error;
      link_half_t halves [$];
      dfi_word_t word;
      int starts [$];
      data_style = 1;
      start_up();
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 16 + lane, 40 * lane + 5);
        strobe_phase[lane] = period_ns * (0.9 - 0.25 * lane);
        lane_lead[lane] = 3 + lane % 3;
      end
      release_core();
      wait_init();

      // Traffic with a corrected error and an underrun, then rst_n alone between reads
      halves.push_back(flip_bit(clean_half(0, 1), 7));
      push_error_reads(0, halves);
      push_idle(4'b1000, 3);
      word = new_word(4'b0001, 4'b0);
      word.rd_missing = 4'b0001;
      plan[3].push_back(word);
      push_idle(4'b1000, 3);
      push_traffic(4'hF, 7, 35, 50);
      quiesce();
      check_lane_status();

      reset_assert(1);
      held_cfg_write(ADDR_RD_LAT + 4, 23, "configuration write during rst_n");
      refused_access(0, ADDR_STATUS, 0, "STATUS read during rst_n");
      apb_read(ADDR_LANE_ECC, data, error);
      if (!error || data !== 0) begin
        fail($sformatf("LANE_ECC_0 read during rst_n: pslverr %b data %h", error, data));
      end
      apb_write(ADDR_PAT_ADDR, 5, error);
      if (!error) begin
        fail("PAT_ADDR write during rst_n completed without pslverr");
      end
      check_init_fall();
      reset_release(0);
      repeat (3) @(posedge pclk);
      reg_expect(ADDR_TRK_OFFSET, 0, "TRK_OFFSET_0 once the release has reached pclk");

      // Write and read in the first cycle after dfi_init_complete
      plan_lone_half(0);
      push_full(4'hF, 2, 1, 1);
      wait_init();
      quiesce();
      check_lane_status();
      reg_expect(ADDR_RD_LAT + 4, 23, "RD_LAT_1 written during rst_n");

      // rst_n alone in mid-traffic; reads still due arrive 20 cycles after rst_n rises
      push_full(4'hF, 200, 1, 1);
      wait_dfi(40);
      core_reset(14, 20);
      check_init_fall();
      plan_lone_half(1);
      push_full(4'hF, 20, 1, 1);
      wait_init();
      quiesce();
      check_lane_status();
      check_offsets();

      // A training run stopped by rst_n
    core_write(ADDR_PAT_ADDR, 7);
    cfg_write(ADDR_TRAIN_CFG, {16'b0, 8'd3, 4'b0001, 2'b00, 1'b1, 1'b0});
    command(CMD_TRAIN_START);
    wait_status(32'h6, 32'h2, "TRAIN_BUSY");
    core_reset(16, 0);
    wait_init();
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after rst_n during a training run");
    reg_expect(ADDR_PAT_ADDR, 0, "PAT_ADDR after rst_n during a training run");

    // A lone read enabled before rst_n, whose data arrives 20 cycles after rst_n rises
      plan_lone_half(1, 0);
      while (plan[0].size() > 0) begin
        wait_edges(1);
      end
      wait_dfi(1);
      core_reset(12, 20);
      check_init_fall();
      plan_lone_half(3);
      push_traffic(4'hF, 20, 60, 60);
      wait_init();
      quiesce();
      check_lane_status();

      // rst_n released in each phase of a DFI cycle, while writes wait in the coarse delay
      for (int phase = 0; phase < 4; phase++) begin
        for (int lane = 0; lane < 4; lane++) begin
          cfg_write(ADDR_WR_DLY + 4 * lane, 32 * (32 * (7 - lane % 2) + 8 * phase + 2 * lane + 1) + 3 * lane);
        end
        wait_dfi(4);
        push_full(4'hF, 60, 1, 1);
        wait_dfi(20 + phase);
        reset_assert(phase % 2);
        wait_edges(3 * phase);
        reset_release_in_phase(phase);
        check_init_fall();
        status_after_release();

        // Lone halves and bursts at every slot from the first cycle after dfi_init_complete
        for (int p = 0; p < 4; p++) begin
          plan_lone_half(p);
          push_idle(4'hF, 2);
        end
        for (int p = 0; p < 4; p++) begin
          starts = '{p, p + 3};
          push_bursts(4'hF, starts, 1, 1);
        end
        push_full(4'hF, 12, 1, 1);
        push_traffic(4'hF, 12, 50, 50);
        wait_init();
        quiesce();
        check_lane_status();
      end
    endtask

    // First STATUS read that the core answers after rst_n rises: nothing is in flight yet
    task automatic status_after_release();
      logic [31:0] data;
      bit error;
      int wait_cycles;
      int tries;
      tries = 0;
      do begin
        apb_access(0, ADDR_STATUS, 0, data, error, wait_cycles);
        tries++;
      end while (error && tries < 50);
      if (error) begin
        fail("STATUS read still returned pslverr 50 accesses after rst_n rose");
      end else if (data[11:8] !== 4'b0 || data[2:1] !== 2'b0) begin
        fail($sformatf("STATUS reads %h in the first access after rst_n, with nothing in flight", data));
      end
    endtask

    task automatic test_reset_clk();
      logic [31:0] data;
      bit error;
      bit early_error;
      int wait_cycles;
      int guard;
      int delays [4];
      int starts [$];
      delays = '{32 * 40 + 3, 32 * 75 + 9, 32 * 13 + 30, 32 * 130 + 1};
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      cfg_write(ADDR_CTRL, 32'h0000_000B);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 17 + lane, delays[lane]);
        strobe_phase[lane] = period_ns * (0.35 + 0.15 * lane);
        lane_lead[lane] = 3 + lane % 3;
      end
      release_core();
      wait_init();

      // Counts in the status registers before the reset
      read_error_percent = 15;
      push_traffic(4'hF, 12, 60, 60);
      quiesce();
      check_lane_status();

      // clk_rst_n alone with reads and writes in every stage of every lane
      push_full(4'hF, 80, 1, 1);
      wait_dfi(30);
      move_reset(1, 1'b0);
      wait_edges(8);
      hold_enables();
      for (int lane = 0; lane < 4; lane++) begin
        junk_words(lane, edge_now() + 20, 5);
      end
      repeat (4) @(posedge pclk);

      // Core-side accesses fail at once; configuration writes are taken and copied at the restart
      refused_access(0, ADDR_STATUS, 0, "STATUS read while clk_rst_n holds the core", ", expected pslverr at once");
      refused_access(1, ADDR_PAT_ADDR, 5, "PAT_ADDR write while clk_rst_n holds the core", ", expected pslverr at once");
      held_cfg_write(ADDR_RD_LAT + 12, 22, "RD_LAT_3 write while clk_rst_n holds the core");
      held_cfg_write(ADDR_WR_DLY + 8, 32 * 57 + 11, "WR_DLY_2 write while clk_rst_n holds the core");
      repeat (3) @(posedge pclk);

      // Release just after a pclk edge, so that the next access starts in the first pclk cycle
      // after it. That one may be refused or may wait for the core; either way it must complete.
      @(posedge pclk);
      #0.5ns;
      move_reset(1, 1'b1);
      apb_access(1, ADDR_PAT_ADDR, 9, data, early_error, wait_cycles);
      if (wait_cycles > 400) begin
        fail("PAT_ADDR write in the first pclk cycle after clk_rst_n rose never completed");
      end
      repeat (2) @(posedge pclk);
      apb_access(0, ADDR_STATUS, 0, data, error, wait_cycles);
      if (error) begin
        fail("STATUS read starting more than two pclk cycles after clk_rst_n rose returned pslverr; it must wait until the core runs");
      end else if (data[13:1] !== 0) begin
        fail($sformatf("STATUS reads %h after clk_rst_n, with nothing in flight", data));
      end
      reg_expect(ADDR_PAT_ADDR, early_error ? 0 : 9, early_error ? "PAT_ADDR after a write refused in the first pclk cycle after clk_rst_n rose"
                                                           : "PAT_ADDR after a write taken in the first pclk cycle after clk_rst_n rose");
      guard = 0;
      while (clock_hold && guard < 200) begin
        wait_edges(1);
        guard++;
      end

      // Traffic from the first cycle after dfi_init_complete, with the configuration copied in
      // again (coding, read latency and write delay all off their defaults)
      plan_lone_half(0);
      push_full(4'hF, 8, 1, 1);
      for (int p = 0; p < 4; p++) begin
        starts = '{p, p + 3};
        push_bursts(4'hF, starts, 1, 1);
      end
      push_traffic(4'hF, 16, 50, 50);
      wait_init();
      quiesce();
      check_lane_status();
      check_offsets();
      reg_expect(ADDR_RD_LAT + 12, 22, "RD_LAT_3 written while clk_rst_n held the core");
      read_error_percent = 0;
    endtask

    task automatic test_reset_apb();
      logic [31:0] data;
      bit error;
      int wait_cycles;
      int writes;
      bit old_ecc_enable;
      int old_wr_code;
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 20);
      for (int lane = 0; lane < 4; lane++) begin
        strobe_phase[lane] = period_ns * (0.25 + 0.2 * lane);
        lane_lead[lane] = 4;
      end
      release_core();
      wait_init();

      for (int pulse = 1; pulse <= 3; pulse++) begin
        // Lanes 2 and 3 off their defaults while idle, lanes 0 and 1 at the defaults with traffic
        quiesce();
        set_lane_timing(2, 20 + pulse, 300 + pulse);
        set_lane_timing(3, 25, 96);
        cfg_write(ADDR_CTRL, (pulse == 2) ? 32'h0000_0011 : 32'h0000_0009);
        wait_dfi(4);
        push_traffic(4'b1100, 6, 50, 50);
        quiesce();

        push_traffic(4'b0011, 120, 60, 60);
        wait_dfi(10);
        writes = 0;
        for (int i = 0; i < pulse; i++) begin
          cfg_write(ADDR_TRAIN_SEED, $urandom);
        end

        // presetn alone, then an access in the first pclk cycle after it
        move_presetn(1'b0);
        repeat (3) @(posedge pclk);
        #2ns;

        // The core keeps its copy through presetn, and the copy of the defaults lands before
        // the first core-side access after it completes
        presetn_request = 1;
        old_ecc_enable = cfg_ecc_enable;
        old_wr_code = cfg_wr_code;
        shadow_defaults();
        open_change(old_ecc_enable, old_wr_code);
        if (pulse == 2) begin
          apb_access(1, ADDR_WR_DLY + 8, 64, data, error, wait_cycles);
          if (error) begin
            fail("configuration write in the first cycle after presetn returned pslverr");
          end
          shadow_write(ADDR_WR_DLY + 8, 64);
        end else if (pulse == 3) begin
          apb_access(0, ADDR_STATUS, 0, data, error, wait_cycles);
          if (error || data[0] !== 1'b1) begin
            fail($sformatf("STATUS read in the first cycle after presetn: pslverr %b data %h", error, data));
          end
        end else begin
          apb_access(0, ADDR_CTRL, 0, data, error, wait_cycles);
          if (error || data !== 32'h1) begin
            fail($sformatf("CTRL read in the first cycle after presetn: pslverr %b data %h", error, data));
          end
        end
        apb_read(ADDR_STATUS, data, error);
        if (error) begin
          fail("STATUS read after presetn returned pslverr");
        end
        close_change();
        quiesce();

        // Defaults are back and in effect
        reg_expect(ADDR_CTRL, 32'h1, "CTRL after presetn");
        reg_expect(ADDR_INIT_WAIT, 64, "INIT_WAIT after presetn");
        reg_expect(ADDR_TRAIN_SEED, 1, "TRAIN_SEED after presetn");
        reg_expect(ADDR_RD_LAT + 8, 16, "RD_LAT_2 after presetn");
        reg_expect(ADDR_WR_DLY + 8, cfg_wr_dly[2], "WR_DLY_2 after presetn");
        reg_expect(ADDR_STATUS, 32'h1, "STATUS after presetn");
        push_traffic(4'hF, 16, 60, 60);
        quiesce();
      end
      check_lane_status();

      log_read_across_presetn();
    endtask

    // presetn while a LOG_SEL write waits behind a full-rate read run over the whole log. The
    // bench drops that transfer with the bus, and the LOG_SEL written after the reset must
    // return its own word and not the abandoned one.
    task automatic log_read_across_presetn();
      fork
        training_run(0, 1, 4'hF, 255, $urandom, 1);
        begin
          bit error;
          wait (train_read_active);
          wait_dfi(12);
          fork
            begin
              apb_write(ADDR_LOG_SEL, {22'b0, 2'd2, 8'd3}, error);
              if (!result_abandoned) begin
                note("LOG_SEL of lane 2 word 3 completed before presetn fell");
              end
            end
            begin
              wait_edges(50);
              move_presetn(1'b0);
              wait_edges(30);
              move_presetn(1'b1);
              shadow_defaults();
            end
          join
          check_log(0, 2, " after presetn abandoned a LOG_SEL of lane 2 word 3");
        end
      join
    endtask

    task automatic test_strobe();
      real phases [7];
      int starts [$];
      phases = '{0.03, 0.25, 0.49, 0.51, 0.75, 0.97, 0.62};
      data_style = 1;
      start_up();
      cfg_write(ADDR_INIT_WAIT, 16);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, (lane < 2) ? 16 : 18, 0);
      end
      release_core();
      wait_init();

      for (int i = 0; i < 7; i++) begin
        quiesce();
        if (i == 4) begin
          for (int lane = 0; lane < 4; lane++) begin
            cfg_write(ADDR_RD_LAT + 4 * lane, (lane < 2) ? 17 : 19);
          end
          wait_dfi(4);
        end
        strobe_phase[0] = period_ns * phases[i];
        strobe_phase[1] = period_ns * phases[(i + 3) % 7];
        strobe_phase[2] = period_ns * phases[(i + 1) % 7];
        strobe_phase[3] = period_ns * phases[(i + 5) % 7];
        for (int lane = 0; lane < 4; lane++) begin
          lane_lead[lane] = 3 + (i + lane) % 3;
          strobe_extra[lane] = (i == 6) ? lane : 0;
        end

        // Lone halves and bursts: the strobe stops one edge after the last word
        for (int p = 0; p < 4; p++) begin
          plan_lone_half(p, 0);
          push_idle(4'hF, 3);
          starts = '{p};
          push_bursts(4'hF, starts, 1, 0);
          push_idle(4'hF, 3);
        end
        push_full(4'hF, 6, 1, 0);
        push_idle(4'hF, 2);
        push_traffic(4'hF, 10, 40, 20);
      end
      quiesce();
      check_lane_status();
    endtask

    task automatic test_registers();
      logic [31:0] data;
      bit error;
      int wait_cycles;
      logic [31:0] value;
      longint rise_64;
      longint rise_200;
      logic [11:0] unmapped [14];
      logic [11:0] core_side [8];
      logic [11:0] cfg_address [14];
      logic [31:0] cfg_mask [14];
      logic [31:0] cfg_reset [14];
      unmapped = '{12'h008, 12'h00C, 12'h038, 12'h03C, 12'h050, 12'h108, 12'h14C, 12'h150, 12'h224, 12'h23C, 12'h2FC, 12'h314, 12'h334, 12'hFFC};
      core_side = '{ADDR_STATUS, ADDR_COMMAND, ADDR_LANE_ECC + 12, ADDR_LANE_ERR, ADDR_TRK_OFFSET + 8, ADDR_TRK_FILT, ADDR_MISMATCH + 12'h0E0, ADDR_LOG_DATA};
      cfg_address = '{ADDR_CTRL, ADDR_INIT_WAIT, ADDR_WR_DLY, ADDR_WR_DLY + 4, ADDR_WR_DLY + 8, ADDR_WR_DLY + 12,
                      ADDR_RD_LAT, ADDR_RD_LAT + 4, ADDR_RD_LAT + 8, ADDR_RD_LAT + 12, ADDR_TRAIN_CFG, ADDR_TRAIN_SEED,
                      ADDR_TRK_BASE_A, ADDR_TRK_LIMIT};
      cfg_mask = '{32'h1F, 32'hFFFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h1FFF, 32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'hFFF3, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF};
      cfg_reset = '{32'h1, 32'd64, 0, 0, 0, 0, 32'd16, 32'd16, 32'd16, 32'd16, 0, 32'h1, 0, 0};
      start_up();

      // Core in reset: configuration reads and writes work, core-side accesses fail at once
      foreach (cfg_address[i]) begin
        reg_expect(cfg_address[i], cfg_reset[i], $sformatf("register %h at reset", cfg_address[i]));
      end
      reg_expect(ADDR_TRK_CFG, 0, "TRK_CFG at reset");
      reg_expect(ADDR_TRK_BASE_B, 0, "TRK_BASE_B at reset");
      foreach (core_side[i]) begin
        refused_access(0, core_side[i], 0, $sformatf("core-side read of %h during rst_n", core_side[i]));
      end
      refused_access(1, ADDR_PAT_DATA, 32'h1234, "core-side write during rst_n");
      held_cfg_write(ADDR_RD_LAT + 8, 32'h2A, "configuration write during rst_n");
      cfg_write(ADDR_RD_LAT + 8, 16);
      release_core();
      wait_init();
      rise_64 = init_rise_edge - core_rise_edge;

      // Core-side reset values
      reg_expect(ADDR_STATUS, 32'h1, "STATUS");
      reg_expect(ADDR_COMMAND, 0, "COMMAND");
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(ADDR_LANE_ECC + 4 * lane, 0, $sformatf("LANE_ECC_%0d", lane));
        reg_expect(ADDR_LANE_ERR + 4 * lane, 0, $sformatf("LANE_ERR_%0d", lane));
        reg_expect(ADDR_TRK_OFFSET + 4 * lane, 0, $sformatf("TRK_OFFSET_%0d", lane));
        for (int pin = 0; pin < 9; pin++) begin
          reg_expect(ADDR_MISMATCH + 12'(64 * lane + 4 * pin), 0, $sformatf("MISMATCH_%0d_%0d", lane, pin));
        end
      end
      reg_expect(ADDR_TRK_FILT, 0, "TRK_FILT_A");
      reg_expect(ADDR_TRK_FILT + 4, 0, "TRK_FILT_B");
      reg_expect(ADDR_PAT_ADDR, 0, "PAT_ADDR");
      reg_expect(ADDR_LOG_SEL, 0, "LOG_SEL");
      for (int w = 0; w < 4; w++) begin
        reg_expect(ADDR_PAT_DATA + 4 * w, 0, $sformatf("PAT_DATA_%0d", w));
        reg_expect(ADDR_LOG_DATA + 4 * w, 0, $sformatf("LOG_DATA_%0d", w));
      end

      // Configuration read and write, undefined bits read 0
      foreach (cfg_address[i]) begin
        for (int round = 0; round < 2; round++) begin
          value = (round == 0) ? 32'hFFFF_FFFF : $urandom;
          cfg_write(cfg_address[i], value);
          reg_expect(cfg_address[i], value & cfg_mask[i], $sformatf("register %h", cfg_address[i]));
        end
      end
      cfg_write(ADDR_TRK_CFG, 32'hFFFF_FFFC);
      reg_expect(ADDR_TRK_CFG, 32'hFFFF_00F0, "TRK_CFG");
      cfg_write(ADDR_TRK_CFG, 0);
      cfg_write(ADDR_TRK_BASE_B, 32'hFFFF_A5A5);
      reg_expect(ADDR_TRK_BASE_B, 32'h0000_A5A5, "TRK_BASE_B");
      reg_expect(ADDR_TRK_BASE_B | 12'h3, 32'h0000_A5A5, "TRK_BASE_B with paddr[1:0] set");

      // Core-side read and write
      core_write(ADDR_PAT_ADDR, 32'hFFFF_FF5A);
      reg_expect(ADDR_PAT_ADDR, 32'h5A, "PAT_ADDR");
      for (int w = 0; w < 4; w++) begin
        core_write(ADDR_PAT_DATA + 4 * w, 32'h1111_1111 * (w + 1));
        reg_expect(ADDR_PAT_DATA + 4 * w, 32'h1111_1111 * (w + 1), $sformatf("PAT_DATA_%0d", w));
      end
      reg_expect(ADDR_PAT_ADDR, 32'h5B, "PAT_ADDR after a PAT_DATA_3 write");
      core_write(ADDR_PAT_ADDR, 32'hFF);
      core_write(ADDR_PAT_DATA + 12, 32'h0);
      reg_expect(ADDR_PAT_ADDR, 32'h0, "PAT_ADDR wrap");
      core_write(ADDR_LOG_SEL, 32'hFFFF_F2C7);
      reg_expect(ADDR_LOG_SEL, 32'h2C7, "LOG_SEL");
      core_write(ADDR_LANE_ECC, 32'hFFFF_FFFF);
      core_write(ADDR_STATUS, 32'hFFFF_FFFF);
      core_write(ADDR_TRK_FILT, 32'hFFFF_FFFF);
      reg_expect(ADDR_LANE_ECC, 0, "LANE_ECC_0 after a write");
      reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
      reg_expect(ADDR_TRK_FILT, 0, "TRK_FILT_A after a write");
      core_write(ADDR_COMMAND, 32'hFFFF_FFF6);
      reg_expect(ADDR_COMMAND, 0, "COMMAND after a write");

      // Unmapped addresses
      apb_read(ADDR_CTRL, value, error);
      foreach (unmapped[i]) begin
        apb_access(0, unmapped[i], 0, data, error, wait_cycles);
        if (!error || data !== 0) begin
          fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], error, data));
        end
        apb_access(1, unmapped[i], 32'hFFFF_FFFF, data, error, wait_cycles);
        if (!error) begin
          fail($sformatf("write of unmapped %h completed without pslverr", unmapped[i]));
        end
      end
      reg_expect(ADDR_CTRL, value, "CTRL after unmapped writes");

      // Safe configuration for traffic, then WR_BUSY under a stream of writes on lane 1
      cfg_write(ADDR_CTRL, 1);
      for (int lane = 0; lane < 4; lane++) begin
        set_lane_timing(lane, 16, 0);
        lane_lead[lane] = 4;
        strobe_phase[lane] = period_ns * 0.5;
      end
      cfg_write(ADDR_WR_DLY + 4, 8191);
      wait_dfi(4);
      push_full(4'b0010, 40, 0, 1);
      wait_dfi(12);
      reg_expect(ADDR_STATUS, 32'h0000_0201, "STATUS with writes in flight on lane 1");
      quiesce();
      reg_expect(ADDR_STATUS, 32'h1, "STATUS after the writes");
      push_traffic(4'hF, 12, 50, 50);
      quiesce();

      // INIT_WAIT sets the start-up time
      cfg_write(ADDR_INIT_WAIT, 200);
      core_reset(16, 0);
      wait_init();
      rise_200 = init_rise_edge - core_rise_edge;
      // The copy handshake crosses from pclk, so allow a few clk_q cycles either way
      if (rise_200 - rise_64 < 4 * 130 || rise_200 - rise_64 > 4 * 142) begin
        fail($sformatf("INIT_WAIT 200 starts up %0d clk_phy cycles later than 64, expected %0d", rise_200 - rise_64, 4 * 136));
      end
      reg_expect(ADDR_RD_LAT + 8, 16, "RD_LAT_2 after rst_n");
      push_traffic(4'hF, 12, 50, 50);
      quiesce();
    endtask

    task automatic initialise();
      pattern = new();
      tracking[0] = new();
      tracking[1] = new();
      for (int lane = 0; lane < 4; lane++) begin
        wr_delay[lane] = new();
        delay_window[lane] = 0;
        explain_until[lane] = NONE;
        tx_note[lane] = "";
      end
      read_note = "";
      clock_hold = 0;
      clock_watch = 0;
      hold_drive_request = 0;
      clock_fall_edge = NONE;
      clock_rise_edge = NONE;
      clock_restart_edge = NONE;
      apb_requested = 0;
      apb_served = 0;
      apb_phase = 0;
      stale_gap_request = 0;
      junk_request = 0;
      for (int lane = 0; lane < 4; lane++) begin
        next_rd_en[lane] = '0;
        next_wr_en[lane] = '0;
        next_wrdata[lane] = '0;
        next_wrmask[lane] = '0;
        strobe_emit[lane] = 0;
        strobe_launch[lane] = 0;
      end
      for (int channel = 0; channel < 2; channel++) begin
        next_ack[channel] = 0;
        next_osc_valid[channel] = 0;
        next_osc_count[channel] = '0;
      end
      shadow_defaults();
      model_core_reset();
      for (int lane = 0; lane < 4; lane++) begin
        plan[lane].delete();
        read_expect[lane].delete();
        tx_expect[lane].delete();
        deliver[lane].delete();
        last_launch[lane] = NONE;
        strobe_extra[lane] = 0;
        extra_left[lane] = 0;
        strobe_phase[lane] = 0.5;
        lane_lead[lane] = 4;
        worst_latency[lane] = 0;
        for (int address = 0; address < 256; address++) begin
          log_model[lane][address] = '0;
        end
        log_staging[lane] = '0;
      end
      for (int channel = 0; channel < 2; channel++) begin
        last_dfi_edge[channel] = NONE;
        osc_answers[channel].delete();
        osc_interval[channel] = 0;
        ack_delay[channel] = 0;
        resume_edge[channel] = 0;
        resume_gap[channel] = 12;
        update_note[channel] = "";
        handshakes[channel] = 0;
      end
      osc_delay = 3;
      data_style = 1;
      read_error_percent = 0;
      clean_reads = 0;
      change_open = 0;
      changing_halves = 0;
      for (int channel = 0; channel < 2; channel++) begin
        lead_write[channel] = 0;
        lead_writes[channel] = 0;
      end
      train_flips.delete();
      train_mask = '0;
      init_level = 0;
      reset_wait = 0;
      init_rise_edge = NONE;
      init_fall_edge = NONE;
      reset_fall_edge = NONE;
      core_rise_edge = NONE;
      window_start = NONE;
      window_end = NONE;
      window_read_halves = 0;
      window_write_beats = 0;
      read_halves_checked = 0;
      write_beats_checked = 0;
      worst_latency_all = 0;
      apb_active = 0;
    endtask

    // Worked examples of the coding and pattern rules
    function automatic void model_self_check();
      logic [31:0] state;
      logic [127:0] burst;
      state = 32'd1;
      for (int w = 0; w < 4; w++) begin
        state = lfsr_next(state);
        burst[32*w +: 32] = state;
      end
      if (burst !== 128'hB02C0003_60180001_C0300002_80200003 || beat_parity(burst[63:0]) !== 8'h1C || beat_parity(burst[127:64]) !== 8'hC1) begin
        fail("model: LFSR pattern of seed 1 is wrong");
      end
      if (column(0) !== 8'b0000_0111 || column(11) !== 8'b0010_0101 || column(56) !== 8'b0001_1111 || check_bits(72'h1) !== 8'h07) begin
        fail("model: link-ECC columns are wrong");
      end
      if (read_fifo_edge(100, 1, 16) != 121 || read_port_edge(121) != 132 || read_port_slot(121) != 1
        || read_port_edge(read_fifo_edge(100, 3, 6)) != 124 || write_beat_position(100, 2, 145) != 8 * 132 + 1) begin
      fail("model: lane timing is wrong");
    end
    if (write_encode(64'hF7, 0, CODE_DBI, 0, 0).dq[7:0] !== 8'h08 || write_encode(64'h00FF_0000_00FF_FF00, 0, CODE_COPY, 0, 0).dq !== 64'h0001_0000_0001_0100) begin
        fail("model: DBI or data copy encode is wrong");
      end
    endfunction
    // Run selection
    task automatic run();
      case (test_name)
        "workload": test_workload();
        "phases": test_phases();
        "ecc": test_ecc();
        "coding": test_coding();
        "wrdelay": test_wrdelay();
        "training": test_training();
        "tracking": test_tracking();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "strobe": test_strobe();
        "registers": test_registers();
        "reset_clk": test_reset_clk();
        default: fail($sformatf("unknown run %s", test_name));
      endcase

      quiesce();
      $display("%s: %0d read halves and %0d write beats checked", test_name, read_halves_checked, write_beats_checked);
      if (error_count == 0 && read_halves_checked == 0) begin
        fail("no read half was checked");
      end
      finish_run();
    endtask

  endclass

  bench_env env;

  // Clocks
  initial begin : phy_clock
    wait (clock_go);
    phy_edge_count = 0;
    forever begin
      phy_edge_count++;
      #((phy_edge_count * period_ns) * 1ns - $realtime);
      clk_phy = 1;
      #((phy_edge_count * period_ns + period_ns / 2.0) * 1ns - $realtime);
      clk_phy = 0;
    end
  end

  initial begin : apb_clock
    wait (clock_go);
    #3.3ns;
    forever begin
      pclk = 1;
      #5ns;
      pclk = 0;
      #5ns;
    end
  end

  // Watchdogs
  initial begin : watchdog
    wait (clock_go);
    #(watchdog_ns * 1ns);
    env.fail("watchdog: the run did not finish");
    env.finish_run();
  end

  initial begin : stop_after_error
    wait (error_count > 0 && max_errors <= 20);
    #2000ns;
    env.finish_run();
  end

  // Pins start idle
  initial begin : idle_pins
    for (int lane = 0; lane < 4; lane++) begin
      rdqs_div[lane] = 0;
      rx_dq[lane] = '0;
      rx_dmi[lane] = '0;
      rx_par[lane] = '0;
      rx_valid[lane] = 0;
      dfi_wrdata[lane] = '0;
      dfi_wrdata_mask[lane] = '0;
      dfi_wrdata_en[lane] = '0;
      dfi_rddata_en[lane] = '0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      dfi_phyupd_ack[channel] = 0;
      dfi_osc_valid[channel] = 0;
      dfi_osc_count[channel] = '0;
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Serializer side, sampled a quarter cycle after each clk_phy edge
  always @(posedge clk_phy) begin : serializer
    longint c;
    if (edge_known) begin
      c = env.edge_now();
      #(0.25 * period_ns * 1ns);
      for (int lane = 0; lane < 4; lane++) begin
        env.check_tx(lane, c);
      end
    end
  end

  // Deserializer: rx changes 0.3 of a period after its strobe edge and holds until the next one
  task automatic strobe_pulse(int lane, bit launch, link_half_t word);
    #(strobe_phase[lane] * 1ns);
    rdqs_div[lane] = 1;
    #(0.3 * period_ns * 1ns);
    rx_dq[lane] = word.dq;
    rx_dmi[lane] = word.dmi;
    rx_par[lane] = word.par;
    rx_valid[lane] = launch;
    #(0.2 * period_ns * 1ns);
    rdqs_div[lane] = 0;
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : deserializer
    always @(posedge clk_phy) begin
      if (edge_known) begin
        env.strobe_decide(lane);
        if (strobe_emit[lane]) begin
          fork
            strobe_pulse(lane, strobe_launch[lane], strobe_word[lane]);
          join_none
        end
      end
    end
  end

  // DFI controller on the forwarded clocks
  task automatic drive_channel(int channel);
    for (int i = 0; i < 2; i++) begin
      dfi_rddata_en[2*channel + i] = next_rd_en[2*channel + i];
      dfi_wrdata_en[2*channel + i] = next_wr_en[2*channel + i];
      dfi_wrdata[2*channel + i] = next_wrdata[2*channel + i];
      dfi_wrdata_mask[2*channel + i] = next_wrmask[2*channel + i];
    end
    dfi_phyupd_ack[channel] = next_ack[channel];
    dfi_osc_valid[channel] = next_osc_valid[channel];
    dfi_osc_count[channel] = next_osc_count[channel];
  endtask

  // Pin writers call class functions only. A process that has waited inside a class task
  // loses the simulator's tracking of its later pin writes.
  for (genvar channel = 0; channel < 2; channel++) begin : dfi_controller
    always @(posedge clk_dfi[channel]) begin
      longint x;
      if (edge_known) begin
        x = env.dfi_edge_arrived(channel);
        #(0.25 * period_ns * 1ns);
        env.dfi_sample(channel, x);
        drive_channel(channel);
      end
    end
  end

  // APB agent: drives 1 ns after each pclk edge, samples pready 4 ns after it
  always @(posedge pclk) begin : apb_agent
    #1ns;
    presetn = presetn_request;

    // presetn drops a transfer under way with the bus
    if (presetn !== 1'b1 && (apb_phase == 1 || apb_phase == 2)) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      result_data = '0;
      result_error = 1;
      result_abandoned = 1;
      apb_served++;
      apb_phase = 0;
    end
    if (apb_phase == 3) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = $urandom;
      apb_served++;
      apb_phase = 0;
    end
    if (apb_phase == 1) begin
      apb_penable = 1;
      result_waits = 0;
      apb_phase = 2;
    end else if (apb_phase == 2) begin
      result_waits++;
    end
    if (apb_phase == 0 && apb_served < apb_requested && presetn === 1'b1) begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : $urandom;
      apb_phase = 1;
    end
    if (apb_phase == 2) begin
      #3ns;
      if (apb_pready === 1'b1 || result_waits > 400) begin
        result_data = apb_prdata;
        result_error = (apb_pslverr === 1'b1);
        result_abandoned = 0;
        apb_phase = 3;
      end
    end
  end

  // DFI words put on the pins while the forwarded clocks are stopped
  always @(posedge clk_phy) begin : hold_driver
    if (hold_drive_request) begin
      hold_drive_request = 0;
      drive_channel(0);
      drive_channel(1);
    end
  end

  always @(posedge clk_phy) begin : clock_hold_monitor
    if (edge_known && clock_watch) begin
      #(0.25 * period_ns * 1ns);
      env.clock_hold_edge();
    end
  end

  // Reset agent: rst_n and clk_rst_n change between clk_phy edges. clk_rst_n alone is seen
  // only once start-up is over.
  always @(posedge clk_phy) begin : reset_agent
    if (clk_rst_n !== clk_rst_n_request || rst_n !== rst_n_request) begin
      #(reset_fraction * period_ns * 1ns);
      if (clk_rst_n !== clk_rst_n_request && rst_n === 1'b1 && rst_n_request === 1'b1 && edge_known) begin
        clk_rst_n = clk_rst_n_request;
        if (clk_rst_n === 1'b0) begin
          env.clock_reset_fell();
        end else begin
          env.clock_reset_rose();
        end
      end
      clk_rst_n = clk_rst_n_request;
      if (rst_n !== rst_n_request) begin
        rst_n = rst_n_request;
        if (rst_n === 1'b0) begin
          env.core_reset_fell();
        end else begin
          env.core_reset_rose();
        end
      end
    end
  end

  // Power-on: the resets fall shortly after time 0, so flops with an asynchronous clear see
  // the edge in a two-state simulator too
  initial begin : power_on
    #100ps;
    clk_rst_n = 0;
    rst_n = 0;
    presetn = 0;
  end

  initial begin : main
    env = new();
    env.initialise();
    env.model_self_check();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      env.fail("no +test=NAME given");
      env.finish_run();
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      env.fail("no +period_ns given");
      env.finish_run();
    end
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "phases": watchdog_ns = 80000.0;
      "tracking": watchdog_ns = 150000.0;
      "ecc": watchdog_ns = 150000.0;
      "training": watchdog_ns = 200000.0;
      default: watchdog_ns = 100000.0;
    endcase
    clock_go = 1;
    env.run();
  end

endmodule
