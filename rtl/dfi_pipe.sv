// DFI register stage of one lane on its own clk_q. Write words from the controller, or the
// training pattern in their place, are registered on their way into the lane, and the lane's
// read words on their way to the ports. Enables are dropped until dfi_init_complete. The
// lane's configuration passes through one register here, next to the lane.
module dfi_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic init_complete,

  input  logic [255:0] port_wrdata,
  input  logic [31:0] port_wrdata_mask,
  input  logic [3:0] port_wrdata_en,
  input  logic [3:0] port_rddata_en,
  output logic [255:0] port_rddata,
  output logic [31:0] port_rddata_dbi,
  output logic [3:0] port_rddata_valid,

  output logic [3:0] train_wr_en,
  input  logic train_insert,
  input  logic [255:0] train_data,
  input  logic [31:0] train_mask,

  output logic [255:0] lane_wrdata,
  output logic [31:0] lane_wrdata_mask,
  output logic [3:0] lane_wrdata_en,
  output logic [3:0] lane_rddata_en,
  input  logic [255:0] lane_rddata,
  input  logic [31:0] lane_rddata_dbi,
  input  logic [3:0] lane_rddata_valid,

  input  logic [12:0] cfg_wr_dly,
  input  logic [5:0] cfg_rd_lat,
  input  logic cfg_ecc_en,
  input  logic [1:0] cfg_rd_code,
  input  logic [1:0] cfg_wr_code,
  input  logic cfg_train,
  input  logic cfg_rd_drain,
  input  logic cfg_sts_clear,
  output logic [12:0] lane_wr_dly,
  output logic [5:0] lane_rd_lat,
  output logic lane_ecc_en,
  output logic [1:0] lane_rd_code,
  output logic [1:0] lane_wr_code,
  output logic lane_train,
  output logic lane_rd_drain,
  output logic lane_sts_clear
);

  assign train_wr_en = init_complete ? port_wrdata_en : 4'd0;

  // Into the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wrdata_en <= 4'd0;
      lane_rddata_en <= 4'd0;
    end else begin
      lane_wrdata_en <= train_wr_en;
      lane_rddata_en <= init_complete ? port_rddata_en : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    lane_wrdata <= train_insert ? train_data : port_wrdata;
    lane_wrdata_mask <= train_insert ? train_mask : port_wrdata_mask;
  end

  // To the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rddata_valid <= 4'd0;
    end else begin
      port_rddata_valid <= lane_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_rddata <= lane_rddata;
    port_rddata_dbi <= lane_rddata_dbi;
  end

  // Lane configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wr_dly <= 13'd0;
      lane_rd_lat <= 6'd16;
      lane_ecc_en <= 1'b1;
      lane_rd_code <= 2'd0;
      lane_wr_code <= 2'd0;
      lane_train <= 1'b0;
      lane_rd_drain <= 1'b1;
      lane_sts_clear <= 1'b0;
    end else begin
      lane_wr_dly <= cfg_wr_dly;
      lane_rd_lat <= cfg_rd_lat;
      lane_ecc_en <= cfg_ecc_en;
      lane_rd_code <= cfg_rd_code;
      lane_wr_code <= cfg_wr_code;
      lane_train <= cfg_train;
      lane_rd_drain <= cfg_rd_drain;
      lane_sts_clear <= cfg_sts_clear;
    end
  end

endmodule
