// Reference model of the lane coding, lane timing, training patterns and tracking filter
package lp_model;

  localparam int CODE_RAW = 0;
  localparam int CODE_DBI = 1;
  localparam int CODE_COPY = 2;

  // One half as it crosses the serializer or deserializer pins; packed like a capture FIFO word
  typedef struct packed {
    logic [7:0] par;
    logic [7:0] dmi;
    logic [63:0] dq;
  } link_half_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] dbi;
  } dfi_half_t;

  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_result_t;

  // Hsiao columns
  function automatic logic [575:0] build_columns();
    logic [575:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[8*count +: 8] = value[7:0];
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5 && count < 72) begin
        columns[8*count +: 8] = value[7:0];
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [575:0] COLUMNS = build_columns();

  function automatic logic [575:0] build_rows();
    logic [575:0] rows;
    rows = '0;
    for (int i = 0; i < 72; i++) begin
      for (int j = 0; j < 8; j++) begin
        rows[72*j + i] = COLUMNS[8*i + j];
      end
    end
    return rows;
  endfunction

  localparam logic [575:0] ROWS = build_rows();

  function automatic logic [7:0] column(int index);
    return COLUMNS[8*index +: 8];
  endfunction

  function automatic logic [7:0] check_bits(logic [71:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & ROWS[72*j +: 72]);
    end
    return check;
  endfunction

  // Decode over {DMI, DQ} and the parity pin; returns the corrected vector
  function automatic logic [71:0] ecc_correct(logic [71:0] data, logic [7:0] par, output ecc_result_t result);
    logic [7:0] syndrome;
    syndrome = par ^ check_bits(data);
    result = ECC_UNCORRECTABLE;
    if (syndrome == 8'h00) begin
      result = ECC_CLEAN;
      return data;
    end
    if ($countones(syndrome) == 1) begin
      result = ECC_CORRECTED;
      return data;
    end
    for (int i = 0; i < 72; i++) begin
      if (column(i) == syndrome) begin
        result = ECC_CORRECTED;
        data[i] = ~data[i];
        return data;
      end
    end
    return data;
  endfunction

  // Write path coding
  function automatic bit copy_eligible(logic [63:0] data);
    for (int b = 0; b < 8; b++) begin
      if (data[8*b +: 8] != 8'h00 && data[8*b +: 8] != 8'hFF) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic link_half_t write_encode(logic [63:0] data, logic [7:0] mask, int code, bit ecc_enable, bit train);
    link_half_t half;
    half.dq = data;
    half.dmi = mask;
    half.par = 8'h00;
    if (train) begin
      return half;
    end

    if (code == CODE_DBI) begin
      for (int b = 0; b < 8; b++) begin
        half.dmi[b] = $countones(data[8*b +: 8]) > 4;
        half.dq[8*b +: 8] = half.dmi[b] ? ~data[8*b +: 8] : data[8*b +: 8];
      end
    end else if (code == CODE_COPY) begin
      half.dmi = 8'h00;
      if (copy_eligible(data)) begin
        half.dmi = 8'hFF;
        for (int b = 0; b < 8; b++) begin
          half.dq[8*b +: 8] = {7'b0, data[8*b]};
        end
      end
    end

    if (ecc_enable) begin
      half.par = check_bits({half.dmi, half.dq});
    end
    return half;
  endfunction

  // Read path decode
  function automatic dfi_half_t read_decode(link_half_t half, int code, bit ecc_enable, bit train, output ecc_result_t result);
    dfi_half_t out;
    logic [71:0] vector;
    logic [63:0] dq;
    logic [7:0] dmi;
    result = ECC_CLEAN;
    vector = {half.dmi, half.dq};
    if (ecc_enable && !train) begin
      vector = ecc_correct(vector, half.par, result);
    end
    dq = vector[63:0];
    dmi = vector[71:64];
    out.dbi = dmi;
    out.data = dq;
    if (train) begin
      return out;
    end

    if (code == CODE_DBI) begin
      for (int b = 0; b < 8; b++) begin
        out.data[8*b +: 8] = dq[8*b +: 8] ^ {8{dmi[b]}};
      end
    end else if (code == CODE_COPY && dmi == 8'hFF) begin
      for (int b = 0; b < 8; b++) begin
        out.data[8*b +: 8] = {8{dq[8*b]}};
      end
    end
    return out;
  endfunction

  // Lane timing, in clk_phy edges numbered so that clk_q rises on multiples of four
  function automatic longint read_fifo_edge(longint sample_edge, int phase, int read_latency);
    return sample_edge + 4 + phase + read_latency;
  endfunction

  function automatic longint read_port_edge(longint fifo_edge);
    return 4 * (fifo_edge / 4) + 12;
  endfunction

  function automatic int read_port_slot(longint fifo_edge);
    return int'(fifo_edge % 4);
  endfunction

  function automatic longint write_beat_position(longint sample_edge, int phase, int delay_beats);
    return 8 * (sample_edge + 12 + phase) + delay_beats;
  endfunction

  function automatic int clamp_delay(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 8191) begin
      return 8191;
    end
    return value;
  endfunction

  localparam longint EDGE_NONE = -1000000;

  // Clock cycles [4m, 4m + 4) fully inside [first, last + 3]
  function automatic bit clk_q_cycle_within(longint first, longint last);
    longint start;
    start = first + ((4 - (first % 4)) % 4);
    return start <= last;
  endfunction

  // Write delay in force in one lane. The lane loads a new delay only in a clk_q cycle in which
  // its write path is empty and no write enable arrives. The bench cannot see when a copy reaches
  // the lane, so a word that follows a gap in which the copy may or may not have arrived is
  // reported as ambiguous rather than guessed.
  class write_delay_lane;
    int in_force;
    bit reload;
    bit pending;
    int target;
    longint change_edge;
    longint landed_edge;
    bit unsure;
    bit gap_seen;
    bit reported;
    longint last_edge;

    // A lane's busy tracking may lag the last beat by up to two clk_q cycles
    localparam longint DRAIN_MARGIN = 8;

    function new();
      in_force = 0;
      core_reset(EDGE_NONE);
    endfunction

    // After a core reset the copy reaches an empty lane before the first write
    function void core_reset(longint reset_edge);
      reload = 1;
      pending = 0;
      unsure = 0;
      gap_seen = 0;
      change_edge = EDGE_NONE;
      landed_edge = EDGE_NONE;
      last_edge = reset_edge;
    endfunction

    // A new effective delay may reach the lane from first_edge on
    function void change(int value, longint first_edge);
      if (reload) begin
        return;
      end
      if (!pending) begin
        if (value == in_force) begin
          return;
        end
        pending = 1;
        change_edge = first_edge;
        unsure = 0;
        gap_seen = 0;
        reported = 0;
      end
      target = value;
      landed_edge = EDGE_NONE;
    endfunction

    // The new value has reached the lane's configuration input by by_edge
    function void landed(longint by_edge);
      if (pending) begin
        landed_edge = by_edge;
      end
    endfunction

    // Delay of a write word sampled at sample_edge
    function int take(longint sample_edge, int value_now, output bit ambiguous);
      longint first;
      ambiguous = 0;
      if (reload) begin
        in_force = value_now;
        reload = 0;
        pending = 0;
        return in_force;
      end
      if (pending) begin
        first = last_edge + 1 + DRAIN_MARGIN;
        if (landed_edge > first) begin
          first = landed_edge;
        end
        if (landed_edge != EDGE_NONE && clk_q_cycle_within(first, sample_edge - 4)) begin
          in_force = target;
          pending = 0;
          return in_force;
        end
        first = (last_edge + 1 > change_edge) ? last_edge + 1 : change_edge;
        if (clk_q_cycle_within(first, sample_edge - 4)) begin
          unsure = 1;
        end
        ambiguous = unsure;
      end
      return in_force;
    endfunction

    // A tracking step lands only with both bytes' write paths empty, so the next word takes
    // its delay for certain
    function void settle(int value);
      in_force = value;
      pending = 0;
      unsure = 0;
      change_edge = EDGE_NONE;
      landed_edge = EDGE_NONE;
    endfunction

    // A half of this lane is in the output registers until tx_edge
    function void occupy(longint tx_edge);
      if (tx_edge > last_edge) begin
        last_edge = tx_edge;
      end
    endfunction

    // Returns 1 while the delay-line code in force must still be on tx_dly at edge c: a change
    // is waiting and the path has held halves without a break since it could have arrived
    function bit holds_code(longint c);
      if (!pending || unsure || c < change_edge) begin
        return 0;
      end
      if (c > last_edge) begin
        gap_seen = 1;
      end
      return !gap_seen;
    endfunction

    function void shift(longint amount);
      if (change_edge != EDGE_NONE) begin
        change_edge += amount;
      end
      if (landed_edge != EDGE_NONE) begin
        landed_edge += amount;
      end
      last_edge += amount;
    endfunction
  endclass

  // Training patterns
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    if (state[0]) begin
      return (state >> 1) ^ 32'h8020_0003;
    end
    return state >> 1;
  endfunction

  function automatic logic [7:0] beat_parity(logic [63:0] half);
    logic [7:0] parity;
    for (int b = 0; b < 8; b++) begin
      parity[b] = ^half[8*b +: 8];
    end
    return parity;
  endfunction

  class pattern_source;
    bit from_sram;
    logic [31:0] state;
    logic [127:0] sram [256];
    logic [127:0] bursts [$];

    function new();
      from_sram = 0;
      state = 32'd1;
      foreach (sram[i]) begin
        sram[i] = '0;
      end
    endfunction

    // Corrected memory model: a write replaces the word
    function void sram_write(int address, logic [127:0] word);
      sram[address] = word;
    endfunction

    function void start(bit use_sram, logic [31:0] seed, int length);
      logic [127:0] burst;
      from_sram = use_sram;
      state = (seed == 0) ? 32'd1 : seed;
      bursts.delete();
      for (int k = 0; k <= length; k++) begin
        if (use_sram) begin
          burst = sram[k];
        end else begin
          for (int word = 0; word < 4; word++) begin
            state = lfsr_next(state);
            burst[32*word +: 32] = state;
          end
        end
        bursts.push_back(burst);
      end
    endfunction

    function logic [63:0] half_data(int index);
      return bursts[index / 2][64*(index % 2) +: 64];
    endfunction

    function int halves();
      return 2 * bursts.size();
    endfunction
  endclass

  // Tracking filter and step decision of one channel
  class tracking_channel;
    bit loaded;
    logic signed [17:0] filtered;
    logic signed [17:0] base;
    logic [15:0] base_setting;
    int shift;
    int threshold;
    int counts_per_step;
    int pending;

    function new();
      loaded = 0;
      filtered = '0;
      base = '0;
      base_setting = '0;
      shift = 0;
      threshold = 0;
      counts_per_step = 0;
      pending = 0;
    endfunction

    // Returns 1 when the copy changes TRK_BASE, which reloads BASE and clears the offsets of
    // both bytes of the channel
    function bit configure(int new_base, int new_shift, int new_threshold, int new_counts_per_step);
      bit reload;
      reload = 16'(new_base) != base_setting;
      if (reload) begin
        base_setting = 16'(new_base);
        base = 18'(base_setting);
      end
      shift = new_shift;
      threshold = new_threshold;
      counts_per_step = new_counts_per_step;
      return reload;
    endfunction

    function void restart();
      loaded = 0;
      filtered = '0;
      pending = 0;
    endfunction

    // CLEAR_TRACKING also takes BASE back to the programmed TRK_BASE, dropping the steps taken
    function void clear();
      restart();
      base = 18'(base_setting);
    endfunction

    // rst_n clears BASE and the copy it was loaded from, so the copy at the end of reset
    // reloads any TRK_BASE other than 0
    function void reset();
      restart();
      base = '0;
      base_setting = '0;
    endfunction

    // Returns the step that this count asks for (-1, 0 or +1)
    function int update(int count);
      logic signed [17:0] sample;
      logic signed [17:0] difference;
      sample = 18'(count);
      if (!loaded) begin
        filtered = sample;
        loaded = 1;
      end else begin
        difference = sample - filtered;
        filtered = filtered + (difference >>> shift);
      end
      if (filtered > base + 18'(threshold)) begin
        base = base + 18'(counts_per_step);
        return -1;
      end
      if (filtered < base - 18'(threshold)) begin
        base = base - 18'(counts_per_step);
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
