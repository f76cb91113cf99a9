// Training slice of one lane. Pattern halves from the sequencer wait in four banks (half index
// mod 4) of a front and two back registers each, so the four fronts always hold the next four
// halves of the stream and every phase picks its half through a 4:1 multiplexer. A write run
// hands the halves to the DFI write stage. A read run takes the returned word one pair of
// phases per clk_h cycle, then compares and logs the pair in the following clk_h cycle.
module train_lane (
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

  logic run_seen;
  logic read_seen;
  logic [9:0] total;
  logic clear_seen;

  logic [8:0] pushed;
  logic fill_upper;
  logic [3:0][63:0] front_inverted;
  logic [63:0] back [4];
  logic [63:0] back_last [4];
  logic [3:0] front_valid;
  logic [3:0] back_valid;
  logic [3:0] back_last_valid;
  logic [3:0] pass;
  logic [3:0] arrive;
  logic [3:0] free;
  logic [9:0] front_count;
  logic [9:0] front_count_next;
  logic [3:0] front_select;
  logic [2:0] advance;

  logic [9:0] consumed;
  logic [9:0] remaining;
  logic [3:0] in_run;
  logic [3:0] read_demand;
  logic [3:0] write_demand;
  logic [2:0] wanted;
  logic [2:0] taken;
  logic [2:0] taken_seen;
  logic write_missing;
  logic write_underrun;
  logic read_underrun;

  logic q_toggle;
  logic h_sample;
  logic middle;
  logic [1:0] pair_demand;
  logic [1:0] pair_offset;
  logic take_low;
  logic take_high;
  logic [1:0] pair_take;
  logic compare_low;
  logic compare_high;

  logic [3:0] select_next;
  logic [3:0] select_high;
  logic [3:0] select_2;
  logic [3:0] select_3;
  logic [63:0] expected_low;
  logic [63:0] expected_high;
  logic [63:0] insert_2;
  logic [63:0] insert_3;
  logic [3:0][7:0] front_parity_inverted;
  logic [7:0] parity_low;
  logic [7:0] parity_high;

  logic [63:0] received_low;
  logic [63:0] received_high;
  logic [7:0] received_low_dmi;
  logic [7:0] received_high_dmi;
  logic [63:0] pair_low;
  logic [63:0] pair_high;
  logic [7:0] pair_low_dmi;
  logic [7:0] pair_high_dmi;
  logic [7:0] diff_low [9];
  logic [7:0] diff_high [9];
  logic [4:0] partial [9];
  logic partial_valid;
  logic [16:0] count_sum [9];
  logic count_zero;
  logic [15:0] counts [9];

  logic complete;
  logic [63:0] pending;

  logic request_seen;
  logic [7:0] request_address;
  logic request_hold;
  logic read_now;

  // Half selected by a one-hot bank select. Taking the inverted fronts keeps the multiplexer
  // free of inverters.
  function automatic logic [63:0] pick(input logic [3:0][63:0] inverted, input logic [3:0] select);
    logic [63:0] none;
    none = '1;
    for (int bank = 0; bank < 4; bank++) begin
      none = none & ~(~inverted[bank] & {64{select[bank]}});
    end
    return ~none;
  endfunction

  function automatic logic [7:0] pick_parity(input logic [3:0][7:0] inverted, input logic [3:0] select);
    logic [7:0] none;
    none = '1;
    for (int bank = 0; bank < 4; bank++) begin
      none = none & ~(~inverted[bank] & {8{select[bank]}});
    end
    return ~none;
  endfunction

  function automatic logic [3:0] rotate(input logic [3:0] select);
    return {select[2:0], select[3]};
  endfunction

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Ones of a beat vector, written as an adder tree
  function automatic logic [3:0] ones(input logic [7:0] value);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] unit;
    logic [1:0] twos;
    logic [1:0] carry;
    logic [1:0] fours;
    first = full_add(value[0], value[1], value[2]);
    second = full_add(value[3], value[4], value[5]);
    third = full_add(first[0], second[0], value[6]);
    unit = {third[0] & value[7], third[0] ^ value[7]};
    twos = full_add(first[1], second[1], third[1]);
    carry = {twos[0] & unit[1], twos[0] ^ unit[1]};
    fours = {twos[1] & carry[1], twos[1] ^ carry[1]};
    return {fours, carry[0], unit[0]};
  endfunction

  function automatic logic [7:0] parity(input logic [63:0] half);
    logic [7:0] beats;
    for (int beat = 0; beat < 8; beat++) begin
      beats[beat] = ^half[8*beat +: 8];
    end
    return beats;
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

  // Halves taken in this DFI word. The read side is kept apart from wr_en, which arrives late
  // from the DFI port, so that no clk_h register depends on wr_en.
  assign remaining = total - consumed;
  assign read_demand = (run_seen && read_seen) ? rd_valid : 4'b0000;
  assign write_demand = (run_seen && !read_seen) ? wr_en : 4'b0000;

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      in_run[offset] = (remaining > 10'(offset));
    end
    wanted = '0;
    for (int phase = 0; phase < 4; phase++) begin
      wanted = wanted + 3'(read_demand[phase] | write_demand[phase]);
    end
    taken = (remaining < 10'(wanted)) ? remaining[2:0] : wanted;
  end

  // A write half is missing when its front is empty
  always_comb begin
    write_missing = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (3'(offset) < taken && !front_valid[2'(front_count[1:0] + 2'(offset))]) begin
        write_missing = 1'b1;
      end
    end
    write_missing = write_missing && !read_seen;
  end

  // Consumed count and run state. The sequencer keeps its own copy of the count, loaded from
  // consumed_next at the same edge, so it sees the free room one clk_h cycle earlier.
  assign consumed_next = run_seen ? consumed + 10'(taken) : '0;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n || !run_seen) begin
      consumed <= '0;
      taken_seen <= '0;
      write_underrun <= 1'b0;
      finished <= 1'b0;
    end else begin
      consumed <= consumed_next;
      taken_seen <= read_seen ? 3'd0 : taken;
      if (write_missing) begin
        write_underrun <= 1'b1;
      end
      finished <= (remaining == '0) && (pair_take == 2'b00) && !partial_valid;
    end
  end

  assign underrun = write_underrun || read_underrun;

  // Front position. The fronts move past a read pair once it has been compared, and past the
  // halves of a write word at the middle edge after the word, since wr_en reaches no clk_h
  // register.
  assign advance = read_seen ? 3'(pair_take[0]) + 3'(pair_take[1]) : (middle ? taken_seen : 3'd0);
  assign front_count_next = front_count + 10'(advance);

  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !run_seen) begin
      front_count <= '0;
      front_select <= 4'b0001;
    end else begin
      front_count <= front_count_next;
      for (int bank = 0; bank < 4; bank++) begin
        front_select[bank] <= (front_count_next[1:0] == 2'(bank));
      end
    end
  end

  // Bank queues. A burst enters banks 0 and 1 or banks 2 and 3. A half that the lane has
  // already passed after an underrun is dropped, so every valid front holds the next half of
  // its bank in the stream.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pass[bank] = (2'(bank - int'(front_count[1:0])) < 2'(advance)) || (advance == 3'd4);
      arrive[bank] = push && (fill_upper == bank[1]) && ({pushed, bank[0]} >= front_count_next);
      free[bank] = pass[bank] || !front_valid[bank];
    end
  end

  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !fill_run) begin
      pushed <= '0;
      fill_upper <= 1'b0;
      front_valid <= '0;
      back_valid <= '0;
      back_last_valid <= '0;
    end else begin
      if (push) begin
        pushed <= pushed + 9'd1;
        fill_upper <= !fill_upper;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (free[bank]) begin
          front_valid[bank] <= back_valid[bank] || arrive[bank];
          back_valid[bank] <= back_last_valid[bank] || (back_valid[bank] && arrive[bank]);
          back_last_valid[bank] <= back_last_valid[bank] && arrive[bank];
        end else if (arrive[bank]) begin
          back_valid[bank] <= 1'b1;
          back_last_valid[bank] <= back_valid[bank];
        end
      end
    end
  end

  // A free front takes the first back half, or the pushed half directly when the backs are
  // empty, so a lane ahead of the others gets its half in the cycle it is pushed. The backs fill
  // in order behind a valid front. The fronts are stored inverted because the library flops
  // have a QN output only.
  always_ff @(posedge clk_h) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (free[bank]) begin
        front_inverted[bank] <= ~(back_valid[bank] ? back[bank] : push_data[64*(bank % 2) +: 64]);
      end
      if (free[bank] ? (back_last_valid[bank] || arrive[bank]) : (arrive[bank] && !back_valid[bank])) begin
        back[bank] <= (free[bank] && back_last_valid[bank]) ? back_last[bank] : push_data[64*(bank % 2) +: 64];
      end
      if (arrive[bank] && (free[bank] ? back_last_valid[bank] : back_valid[bank])) begin
        back_last[bank] <= push_data[64*(bank % 2) +: 64];
      end
    end
  end

  // Expected halves. The two compare halves double as write phases 0 and 1, and the other two
  // write phases have their own multiplexers because their selects come from wr_en.
  always_comb begin
    select_next = rotate(front_select);
    select_high = (read_seen && !pair_take[0]) ? front_select : select_next;
    select_2 = wr_en[0] ? select_next : front_select;
    select_2 = wr_en[1] ? rotate(select_2) : select_2;
    select_3 = wr_en[2] ? rotate(select_2) : select_2;
  end

  assign expected_low = pick(front_inverted, front_select);
  assign expected_high = pick(front_inverted, select_high);
  assign insert_2 = pick(front_inverted, select_2);
  assign insert_3 = pick(front_inverted, select_3);

  // DMI of the expected halves. The parity is taken per front and then picked like the data,
  // which keeps the data multiplexer outputs off the parity trees.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      front_parity_inverted[bank] = ~parity(~front_inverted[bank]);
    end
  end

  assign parity_low = pick_parity(front_parity_inverted, front_select);
  assign parity_high = pick_parity(front_parity_inverted, select_high);

  // Write insertion
  assign ins_active = run_seen && !read_seen && (remaining != '0);
  assign ins_data = {insert_3, insert_2, wr_en[0] ? expected_high : expected_low, expected_low};
  assign ins_mask = {pick_parity(front_parity_inverted, select_3),
                     pick_parity(front_parity_inverted, select_2),
                     wr_en[0] ? parity_high : parity_low, parity_low};

  // Read pair taken at the end of this clk_h cycle: phases 0 and 1 at the middle edge, 2 and 3
  // at the clk_q edge
  always_comb begin
    if (middle) begin
      pair_demand = read_demand[1:0];
      pair_offset = 2'd0;
      received_low = rd_data[63:0];
      received_high = rd_data[127:64];
      received_low_dmi = rd_dbi[7:0];
      received_high_dmi = rd_dbi[15:8];
    end else begin
      pair_demand = read_demand[3:2];
      pair_offset = 2'(read_demand[0]) + 2'(read_demand[1]);
      received_low = rd_data[191:128];
      received_high = rd_data[255:192];
      received_low_dmi = rd_dbi[23:16];
      received_high_dmi = rd_dbi[31:24];
    end
    take_low = pair_demand[0] && in_run[pair_offset];
    take_high = pair_demand[1] && in_run[pair_offset + 2'(pair_demand[0])];
  end

  // Pair stage
  always_ff @(posedge clk_h) begin
    pair_low <= received_low;
    pair_high <= received_high;
    pair_low_dmi <= received_low_dmi;
    pair_high_dmi <= received_high_dmi;
  end

  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !run_seen) begin
      pair_take <= '0;
    end else begin
      pair_take <= {take_high, take_low};
    end
  end

  // Compare of the pair, skipped for a half whose front is empty
  assign compare_low = pair_take[0] && |(front_valid & front_select);
  assign compare_high = pair_take[1] && |(front_valid & select_high);

  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      for (int pin = 0; pin < 8; pin++) begin
        diff_low[pin][beat] = pair_low[8*beat + pin] ^ expected_low[8*beat + pin];
        diff_high[pin][beat] = pair_high[8*beat + pin] ^ expected_high[8*beat + pin];
      end
      diff_low[8][beat] = pair_low_dmi[beat] ^ parity_low[beat];
      diff_high[8][beat] = pair_high_dmi[beat] ^ parity_high[beat];
    end
  end

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      partial_valid <= 1'b0;
      read_underrun <= 1'b0;
    end else begin
      partial_valid <= compare_low || compare_high;
      if (!run_seen) begin
        read_underrun <= 1'b0;
      end else if ((pair_take[0] && !compare_low) || (pair_take[1] && !compare_high)) begin
        read_underrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    for (int pin = 0; pin < 9; pin++) begin
      partial[pin] <= 5'(ones(diff_low[pin]) & {4{compare_low}})
                      + 5'(ones(diff_high[pin]) & {4{compare_high}});
    end
  end

  // Saturating mismatch counters. The clear and the reset also open the enable, so the
  // counters get a clock gate.
  always_comb begin
    for (int pin = 0; pin < 9; pin++) begin
      count_sum[pin] = {1'b0, counts[pin]} + 17'(partial[pin]);
      mismatch_counts[16*pin +: 16] = counts[pin];
    end
  end

  assign count_zero = !rst_h_n || clear_seen;

  always_ff @(posedge clk_h) begin
    if (count_zero || partial_valid) begin
      for (int pin = 0; pin < 9; pin++) begin
        counts[pin] <= count_zero ? 16'd0 : (count_sum[pin][15:0] | {16{count_sum[pin][16]}});
      end
    end
  end

  // Capture log. The front count is the stream index of the pair's first half here. On an odd
  // index the pair completes the burst whose even half waits in pending.
  assign complete = front_count[0] ? (pair_take != 2'b00) : (pair_take == 2'b11);

  always_ff @(posedge clk_h) begin
    if (pair_take != 2'b00) begin
      pending <= pair_take[1] ? pair_high : pair_low;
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

  assign read_now = request_seen && !request_hold && !complete;

  assign log_ce = complete || read_now;
  assign log_we = complete;
  assign log_ram_address = complete ? front_count[8:1] : request_address;
  assign log_write_data = {(front_count[0] && pair_take[0]) ? pair_low : pair_high,
                           front_count[0] ? pending : pair_low};

endmodule
