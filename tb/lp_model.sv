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
