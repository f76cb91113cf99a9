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
  logic restart;
  logic [1:0] selected;
  logic captured;
  logic capture;

  // Request and completion
  // A new read replaces one still pending, since presetn can abandon the APB side of a read
  // while training keeps it. We drop the request for one clk_q cycle first so the lane clears
  // its hold and lets any read it already issued pass, and nothing is captured meanwhile.
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      pending <= 1'b0;
      restart <= 1'b0;
      selected <= '0;
      request <= '0;
      request_address <= '0;
      log_read_done <= 1'b0;
    end else begin
      log_read_done <= 1'b0;
      restart <= 1'b0;
      if (log_read) begin
        pending <= 1'b1;
        restart <= pending;
        selected <= log_lane;
        request <= pending ? 4'b0000 : 4'b0001 << log_lane;
        request_address <= log_addr;
      end else if (restart) begin
        request <= 4'b0001 << selected;
      end else if (pending && captured) begin
        pending <= 1'b0;
        request <= '0;
        log_read_done <= 1'b1;
      end
    end
  end

  // Word capture. The data register has no reset so that it can take a clock gate. The core
  // registers copy it only on log_read_done.
  assign capture = pending && !restart && issued[selected] && !captured;

  always_ff @(posedge clk_h) begin
    if (!rst_h_n || !pending || restart) begin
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
