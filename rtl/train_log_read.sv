// APB read of one capture-log word. The request is held until the lane has read its SRAM in a
// cycle without a log write; the word is caught in clk_h right after that read, because the
// SRAM output is valid for one cycle only.
module train_log_read (
  input  logic clk_q,
  input  logic rst_q_n,
  input  logic clk_h,
  input  logic rst_h_n,

  input  logic log_read,
  input  logic [1:0] log_lane,
  input  logic [7:0] log_addr,
  output logic log_read_done,
  output logic [127:0] log_read_data,

  output logic [3:0] request,
  output logic [7:0] request_address,
  input  logic [3:0] issued,
  input  logic [511:0] lane_read_data
);

  logic pending;
  logic [1:0] selected;
  logic captured;
  logic capture;

  // Request and completion
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      pending <= 1'b0;
      selected <= '0;
      request <= '0;
      request_address <= '0;
      log_read_done <= 1'b0;
    end else begin
      log_read_done <= 1'b0;
      if (!pending) begin
        if (log_read) begin
          pending <= 1'b1;
          selected <= log_lane;
          request <= 4'b0001 << log_lane;
          request_address <= log_addr;
        end
      end else if (captured) begin
        pending <= 1'b0;
        request <= '0;
        log_read_done <= 1'b1;
      end
    end
  end

  // Word capture. The data register has no reset so that it can take a clock gate. The core
  // registers copy it only on log_read_done.
  assign capture = pending && issued[selected] && !captured;

  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !pending) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end
  end

  always_ff @(posedge clk_h) begin
    if (capture) begin
      log_read_data <= lane_read_data[128*selected +: 128];
    end
  end

endmodule
