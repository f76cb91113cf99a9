// Capture FIFO pointer in a mirrored Gray code. The binary count runs over the middle 2*DEPTH
// values of a k-bit range, from 2^(k-1) - DEPTH to 2^(k-1) + DEPTH - 1, whose reflected codes
// at the two ends differ only in the top bit, so every step flips one bit of gray, the wrap
// included. select is the storage entry (position mod DEPTH) in one-hot form. DEPTH must be
// even, 6 to 16.
module fifo_pointer #(
  parameter int DEPTH = 8,
  parameter bit ASYNC_CLEAR = 1'b0,
  localparam int WIDTH = (DEPTH > 8) ? 5 : 4
) (
  input  logic clk,
  input  logic clear_n,
  input  logic advance,
  output logic [WIDTH-1:0] gray,
  output logic [DEPTH-1:0] select
);

  localparam int MIDDLE = 2 ** (WIDTH - 1);
  localparam logic [WIDTH-1:0] FIRST = WIDTH'(MIDDLE - DEPTH);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(MIDDLE + DEPTH - 1);
  localparam logic [WIDTH-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [DEPTH-1:0] FIRST_SELECT = DEPTH'(1);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] gray_next;
  logic [DEPTH-1:0] select_next;

  // Next position
  assign count_next = (count == LAST) ? FIRST : count + 1'b1;
  assign gray_next = count_next ^ (count_next >> 1);
  assign select_next = {select[DEPTH-2:0], select[DEPTH-1]};

  // The write side runs on the read strobe, which stops between reads, so its pointer is
  // cleared without a clock. The read side uses the ordinary synchronous reset.
  if (ASYNC_CLEAR) begin : g_async
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        count <= FIRST;
        gray <= FIRST_GRAY;
        select <= FIRST_SELECT;
      end else if (advance) begin
        count <= count_next;
        gray <= gray_next;
        select <= select_next;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        count <= FIRST;
        gray <= FIRST_GRAY;
        select <= FIRST_SELECT;
      end else if (advance) begin
        count <= count_next;
        gray <= gray_next;
        select <= select_next;
      end
    end
  end

endmodule
