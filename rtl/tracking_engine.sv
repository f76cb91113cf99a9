// Write-delay tracking for both channels. At each programmed interval the engine asks the
// command path for the DRAM's write-clock oscillator count, filters the returned counts and
// compares the result with the trained baseline. When the drift passes the threshold it opens
// a dfi_phyupd window, waits for the channel's write paths to drain and steps the delay of
// both bytes by one delay-line step.
module tracking_engine (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] cfg_enable,
  input  logic [3:0] cfg_filter_shift,
  input  logic [15:0] cfg_interval,
  input  logic [15:0] cfg_base_a,
  input  logic [15:0] cfg_base_b,
  input  logic [15:0] cfg_threshold,
  input  logic [15:0] cfg_counts_per_step,
  input  logic cfg_load,
  input  logic clear,
  input  logic [3:0] offset_clear,
  input  logic [3:0] wr_busy,

  output logic [1:0] dfi_phyupd_req,
  input  logic [1:0] dfi_phyupd_ack,
  output logic [3:0] dfi_phyupd_type,
  output logic [1:0] dfi_osc_req,
  input  logic [1:0] dfi_osc_valid,
  input  logic [31:0] dfi_osc_count,

  output logic [63:0] offsets,
  output logic [31:0] filtered,
  output logic [1:0] phyupd_active
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DRAIN,
    STEP,
    CORE_DELAY,
    LANE_DELAY,
    RELEASE
  } update_state_t;

  logic [1:0] step_apply;
  logic [1:0] step_down;
  logic [1:0] base_reload;

  assign dfi_phyupd_type = '0;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [15:0] interval_count;
    logic [17:0] filter;
    logic [17:0] base;
    logic [15:0] base_config;
    logic [15:0] base_seen;
    logic [17:0] difference;
    logic signed [17:0] correction;
    logic [17:0] upper_bound;
    logic [17:0] lower_bound;
    logic [15:0] count_in;
    logic have_sample;
    logic sample_pending;
    logic direction_down;
    logic channel_busy;
    update_state_t state;

    assign count_in = dfi_osc_count[channel*16 +: 16];
    assign channel_busy = wr_busy[channel*2] | wr_busy[channel*2+1];
    assign difference = {2'b00, count_in} - filter;
    assign correction = $signed(difference) >>> cfg_filter_shift;
    assign upper_bound = base + {2'b00, cfg_threshold};
    assign lower_bound = base - {2'b00, cfg_threshold};

    // Oscillator requests
    always_ff @(posedge clk) begin
      if (!rst_n || !cfg_enable[channel] || cfg_interval == '0) begin
        interval_count <= '0;
        dfi_osc_req[channel] <= 1'b0;
      end else if (interval_count == cfg_interval - 16'd1) begin
        interval_count <= '0;
        dfi_osc_req[channel] <= 1'b1;
      end else begin
        interval_count <= interval_count + 16'd1;
        dfi_osc_req[channel] <= 1'b0;
      end
    end

    // Count filter
    always_ff @(posedge clk) begin
      if (!rst_n || !cfg_enable[channel] || clear) begin
        filter <= '0;
        have_sample <= 1'b0;
      end else if (dfi_osc_valid[channel]) begin
        have_sample <= 1'b1;
        if (have_sample) begin
          filter <= filter + correction;
        end else begin
          filter <= {2'b00, count_in};
        end
      end
    end

    // Baseline, moved one step's worth towards the filter after each step
    // Only a copy that changes TRK_BASE, or CLEAR_TRACKING, reloads it, so other configuration
    // writes never undo the steps already taken.
    assign base_config = (channel == 0) ? cfg_base_a : cfg_base_b;
    assign base_reload[channel] = cfg_load && (base_config != base_seen);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_seen <= '0;
      end else if (base_reload[channel]) begin
        base_seen <= base_config;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || base_reload[channel] || clear) begin
        base <= {2'b00, base_config};
      end else if (step_apply[channel]) begin
        if (direction_down) begin
          base <= base + {2'b00, cfg_counts_per_step};
        end else begin
          base <= base - {2'b00, cfg_counts_per_step};
        end
      end
    end

    // Update handshake
    // Clearing EN_x only stops new requests. A request already raised runs to the end of its
    // handshake, because DFI does not let the PHY withdraw it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= IDLE;
        sample_pending <= 1'b0;
        direction_down <= 1'b0;
        dfi_phyupd_req[channel] <= 1'b0;
      end else begin
        if (!cfg_enable[channel]) begin
          sample_pending <= 1'b0;
        end else if (dfi_osc_valid[channel]) begin
          sample_pending <= 1'b1;
        end

        case (state)
          IDLE: begin
            if (cfg_enable[channel] && sample_pending && have_sample && !dfi_osc_valid[channel]) begin
              sample_pending <= 1'b0;
              if ($signed(filter) > $signed(upper_bound)) begin
                direction_down <= 1'b1;
                dfi_phyupd_req[channel] <= 1'b1;
                state <= REQUEST;
              end else if ($signed(filter) < $signed(lower_bound)) begin
                direction_down <= 1'b0;
                dfi_phyupd_req[channel] <= 1'b1;
                state <= REQUEST;
              end
            end
          end

          REQUEST: begin
            if (dfi_phyupd_ack[channel]) begin
              state <= DRAIN;
            end
          end

          DRAIN: begin
            if (!channel_busy) begin
              state <= STEP;
            end
          end

          // The stepped delay passes the core_regs and dfi_pipe registers before the lanes can
          // take it. We drop the request on the edge the lanes see it, so the acknowledge falls
          // no earlier than the edge at which the empty write paths load the new delay.
          STEP: begin
            state <= CORE_DELAY;
          end

          CORE_DELAY: begin
            state <= LANE_DELAY;
          end

          LANE_DELAY: begin
            dfi_phyupd_req[channel] <= 1'b0;
            state <= RELEASE;
          end

          RELEASE: begin
            if (!dfi_phyupd_ack[channel]) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end

    assign step_apply[channel] = (state == STEP);
    assign step_down[channel] = direction_down;
    assign phyupd_active[channel] = (state != IDLE);
    assign filtered[channel*16 +: 16] = filter[17] ? 16'h0000 : (filter[16] ? 16'hFFFF : filter[15:0]);

    // A step must never meet words in flight
    assert property (@(posedge clk) disable iff (!rst_n) !(step_apply[channel] && channel_busy));
  end

  // Byte offsets
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
    logic [15:0] offset;
    logic signed [16:0] stepped;
    localparam int CHANNEL = byte_index / 2;

    assign stepped = step_down[CHANNEL] ? $signed({offset[15], offset}) - 17'sd1 : $signed({offset[15], offset}) + 17'sd1;

    always_ff @(posedge clk) begin
      if (!rst_n || clear || offset_clear[byte_index] || base_reload[CHANNEL]) begin
        offset <= '0;
      end else if (step_apply[CHANNEL] && stepped[16] == stepped[15]) begin
        offset <= stepped[15:0];
      end
    end

    assign offsets[byte_index*16 +: 16] = offset;
  end

endmodule
