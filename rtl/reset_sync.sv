// Reset synchroniser: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

  // Both stages are 0 at the first clock edge after the reset input falls, and stay 0 while it
  // stays low, so that every release passes through both stages
  assert property (@(posedge clk) !$fell(async_rst_n) || (!stage1 && !stage2));
  assert property (@(posedge clk) async_rst_n || $fell(async_rst_n) || !$past(!stage1 && !stage2)
                   || (!stage1 && !stage2));

endmodule
