// Sagamore-PRX top level

module prx #(
  parameter int MAP_PERIOD = 16
) (
  // clocks and resets
  input  logic         gclk,
  input  logic         grst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // source 0
  input  logic         src0_valid,
  output logic         src0_ready,
  input  logic [127:0] src0_data,
  input  logic [31:0]  src0_side,

  // source 1
  input  logic         src1_valid,
  output logic         src1_ready,
  input  logic [127:0] src1_data,
  input  logic [31:0]  src1_side,

  // source 2
  input  logic         src2_valid,
  output logic         src2_ready,
  input  logic [127:0] src2_data,
  input  logic [31:0]  src2_side,

  // source 3
  input  logic         src3_valid,
  output logic         src3_ready,
  input  logic [127:0] src3_data,
  input  logic [31:0]  src3_side,

  // source 4
  input  logic         src4_valid,
  output logic         src4_ready,
  input  logic [127:0] src4_data,
  input  logic [31:0]  src4_side,

  // source 5
  input  logic         src5_valid,
  output logic         src5_ready,
  input  logic [127:0] src5_data,
  input  logic [31:0]  src5_side,

  // source 6
  input  logic         src6_valid,
  output logic         src6_ready,
  input  logic [127:0] src6_data,
  input  logic [31:0]  src6_side,

  // source 7
  input  logic         src7_valid,
  output logic         src7_ready,
  input  logic [127:0] src7_data,
  input  logic [31:0]  src7_side,

  // raster 0
  output logic         ras0_valid,
  output logic [127:0] ras0_data,
  output logic [31:0]  ras0_side,
  input  logic         ras0_credit,

  // raster 1
  output logic         ras1_valid,
  output logic [127:0] ras1_data,
  output logic [31:0]  ras1_side,
  input  logic         ras1_credit,

  // raster 2
  output logic         ras2_valid,
  output logic [127:0] ras2_data,
  output logic [31:0]  ras2_side,
  input  logic         ras2_credit,

  // raster 3
  output logic         ras3_valid,
  output logic [127:0] ras3_data,
  output logic [31:0]  ras3_side,
  input  logic         ras3_credit,

  // raster 4
  output logic         ras4_valid,
  output logic [127:0] ras4_data,
  output logic [31:0]  ras4_side,
  input  logic         ras4_credit,

  // raster 5
  output logic         ras5_valid,
  output logic [127:0] ras5_data,
  output logic [31:0]  ras5_side,
  input  logic         ras5_credit,

  // raster 6
  output logic         ras6_valid,
  output logic [127:0] ras6_data,
  output logic [31:0]  ras6_side,
  input  logic         ras6_credit,

  // raster 7
  output logic         ras7_valid,
  output logic [127:0] ras7_data,
  output logic [31:0]  ras7_side,
  input  logic         ras7_credit,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

endmodule
