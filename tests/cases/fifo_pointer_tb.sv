// Unit testbench of the capture FIFO pointer at one depth
`timescale 1ps/1ps
module fifo_pointer_tb;

  parameter int DEPTH = 8;
  parameter int SEED = 1;
  parameter int WRAPS = 40;

  localparam int WIDTH = (DEPTH > 8) ? 5 : 4;
  localparam int CODES = 2 * DEPTH;
  localparam int HALF_PERIOD = 469;
  localparam int SPREAD = 300;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_clear_n = 1'b0;
  logic read_clear_n = 1'b0;
  logic write_advance = 1'b0;
  logic read_advance = 1'b0;
  logic [WIDTH-1:0] write_gray;
  logic [DEPTH-1:0] write_select;
  logic [WIDTH-1:0] read_gray;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] seen;

  fifo_pointer #(
    .DEPTH(DEPTH),
    .ASYNC_CLEAR(1'b1)
  ) u_write (
    .clk(write_clk),
    .clear_n(write_clear_n),
    .advance(write_advance),
    .gray(write_gray),
    .select(write_select)
  );

  fifo_pointer #(
    .DEPTH(DEPTH),
    .ASYNC_CLEAR(1'b0)
  ) u_read (
    .clk(read_clk),
    .clear_n(read_clear_n),
    .advance(read_advance),
    .gray(read_gray),
    .select(read_select)
  );

  // Per-bit arrival at the reader
  // Each write step draws a new arrival delay per Gray bit within SPREAD, and the read edge
  // falls at a random point of that window, so a changing bit is sampled either old or new.
  int bit_delay [WIDTH];

  always @(write_gray) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      arrived[bit_index] <= #(bit_delay[bit_index]) write_gray[bit_index];
    end
  end

  // First synchroniser stage
  always @(posedge read_clk) begin
    seen <= arrived;
  end

  // Results
  int seed = SEED;
  logic [WIDTH-1:0] table_code [CODES];
  int write_position = 0;
  int read_position = 0;
  int steps = 0;
  int samples = 0;
  int seen_old = 0;
  int seen_new = 0;
  int wrap_seen_old = 0;
  int wrap_seen_new = 0;
  int step_errors = 0;
  int select_errors = 0;
  int period_errors = 0;
  int code_errors = 0;
  int clear_errors = 0;
  int sample_errors = 0;
  int read_errors = 0;

  function automatic int below(int limit);
    int value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return value % limit;
  endfunction

  function automatic int ones(logic [WIDTH-1:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  function automatic int position_of(logic [WIDTH-1:0] code);
    int position;
    position = -1;
    for (int index = 0; index < CODES; index++) begin
      if (table_code[index] == code) begin
        position = index;
      end
    end
    return position;
  endfunction

  function automatic logic [WIDTH-1:0] reflected(int value);
    logic [WIDTH-1:0] binary;
    binary = WIDTH'(value);
    return binary ^ (binary >> 1);
  endfunction

  // One cycle of both clocks
  task automatic cycle(input bit write_step, input bit read_step, input bit sample);
    logic [WIDTH-1:0] old_code;
    int old_position;
    int sample_at;
    int seen_position;
    int seen_occupancy;
    int old_occupancy;
    int new_occupancy;

    write_advance = write_step;
    read_advance = read_step;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      bit_delay[bit_index] = 1 + below(SPREAD);
    end
    sample_at = 1 + below(SPREAD + 20);
    old_code = write_gray;
    old_position = write_position;

    #HALF_PERIOD;
    write_clk = 1'b1;
    #sample_at;
    read_clk = 1'b1;
    #1;

    // Write step
    if (write_step) begin
      write_position++;
      steps++;
      if (ones(old_code ^ write_gray) != 1) begin
        step_errors++;
        if (step_errors <= 3) begin
          $display("step %0d -> %0d: %b -> %b flips %0d bits", old_position % CODES,
                   write_position % CODES, old_code, write_gray, ones(old_code ^ write_gray));
        end
      end
    end else if (write_gray != old_code) begin
      step_errors++;
    end
    if (write_select != DEPTH'(1) << (write_position % DEPTH)) begin
      select_errors++;
    end

    // Read step
    if (read_step) begin
      read_position++;
    end
    if (sample) begin
      if (read_gray != table_code[read_position % CODES]
          || read_select != DEPTH'(1) << (read_position % DEPTH)) begin
        read_errors++;
      end
    end

    // Occupancy seen through the sample
    // The sample is decoded with the codes learnt in the first period, so a code that the
    // pointer never produces counts as a wrong occupancy.
    if (sample) begin
      samples++;
      seen_position = position_of(seen);
      old_occupancy = (old_position - read_position + 2 * CODES) % CODES;
      new_occupancy = (write_position - read_position + 2 * CODES) % CODES;
      if (seen_position < 0) begin
        seen_occupancy = -1;
      end else begin
        seen_occupancy = (seen_position - read_position % CODES + CODES) % CODES;
      end
      if (seen_occupancy != old_occupancy && seen_occupancy != new_occupancy) begin
        sample_errors++;
        if (sample_errors <= 3) begin
          $display("sample %b between %b and %b: occupancy %0d, expected %0d or %0d", seen,
                   old_code, write_gray, seen_occupancy, old_occupancy, new_occupancy);
        end
      end else if (write_step) begin
        if (seen == old_code) begin
          seen_old++;
        end else begin
          seen_new++;
        end
        if (write_position % CODES == 0) begin
          if (seen == old_code) begin
            wrap_seen_old++;
          end else begin
            wrap_seen_new++;
          end
        end
      end
    end

    #(HALF_PERIOD - sample_at - 1);
    write_clk = 1'b0;
    read_clk = 1'b0;
  endtask

  initial begin
    int occupancy;
    bit write_step;
    bit read_step;

    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      bit_delay[bit_index] = 1;
    end

    // Clear both pointers
    repeat (3) begin
      cycle(1'b0, 1'b0, 1'b0);
    end
    write_clear_n = 1'b1;
    read_clear_n = 1'b1;

    // Learn one period
    table_code[0] = write_gray;
    for (int index = 1; index < CODES; index++) begin
      cycle(1'b1, 1'b0, 1'b0);
      if (position_of(write_gray) >= 0) begin
        period_errors++;
      end
      table_code[index] = write_gray;
    end
    cycle(1'b1, 1'b0, 1'b0);
    if (write_gray != table_code[0]) begin
      period_errors++;
    end

    // Code against the mirrored sequence
    for (int index = 0; index < CODES; index++) begin
      if (table_code[index] != reflected(2 ** (WIDTH - 1) - DEPTH + index)) begin
        code_errors++;
      end
    end

    // Asynchronous clear, no clock edge
    cycle(1'b1, 1'b0, 1'b0);
    cycle(1'b1, 1'b0, 1'b0);
    #100;
    write_clear_n = 1'b0;
    #10;
    if (write_gray != table_code[0] || write_select != DEPTH'(1)) begin
      clear_errors++;
    end
    write_position = 0;
    cycle(1'b0, 1'b0, 1'b0);
    write_clear_n = 1'b1;

    // Walk with sampling
    while (write_position < (WRAPS + 1) * CODES) begin
      occupancy = write_position - read_position;
      write_step = (occupancy < DEPTH) && (below(8) != 0);
      read_step = (occupancy > 0) && (occupancy == DEPTH || below(8) < 5);
      cycle(write_step, read_step, 1'b1);
    end

    $display("fifo_pointer_tb depth %0d: %0d steps, %0d samples (old %0d, new %0d), wrap samples old %0d new %0d; errors: step %0d, select %0d, period %0d, code %0d, clear %0d, sample %0d, read %0d; %s",
             DEPTH, steps, samples, seen_old, seen_new, wrap_seen_old, wrap_seen_new, step_errors,
             select_errors, period_errors, code_errors, clear_errors, sample_errors, read_errors,
             (step_errors + select_errors + period_errors + code_errors + clear_errors + sample_errors
              + read_errors == 0 && wrap_seen_old > 0 && wrap_seen_new > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
