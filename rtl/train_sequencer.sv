// Training run control and the shared pattern source. A run starts on cmd_start, pushes the
// pattern bursts in order into the queues of the lanes in the mask and ends once each of those
// lanes has passed all its halves; the lanes then clear their counts before busy drops. A burst
// is pushed only when every lane in the mask has room for it, judged from each lane's consumed
// count. With the SRAM source the word of the next burst is read again every cycle until the
// output register can take it, so SRAM read data is used only in the cycle after its read.
module train_sequencer #(
  parameter int QUEUE_HALVES = 8
) (
  input  logic clk_h,
  input  logic rst_h_n,
  input  logic clk_q,
  input  logic rst_q_n,

  input  logic cfg_source,
  input  logic cfg_op,
  input  logic [3:0] cfg_lane_mask,
  input  logic [7:0] cfg_length,
  input  logic [31:0] cfg_seed,
  input  logic cmd_start,
  output logic busy,
  output logic done,
  output logic [3:0] underrun,

  input  logic pat_write,
  input  logic [7:0] pat_addr,
  input  logic [127:0] pat_data,
  output logic ram_ce,
  output logic ram_we,
  output logic [7:0] ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data,

  output logic [3:0] lane_run,
  output logic run_read,
  output logic [7:0] run_length,
  output logic fill_run,
  output logic [3:0] push,
  output logic [127:0] push_data,
  input  logic [39:0] lane_consumed_next,
  input  logic [3:0] lane_finished,
  input  logic [3:0] lane_underrun
);

  logic running;
  logic closing;
  logic run_source;
  logic [3:0] run_mask;
  logic [3:0] finished_seen;
  logic [3:0] underrun_seen;
  logic [9:0] consumed_seen [4];

  logic [8:0] loaded;
  logic [8:0] loaded_next;
  logic [8:0] pushed;
  logic out_valid;
  logic read_valid;
  logic read_request;
  logic more;
  logic source_valid;
  logic [3:0] room;
  logic push_fire;
  logic load;
  logic [127:0] lfsr_burst;

  // Run control
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      finished_seen <= '0;
      underrun_seen <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        consumed_seen[lane] <= '0;
      end
      running <= 1'b0;
      closing <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      underrun <= '0;
      run_source <= 1'b0;
      run_read <= 1'b0;
      run_mask <= '0;
      run_length <= '0;
      lane_run <= '0;
    end else begin
      finished_seen <= lane_finished;
      underrun_seen <= lane_underrun;
      for (int lane = 0; lane < 4; lane++) begin
        consumed_seen[lane] <= lane_consumed_next[lane*10 +: 10];
      end

      if (!busy) begin
        if (cmd_start) begin
          running <= 1'b1;
          busy <= 1'b1;
          done <= 1'b0;
          underrun <= '0;
          run_source <= cfg_source;
          run_read <= cfg_op;
          run_mask <= cfg_lane_mask;
          run_length <= cfg_length;
          lane_run <= cfg_lane_mask;
        end
      end else begin
        underrun <= underrun | (underrun_seen & run_mask);

        // Lanes reset their counts once lane_run drops; busy waits for that so that the next
        // run never sees counts of this one.
        if (running) begin
          if ((finished_seen & run_mask) == run_mask) begin
            running <= 1'b0;
            closing <= 1'b1;
            lane_run <= '0;
          end
        end else if (closing) begin
          if ((finished_seen & run_mask) == '0) begin
            closing <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Run flag in clk_h
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      fill_run <= 1'b0;
    end else begin
      fill_run <= running;
    end
  end

  // Room for the next burst in every lane of the mask: its two halves overwrite halves that
  // lane must already have consumed, so 2 * pushed + 2 <= consumed + QUEUE_HALVES. The count
  // copies are loaded at the lanes' own clk_q edge, so no cycle is lost on the way back.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      room[lane] = ({1'b0, pushed, 1'b0} + 11'd2 <= {1'b0, consumed_seen[lane]} + 11'(QUEUE_HALVES));
    end
  end

  assign push_fire = fill_run && out_valid && ((room | ~run_mask) == 4'hF);
  assign push = {4{push_fire}} & run_mask;

  // Next burst into the output register
  assign more = (loaded <= {1'b0, run_length});
  assign source_valid = run_source ? read_valid : 1'b1;
  assign load = fill_run && more && source_valid && (!out_valid || push_fire);
  assign loaded_next = loaded + 9'(load);

  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !fill_run) begin
      loaded <= '0;
      pushed <= '0;
      out_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      loaded <= loaded_next;
      pushed <= pushed + 9'(push_fire);
      out_valid <= load || (out_valid && !push_fire);
      read_valid <= read_request && !pat_write;
    end
  end

  always_ff @(posedge clk_h) begin
    if (load) begin
      push_data <= run_source ? ram_read_data : lfsr_burst;
    end
  end

  // LFSR, seeded while no run is filling
  lfsr32 u_lfsr (
    .clk(clk_h),
    .rst_n(rst_h_n),
    .load(!fill_run),
    .seed(cfg_seed),
    .advance(load && !run_source),
    .burst(lfsr_burst)
  );

  // Pattern SRAM port. The read runs one word past the last burst, which is harmless and keeps
  // the enable off the push path. A pat_write pulse spans two clk_h edges, so the word is
  // written twice with the same address and data. APB writes come only while no run is busy;
  // one that did arrive would still get the port, and the read of that cycle would be repeated.
  assign read_request = fill_run && run_source && more;
  assign ram_ce = pat_write || read_request;
  assign ram_we = pat_write;
  assign ram_address = pat_write ? pat_addr : loaded_next[7:0];
  assign ram_write_data = pat_data;

endmodule
