// Known-bad pointer for the pointer unit test: a plain reflected Gray counter over codes 0 to
// 2*DEPTH - 1. The wrap from gray(2*DEPTH - 1) back to gray(0) flips more than one bit unless
// DEPTH is a power of two (three bits at depth 6).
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

  localparam logic [WIDTH-1:0] LAST = WIDTH'(2 * DEPTH - 1);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = (count == LAST) ? '0 : count + 1'b1;

  if (ASYNC_CLEAR) begin : g_async
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        count <= '0;
        gray <= '0;
        select <= DEPTH'(1);
      end else if (advance) begin
        count <= count_next;
        gray <= count_next ^ (count_next >> 1);
        select <= {select[DEPTH-2:0], select[DEPTH-1]};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        count <= '0;
        gray <= '0;
        select <= DEPTH'(1);
      end else if (advance) begin
        count <= count_next;
        gray <= count_next ^ (count_next >> 1);
        select <= {select[DEPTH-2:0], select[DEPTH-1]};
      end
    end
  end

endmodule
