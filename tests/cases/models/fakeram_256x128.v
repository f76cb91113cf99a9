// Simulation model of the platform's fakeram_256x128 in which a write replaces the word
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input  [7:0] addr_in,
  input  we_in,
  input  [127:0] wd_in,
  input  clk,
  input  ce_in
);

  reg [127:0] mem [0:255];
  integer word;

  // An unknown write enable or address corrupts the whole array, as in the platform model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^we_in === 1'bx || ^addr_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 128'bx;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
