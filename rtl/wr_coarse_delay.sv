// Coarse write delay in whole DFI cycles. Each DFI write word is registered as it enters the
// lane, together with its delay and coding settings, so that a later change never splits a
// word. A word with a coarse delay of K cycles is then written into the slot K ahead of the
// current one and leaves when the slot counter reaches it. With K = 0 the entry register is
// passed on directly.
module wr_coarse_delay (
  input  logic clk_q,
  input  logic rst_q_n,

  input  logic [255:0] dfi_wrdata,
  input  logic [31:0] dfi_wrdata_mask,
  input  logic [3:0] dfi_wrdata_en,
  input  logic [7:0] cfg_delay_beats,
  input  logic [3:0] cfg_coding,

  output logic [255:0] word_data,
  output logic [31:0] word_mask,
  output logic [3:0] word_valid,
  output logic [4:0] word_tag,
  output logic [3:0] word_coding,
  output logic busy
);

  localparam int SLOTS = 8;

  logic [255:0] entry_data;
  logic [31:0] entry_mask;
  logic [3:0] entry_valid;
  logic [2:0] entry_cycles;
  logic [4:0] entry_tag;
  logic [3:0] entry_coding;

  logic [2:0] slot;
  logic [2:0] write_slot;
  logic write_enable;

  logic [255:0] slot_data [SLOTS];
  logic [31:0] slot_mask [SLOTS];
  logic [3:0] slot_valid [SLOTS];
  logic [4:0] slot_tag [SLOTS];
  logic [3:0] slot_coding [SLOTS];

  logic slots_busy;

  // Entry register
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      entry_valid <= '0;
      entry_cycles <= '0;
      entry_tag <= '0;
      entry_coding <= '0;
    end else begin
      entry_valid <= dfi_wrdata_en;
      entry_cycles <= cfg_delay_beats[7:5];
      entry_tag <= cfg_delay_beats[4:0];
      entry_coding <= cfg_coding;
    end
  end

  always_ff @(posedge clk_q) begin
    if (|dfi_wrdata_en) begin
      entry_data <= dfi_wrdata;
      entry_mask <= dfi_wrdata_mask;
    end
  end

  // Slot counter
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign write_slot = slot + entry_cycles;
  assign write_enable = entry_cycles != 3'd0;

  // Slot buffer
  // The entry of the current slot is read during this cycle and emptied at its end. A write
  // never lands there, because it goes at least one slot ahead.
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        slot_valid[entry] <= '0;
        slot_tag[entry] <= '0;
        slot_coding[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        if (write_enable && write_slot == 3'(entry)) begin
          slot_valid[entry] <= entry_valid;
          slot_tag[entry] <= entry_tag;
          slot_coding[entry] <= entry_coding;
        end else if (slot == 3'(entry)) begin
          slot_valid[entry] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_q) begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (write_enable && write_slot == 3'(entry) && |entry_valid) begin
        slot_data[entry] <= entry_data;
        slot_mask[entry] <= entry_mask;
      end
    end
  end

  // Word out, bypass for no coarse delay
  always_comb begin
    if (entry_cycles == 3'd0) begin
      word_data = entry_data;
      word_mask = entry_mask;
      word_valid = entry_valid;
      word_tag = entry_tag;
      word_coding = entry_coding;
    end else begin
      word_data = slot_data[slot];
      word_mask = slot_mask[slot];
      word_valid = slot_valid[slot];
      word_tag = slot_tag[slot];
      word_coding = slot_coding[slot];
    end
  end

  // Halves held
  always_comb begin
    slots_busy = 1'b0;
    for (int entry = 0; entry < SLOTS; entry++) begin
      slots_busy = slots_busy | (|slot_valid[entry]);
    end
  end

  assign busy = (|entry_valid) | slots_busy;

endmodule
