// Read capture FIFO. Each strobe edge with wr_valid stores the word on the rx pins and advances
// the write pointer in the same edge. The write Gray pointer crosses into clk_phy through a
// two-flop synchroniser and the FIFO is empty when it equals the read Gray pointer. A read
// request loads the addressed word into the output register, and drain pops every stored word
// without keeping it.
module capture_fifo #(
  parameter int DEPTH = 8,
  parameter int WORD_BITS = 80
) (
  input  logic wr_clk,
  input  logic wr_clear_n,
  input  logic wr_valid,
  input  logic [WORD_BITS-1:0] wr_word,

  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic read_request,
  input  logic drain,
  output logic [WORD_BITS-1:0] rd_word,
  output logic rd_valid,
  output logic underrun
);

  localparam int WIDTH = (DEPTH > 8) ? 5 : 4;

  logic [WORD_BITS-1:0] storage [DEPTH];
  logic [WIDTH-1:0] write_gray;
  logic [DEPTH-1:0] write_select;
  logic [WIDTH-1:0] write_gray_sync;
  logic [WIDTH-1:0] read_gray;
  logic [DEPTH-1:0] read_select;
  logic [WORD_BITS-1:0] read_word;
  logic empty;
  logic keep;
  logic take;

  // Write pointer
  fifo_pointer #(
    .DEPTH(DEPTH),
    .ASYNC_CLEAR(1'b1)
  ) u_write_pointer (
    .clk(wr_clk),
    .clear_n(wr_clear_n),
    .advance(wr_valid),
    .gray(write_gray),
    .select(write_select)
  );

  // Storage, no reset
  always_ff @(posedge wr_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (wr_valid && write_select[entry]) begin
        storage[entry] <= wr_word;
      end
    end
  end

  // Write pointer into clk_phy
  sync_2ff #(
    .WIDTH(WIDTH)
  ) u_write_gray_sync (
    .clk(rd_clk),
    .data_in(write_gray),
    .data_out(write_gray_sync)
  );

  // Read pointer
  assign empty = (write_gray_sync == read_gray);
  assign keep = read_request && !drain;
  assign take = (read_request || drain) && !empty;

  fifo_pointer #(
    .DEPTH(DEPTH),
    .ASYNC_CLEAR(1'b0)
  ) u_read_pointer (
    .clk(rd_clk),
    .clear_n(rd_rst_n),
    .advance(take),
    .gray(read_gray),
    .select(read_select)
  );

  // Read mux
  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word |= storage[entry] & {WORD_BITS{read_select[entry]}};
    end
  end

  // Output register
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_word <= '0;
      rd_valid <= 1'b0;
      underrun <= 1'b0;
    end else begin
      rd_valid <= keep && !empty;
      underrun <= keep && empty;
      if (keep && !empty) begin
        rd_word <= read_word;
      end
    end
  end

endmodule
