// Training slice of one lane. The sequencer pushes pattern bursts into a ring of QUEUE_HALVES
// halves (8 by default), and the lane takes halves from it in stream order: a write run hands
// them to the DFI write stage, a read run compares them with the returned halves and counts
// mismatching beats per pin. Received bursts of a read run go to the capture log, one pair of
// phases per clk_h cycle through a one-entry buffer, and APB log reads use the clk_h cycles in
// which that buffer is empty.
module train_lane #(
  parameter int QUEUE_HALVES = 8
) (
  input  logic clk_q,
  input  logic rst_q_n,
  input  logic clk_h,
  input  logic rst_h_n,

  input  logic run,
  input  logic run_read,
  input  logic [7:0] run_length,
  input  logic clear_mismatch,

  input  logic fill_run,
  input  logic push,
  input  logic [127:0] push_data,
  output logic [9:0] consumed_next,
  output logic finished,
  output logic underrun,

  input  logic [3:0] wr_en,
  output logic ins_active,
  output logic [255:0] ins_data,
  output logic [31:0] ins_mask,

  input  logic [255:0] rd_data,
  input  logic [31:0] rd_dbi,
  input  logic [3:0] rd_valid,
  output logic [143:0] mismatch_counts,

  input  logic log_request,
  input  logic [7:0] log_address,
  output logic log_issued,
  output logic log_ce,
  output logic log_we,
  output logic [7:0] log_ram_address,
  output logic [127:0] log_write_data
);

  localparam int SLOT_BITS = $clog2(QUEUE_HALVES);

  logic run_seen;
  logic read_seen;
  logic [9:0] total;
  logic clear_seen;

  logic [8:0] pushed;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [63:0] queue [QUEUE_HALVES];
  logic [9:0] consumed;
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] slot [4];

  logic [3:0] read_demand;
  logic [3:0] write_demand;
  logic [3:0] demand;
  logic [1:0] read_prefix [4];
  logic [1:0] write_prefix [4];
  logic [1:0] prefix [4];
  logic [9:0] remaining;
  logic [10:0] available;
  logic [3:0] in_run;
  logic [3:0] held;
  logic [3:0] take;
  logic [3:0] read_take;
  logic [3:0] compare;
  logic [2:0] taken;
  logic missing;
  logic [63:0] expected [4];
  logic [7:0] expected_dmi [4];

  logic [7:0] pin_diff [4][9];
  logic [7:0] diff_seen [4][9];
  logic [3:0] compare_seen;
  logic count_valid;
  logic [15:0] counts [9];
  logic [5:0] word_count [9];
  logic [16:0] count_sum [9];

  logic q_toggle;
  logic h_sample;
  logic middle;
  logic [1:0] pair_take;
  logic [63:0] pair_low;
  logic [63:0] pair_high;
  logic [8:0] pair_base;
  logic [63:0] pair_first;
  logic [63:0] pair_last;
  logic complete;
  logic [63:0] pending;
  logic entry_valid;
  logic [7:0] entry_address;
  logic [127:0] entry_data;

  logic request_seen;
  logic [7:0] request_address;
  logic request_hold;
  logic read_now;

  function automatic logic [3:0] ones(input logic [7:0] value);
    logic [3:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count = count + 4'(value[bit_index]);
    end
    return count;
  endfunction

  // Slot of a position below 2 * QUEUE_HALVES
  function automatic logic [SLOT_BITS-1:0] ring(input int position);
    return SLOT_BITS'((position >= QUEUE_HALVES) ? position - QUEUE_HALVES : position);
  endfunction

  // Run control from the sequencer
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      run_seen <= 1'b0;
      read_seen <= 1'b0;
      total <= '0;
      clear_seen <= 1'b0;
    end else begin
      run_seen <= run;
      read_seen <= run_read;
      total <= {({1'b0, run_length} + 9'd1), 1'b0};
      clear_seen <= clear_mismatch;
    end
  end

  // Pattern queue
  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !fill_run) begin
      pushed <= '0;
      fill_slot <= '0;
    end else if (push) begin
      pushed <= pushed + 9'd1;
      fill_slot <= ring(int'(fill_slot) + 2);
    end
  end

  always_ff @(posedge clk_h) begin
    if (push) begin
      queue[fill_slot] <= push_data[63:0];
      queue[fill_slot + SLOT_BITS'(1)] <= push_data[127:64];
    end
  end

  // Halves wanted in this DFI word, in phase order. The read side is kept apart from wr_en,
  // which arrives late from the DFI port, so that no clk_h register and no compare register
  // depends on wr_en.
  always_comb begin
    read_demand = (run_seen && read_seen) ? rd_valid : 4'b0000;
    write_demand = (run_seen && !read_seen) ? wr_en : 4'b0000;
    demand = read_demand | write_demand;
    read_prefix[0] = 2'd0;
    write_prefix[0] = 2'd0;
    for (int phase = 1; phase < 4; phase++) begin
      read_prefix[phase] = read_prefix[phase-1] + 2'(read_demand[phase-1]);
      write_prefix[phase] = write_prefix[phase-1] + 2'(write_demand[phase-1]);
    end
    for (int phase = 0; phase < 4; phase++) begin
      prefix[phase] = read_seen ? read_prefix[phase] : write_prefix[phase];
    end
  end

  // Halves left in the run and halves held in the queue. The consumed count may pass the
  // pushed count after an underrun; late pushes then land in slots that are never read.
  assign remaining = total - consumed;
  assign available = {1'b0, pushed, 1'b0} - {1'b0, consumed};

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      in_run[offset] = (remaining > 10'(offset));
      held[offset] = !available[10] && (available[9:0] > 10'(offset));
    end
    missing = 1'b0;
    taken = '0;
    for (int phase = 0; phase < 4; phase++) begin
      take[phase] = demand[phase] && in_run[prefix[phase]];
      read_take[phase] = read_demand[phase] && in_run[read_prefix[phase]];
      compare[phase] = read_take[phase] && held[read_prefix[phase]];
      missing = missing || (take[phase] && !held[prefix[phase]]);
      taken = taken + 3'(take[phase]);
    end
  end

  // Expected half of each phase
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      slot[phase] = ring(int'(head) + int'(prefix[phase]));
      expected[phase] = queue[slot[phase]];
      for (int beat = 0; beat < 8; beat++) begin
        expected_dmi[phase][beat] = ^expected[phase][8*beat +: 8];
      end
    end
  end

  // Write insertion
  assign ins_active = run_seen && !read_seen && (remaining != '0);

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      ins_data[64*phase +: 64] = expected[phase];
      ins_mask[8*phase +: 8] = expected_dmi[phase];
    end
  end

  // Consumed count and run state. The sequencer keeps its own copy of the count, loaded from
  // consumed_next at the same edge, so it sees the free room one clk_h cycle earlier.
  assign consumed_next = run_seen ? consumed + 10'(taken) : '0;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n || !run_seen) begin
      consumed <= '0;
      head <= '0;
      underrun <= 1'b0;
      finished <= 1'b0;
    end else begin
      consumed <= consumed_next;
      head <= ring(int'(head) + int'(taken));
      if (missing) begin
        underrun <= 1'b1;
      end
      finished <= (remaining == '0) && !count_valid && !entry_valid;
    end
  end

  // Mismatching beats per phase and pin, registered before they are counted
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int beat = 0; beat < 8; beat++) begin
        for (int pin = 0; pin < 8; pin++) begin
          pin_diff[phase][pin][beat] = rd_data[64*phase + 8*beat + pin] ^ expected[phase][8*beat + pin];
        end
        pin_diff[phase][8][beat] = rd_dbi[8*phase + beat] ^ expected_dmi[phase][beat];
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      compare_seen <= '0;
    end else begin
      compare_seen <= compare;
    end
  end

  always_ff @(posedge clk_q) begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int pin = 0; pin < 9; pin++) begin
        diff_seen[phase][pin] <= pin_diff[phase][pin];
      end
    end
  end

  assign count_valid = |compare_seen;

  // Saturating mismatch counters
  always_comb begin
    for (int pin = 0; pin < 9; pin++) begin
      word_count[pin] = '0;
      for (int phase = 0; phase < 4; phase++) begin
        if (compare_seen[phase]) begin
          word_count[pin] = word_count[pin] + 6'(ones(diff_seen[phase][pin]));
        end
      end
      count_sum[pin] = {1'b0, counts[pin]} + 17'(word_count[pin]);
    end
  end

  always_ff @(posedge clk_q) begin
    if (!rst_q_n || clear_seen) begin
      for (int pin = 0; pin < 9; pin++) begin
        counts[pin] <= '0;
      end
    end else if (count_valid) begin
      for (int pin = 0; pin < 9; pin++) begin
        counts[pin] <= count_sum[pin][16] ? 16'hFFFF : count_sum[pin][15:0];
      end
    end
  end

  always_comb begin
    for (int pin = 0; pin < 9; pin++) begin
      mismatch_counts[16*pin +: 16] = counts[pin];
    end
  end

  // Which clk_h edge is next: the one inside the DFI cycle (middle) or the one on the clk_q edge
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      q_toggle <= 1'b0;
    end else begin
      q_toggle <= ~q_toggle;
    end
  end

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      h_sample <= 1'b0;
    end else begin
      h_sample <= q_toggle;
    end
  end

  assign middle = q_toggle ^ h_sample;

  // Capture log: phases 0 and 1 at the middle edge, phases 2 and 3 at the clk_q edge
  always_comb begin
    if (middle) begin
      pair_take = read_take[1:0];
      pair_low = rd_data[63:0];
      pair_high = rd_data[127:64];
      pair_base = consumed[8:0];
    end else begin
      pair_take = read_take[3:2];
      pair_low = rd_data[191:128];
      pair_high = rd_data[255:192];
      pair_base = consumed[8:0] + 9'(read_take[0]) + 9'(read_take[1]);
    end
    pair_first = pair_take[0] ? pair_low : pair_high;
    pair_last = pair_take[1] ? pair_high : pair_low;
    complete = pair_base[0] ? (pair_take != 2'b00) : (pair_take == 2'b11);
  end

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= complete;
    end
  end

  // On an odd stream index the pair completes the burst whose even half waits in pending
  always_ff @(posedge clk_h) begin
    entry_address <= pair_base[8:1];
    if (pair_base[0]) begin
      entry_data <= {pair_first, pending};
    end else begin
      entry_data <= {pair_high, pair_low};
    end
    if (pair_take != 2'b00) begin
      pending <= pair_last;
    end
  end

  // APB log read in a cycle without a log write
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      request_seen <= 1'b0;
      request_address <= '0;
      request_hold <= 1'b0;
      log_issued <= 1'b0;
    end else begin
      request_seen <= log_request;
      request_address <= log_address;
      request_hold <= request_seen && (request_hold || read_now);
      log_issued <= read_now;
    end
  end

  assign read_now = request_seen && !request_hold && !entry_valid;

  assign log_ce = entry_valid || read_now;
  assign log_we = entry_valid;
  assign log_ram_address = entry_valid ? entry_address : request_address;
  assign log_write_data = entry_data;

endmodule
