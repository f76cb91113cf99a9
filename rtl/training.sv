// Training group of the top: the sequencer with the pattern SRAM, one slice per lane with its
// capture-log SRAM, and the APB capture-log read.
module training (
  input  logic shr_clk_h,
  input  logic rst_shr_h_n,
  input  logic shr_clk_q,
  input  logic rst_shr_q_n,
  input  logic [3:0] lane_clk_h,
  input  logic [3:0] rst_lane_h_n,
  input  logic [3:0] lane_clk_q,
  input  logic [3:0] rst_lane_q_n,

  input  logic cfg_source,
  input  logic cfg_op,
  input  logic [3:0] cfg_lane_mask,
  input  logic [7:0] cfg_length,
  input  logic [31:0] cfg_seed,
  input  logic cmd_start,
  input  logic cmd_clear_mismatch,
  output logic busy,
  output logic done,
  output logic [3:0] underrun,
  output logic [4*9*16-1:0] mismatch_counts,

  input  logic pat_write,
  input  logic [7:0] pat_addr,
  input  logic [127:0] pat_data,

  input  logic log_read,
  input  logic [1:0] log_lane,
  input  logic [7:0] log_addr,
  output logic log_read_done,
  output logic [127:0] log_read_data,

  input  logic [15:0] wr_en_in,
  output logic [3:0] ins_active,
  output logic [1023:0] ins_data,
  output logic [127:0] ins_mask,

  input  logic [1023:0] rd_data,
  input  logic [127:0] rd_dbi,
  input  logic [15:0] rd_valid,

  output logic train_bypass
);

  // Halves a lane can hold: a front and two back registers in each of its four banks
  localparam int QUEUE_HALVES = 12;

  logic pattern_ce;
  logic pattern_we;
  logic [7:0] pattern_address;
  logic [127:0] pattern_write_data;
  logic [127:0] pattern_read_data;

  logic [3:0] lane_run;
  logic run_read;
  logic [7:0] run_length;
  logic fill_run;
  logic [3:0] push;
  logic [127:0] push_data;
  logic [39:0] lane_consumed_next;
  logic [3:0] lane_finished;
  logic [3:0] lane_underrun;

  logic [3:0] log_request;
  logic [7:0] log_request_address;
  logic [3:0] log_issued;
  logic [3:0] log_ce;
  logic [3:0] log_we;
  logic [31:0] log_ram_address;
  logic [511:0] log_write_data;
  logic [511:0] log_ram_read_data;

  assign train_bypass = busy;

  // Run control and pattern source
  train_sequencer #(
    .QUEUE_HALVES(QUEUE_HALVES)
  ) u_sequencer (
    .clk_h(shr_clk_h),
    .rst_h_n(rst_shr_h_n),
    .clk_q(shr_clk_q),
    .rst_q_n(rst_shr_q_n),
    .cfg_source(cfg_source),
    .cfg_op(cfg_op),
    .cfg_lane_mask(cfg_lane_mask),
    .cfg_length(cfg_length),
    .cfg_seed(cfg_seed),
    .cmd_start(cmd_start),
    .busy(busy),
    .done(done),
    .underrun(underrun),
    .pat_write(pat_write),
    .pat_addr(pat_addr),
    .pat_data(pat_data),
    .ram_ce(pattern_ce),
    .ram_we(pattern_we),
    .ram_address(pattern_address),
    .ram_write_data(pattern_write_data),
    .ram_read_data(pattern_read_data),
    .lane_run(lane_run),
    .run_read(run_read),
    .run_length(run_length),
    .fill_run(fill_run),
    .push(push),
    .push_data(push_data),
    .lane_consumed_next(lane_consumed_next),
    .lane_finished(lane_finished),
    .lane_underrun(lane_underrun)
  );

  sram_256x128 u_pattern_ram (
    .clk(shr_clk_h),
    .chip_enable(pattern_ce),
    .write_enable(pattern_we),
    .address(pattern_address),
    .write_data(pattern_write_data),
    .read_data(pattern_read_data)
  );

  // APB capture-log read
  train_log_read u_log_read (
    .clk_q(shr_clk_q),
    .rst_q_n(rst_shr_q_n),
    .clk_h(shr_clk_h),
    .rst_h_n(rst_shr_h_n),
    .log_read(log_read),
    .log_lane(log_lane),
    .log_addr(log_addr),
    .log_read_done(log_read_done),
    .log_read_data(log_read_data),
    .request(log_request),
    .request_address(log_request_address),
    .issued(log_issued),
    .lane_read_data(log_ram_read_data)
  );

  // Lane 0
  train_lane u_lane0 (
    .clk_q(lane_clk_q[0]),
    .rst_q_n(rst_lane_q_n[0]),
    .clk_h(lane_clk_h[0]),
    .rst_h_n(rst_lane_h_n[0]),
    .run(lane_run[0]),
    .run_read(run_read),
    .run_length(run_length),
    .clear_mismatch(cmd_clear_mismatch),
    .fill_run(fill_run),
    .push(push[0]),
    .push_data(push_data),
    .consumed_next(lane_consumed_next[9:0]),
    .finished(lane_finished[0]),
    .underrun(lane_underrun[0]),
    .wr_en(wr_en_in[3:0]),
    .ins_active(ins_active[0]),
    .ins_data(ins_data[255:0]),
    .ins_mask(ins_mask[31:0]),
    .rd_data(rd_data[255:0]),
    .rd_dbi(rd_dbi[31:0]),
    .rd_valid(rd_valid[3:0]),
    .mismatch_counts(mismatch_counts[143:0]),
    .log_request(log_request[0]),
    .log_address(log_request_address),
    .log_issued(log_issued[0]),
    .log_ce(log_ce[0]),
    .log_we(log_we[0]),
    .log_ram_address(log_ram_address[7:0]),
    .log_write_data(log_write_data[127:0])
  );

  sram_256x128 u_log_ram0 (
    .clk(lane_clk_h[0]),
    .chip_enable(log_ce[0]),
    .write_enable(log_we[0]),
    .address(log_ram_address[7:0]),
    .write_data(log_write_data[127:0]),
    .read_data(log_ram_read_data[127:0])
  );

  // Lane 1
  train_lane u_lane1 (
    .clk_q(lane_clk_q[1]),
    .rst_q_n(rst_lane_q_n[1]),
    .clk_h(lane_clk_h[1]),
    .rst_h_n(rst_lane_h_n[1]),
    .run(lane_run[1]),
    .run_read(run_read),
    .run_length(run_length),
    .clear_mismatch(cmd_clear_mismatch),
    .fill_run(fill_run),
    .push(push[1]),
    .push_data(push_data),
    .consumed_next(lane_consumed_next[19:10]),
    .finished(lane_finished[1]),
    .underrun(lane_underrun[1]),
    .wr_en(wr_en_in[7:4]),
    .ins_active(ins_active[1]),
    .ins_data(ins_data[511:256]),
    .ins_mask(ins_mask[63:32]),
    .rd_data(rd_data[511:256]),
    .rd_dbi(rd_dbi[63:32]),
    .rd_valid(rd_valid[7:4]),
    .mismatch_counts(mismatch_counts[287:144]),
    .log_request(log_request[1]),
    .log_address(log_request_address),
    .log_issued(log_issued[1]),
    .log_ce(log_ce[1]),
    .log_we(log_we[1]),
    .log_ram_address(log_ram_address[15:8]),
    .log_write_data(log_write_data[255:128])
  );

  sram_256x128 u_log_ram1 (
    .clk(lane_clk_h[1]),
    .chip_enable(log_ce[1]),
    .write_enable(log_we[1]),
    .address(log_ram_address[15:8]),
    .write_data(log_write_data[255:128]),
    .read_data(log_ram_read_data[255:128])
  );

  // Lane 2
  train_lane u_lane2 (
    .clk_q(lane_clk_q[2]),
    .rst_q_n(rst_lane_q_n[2]),
    .clk_h(lane_clk_h[2]),
    .rst_h_n(rst_lane_h_n[2]),
    .run(lane_run[2]),
    .run_read(run_read),
    .run_length(run_length),
    .clear_mismatch(cmd_clear_mismatch),
    .fill_run(fill_run),
    .push(push[2]),
    .push_data(push_data),
    .consumed_next(lane_consumed_next[29:20]),
    .finished(lane_finished[2]),
    .underrun(lane_underrun[2]),
    .wr_en(wr_en_in[11:8]),
    .ins_active(ins_active[2]),
    .ins_data(ins_data[767:512]),
    .ins_mask(ins_mask[95:64]),
    .rd_data(rd_data[767:512]),
    .rd_dbi(rd_dbi[95:64]),
    .rd_valid(rd_valid[11:8]),
    .mismatch_counts(mismatch_counts[431:288]),
    .log_request(log_request[2]),
    .log_address(log_request_address),
    .log_issued(log_issued[2]),
    .log_ce(log_ce[2]),
    .log_we(log_we[2]),
    .log_ram_address(log_ram_address[23:16]),
    .log_write_data(log_write_data[383:256])
  );

  sram_256x128 u_log_ram2 (
    .clk(lane_clk_h[2]),
    .chip_enable(log_ce[2]),
    .write_enable(log_we[2]),
    .address(log_ram_address[23:16]),
    .write_data(log_write_data[383:256]),
    .read_data(log_ram_read_data[383:256])
  );

  // Lane 3
  train_lane u_lane3 (
    .clk_q(lane_clk_q[3]),
    .rst_q_n(rst_lane_q_n[3]),
    .clk_h(lane_clk_h[3]),
    .rst_h_n(rst_lane_h_n[3]),
    .run(lane_run[3]),
    .run_read(run_read),
    .run_length(run_length),
    .clear_mismatch(cmd_clear_mismatch),
    .fill_run(fill_run),
    .push(push[3]),
    .push_data(push_data),
    .consumed_next(lane_consumed_next[39:30]),
    .finished(lane_finished[3]),
    .underrun(lane_underrun[3]),
    .wr_en(wr_en_in[15:12]),
    .ins_active(ins_active[3]),
    .ins_data(ins_data[1023:768]),
    .ins_mask(ins_mask[127:96]),
    .rd_data(rd_data[1023:768]),
    .rd_dbi(rd_dbi[127:96]),
    .rd_valid(rd_valid[15:12]),
    .mismatch_counts(mismatch_counts[575:432]),
    .log_request(log_request[3]),
    .log_address(log_request_address),
    .log_issued(log_issued[3]),
    .log_ce(log_ce[3]),
    .log_we(log_we[3]),
    .log_ram_address(log_ram_address[31:24]),
    .log_write_data(log_write_data[511:384])
  );

  sram_256x128 u_log_ram3 (
    .clk(lane_clk_h[3]),
    .chip_enable(log_ce[3]),
    .write_enable(log_we[3]),
    .address(log_ram_address[31:24]),
    .write_data(log_write_data[511:384]),
    .read_data(log_ram_read_data[511:384])
  );

endmodule
