// Sagamore-PRX top level

module prx #(
  parameter int MAP_PERIOD = 8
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

  logic         grst_sync_n;
  logic         rrst_sync_n;

  logic         enable;
  logic [7:0]   window_size;
  logic [15:0]  base_token;
  logic         base_load;
  logic [5:0]   ras_credits;
  logic         map_write;
  logic [4:0]   map_word;
  logic [31:0]  map_wdata;
  logic [31:0]  map_rdata;
  logic         idle;
  logic [127:0] drain_ptr;
  logic [7:0]   drop_dup;
  logic [7:0]   drop_late;

  logic [15:0]  window_base;
  logic [15:0]  window_limit;
  // The limit already holds the registered window size
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   window_size_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]   src_valid;
  logic [7:0]   src_ready;
  logic [127:0] src_data [8];
  logic [31:0]  src_side [8];

  logic [7:0]   header_valid;
  logic [319:0] header_box;
  logic [127:0] header_token;
  logic [7:0]   mask_valid;
  logic [63:0]  mask;
  logic [7:0]   drive;
  logic [23:0]  drive_entry;
  logic [7:0]   free_entry;
  logic [1023:0] source_data;
  logic [55:0]  source_slot;
  logic [63:0]  grant;
  logic [63:0]  skip_valid;
  logic [55:0]  skip_slot;

  logic [7:0]   beat_valid;
  logic [7:0]   beat_header;
  logic [55:0]  beat_slot;
  logic [1023:0] beat_data;

  logic [7:0]   ras_valid;
  logic [127:0] ras_data [8];
  logic [31:0]  ras_side [8];
  logic [7:0]   ras_credit;

  logic [7:0]   src_idle;
  logic [7:0]   rob_idle;
  logic         own_idle;
  logic         hub_idle;
  logic         xbar_idle;

  // Reset synchronizers
  prx_reset_sync u_grst_sync (
    .clk         (gclk),
    .rst_n_async (grst_n),
    .test_mode   (test_mode),
    .rst_n       (grst_sync_n)
  );

  prx_reset_sync u_rrst_sync (
    .clk         (rclk),
    .rst_n_async (rrst_n),
    .test_mode   (test_mode),
    .rst_n       (rrst_sync_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Gather the port buses
  assign src_valid[0] = src0_valid;
  assign src0_ready = src_ready[0];
  assign src_data[0] = src0_data;
  assign src_side[0] = src0_side;
  assign src_valid[1] = src1_valid;
  assign src1_ready = src_ready[1];
  assign src_data[1] = src1_data;
  assign src_side[1] = src1_side;
  assign src_valid[2] = src2_valid;
  assign src2_ready = src_ready[2];
  assign src_data[2] = src2_data;
  assign src_side[2] = src2_side;
  assign src_valid[3] = src3_valid;
  assign src3_ready = src_ready[3];
  assign src_data[3] = src3_data;
  assign src_side[3] = src3_side;
  assign src_valid[4] = src4_valid;
  assign src4_ready = src_ready[4];
  assign src_data[4] = src4_data;
  assign src_side[4] = src4_side;
  assign src_valid[5] = src5_valid;
  assign src5_ready = src_ready[5];
  assign src_data[5] = src5_data;
  assign src_side[5] = src5_side;
  assign src_valid[6] = src6_valid;
  assign src6_ready = src_ready[6];
  assign src_data[6] = src6_data;
  assign src_side[6] = src6_side;
  assign src_valid[7] = src7_valid;
  assign src7_ready = src_ready[7];
  assign src_data[7] = src7_data;
  assign src_side[7] = src7_side;
  assign ras0_valid = ras_valid[0];
  assign ras0_data = ras_data[0];
  assign ras0_side = ras_side[0];
  assign ras_credit[0] = ras0_credit;
  assign ras1_valid = ras_valid[1];
  assign ras1_data = ras_data[1];
  assign ras1_side = ras_side[1];
  assign ras_credit[1] = ras1_credit;
  assign ras2_valid = ras_valid[2];
  assign ras2_data = ras_data[2];
  assign ras2_side = ras_side[2];
  assign ras_credit[2] = ras2_credit;
  assign ras3_valid = ras_valid[3];
  assign ras3_data = ras_data[3];
  assign ras3_side = ras_side[3];
  assign ras_credit[3] = ras3_credit;
  assign ras4_valid = ras_valid[4];
  assign ras4_data = ras_data[4];
  assign ras4_side = ras_side[4];
  assign ras_credit[4] = ras4_credit;
  assign ras5_valid = ras_valid[5];
  assign ras5_data = ras_data[5];
  assign ras5_side = ras_side[5];
  assign ras_credit[5] = ras5_credit;
  assign ras6_valid = ras_valid[6];
  assign ras6_data = ras_data[6];
  assign ras6_side = ras_side[6];
  assign ras_credit[6] = ras6_credit;
  assign ras7_valid = ras_valid[7];
  assign ras7_data = ras_data[7];
  assign ras7_side = ras_side[7];
  assign ras_credit[7] = ras7_credit;
  // The sideband repeats header fields, and scan_in is used only once the
  // chains are stitched, so neither has a function in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{src_side[0], src_side[1], src_side[2], src_side[3],
                           src_side[4], src_side[5], src_side[6], src_side[7], scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  // Source ports
  prx_src u_src0 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[0]),
    .src_ready    (src_ready[0]),
    .src_data     (src_data[0]),
    .header_valid (header_valid[0]),
    .header_box   (header_box[39:0]),
    .header_token (header_token[15:0]),
    .drive        (drive[0]),
    .drive_entry  (drive_entry[2:0]),
    .free_entry   (free_entry[0]),
    .beat_data    (source_data[127:0]),
    .beat_slot    (source_slot[6:0]),
    .idle         (src_idle[0])
  );

  prx_src u_src1 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[1]),
    .src_ready    (src_ready[1]),
    .src_data     (src_data[1]),
    .header_valid (header_valid[1]),
    .header_box   (header_box[79:40]),
    .header_token (header_token[31:16]),
    .drive        (drive[1]),
    .drive_entry  (drive_entry[5:3]),
    .free_entry   (free_entry[1]),
    .beat_data    (source_data[255:128]),
    .beat_slot    (source_slot[13:7]),
    .idle         (src_idle[1])
  );

  prx_src u_src2 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[2]),
    .src_ready    (src_ready[2]),
    .src_data     (src_data[2]),
    .header_valid (header_valid[2]),
    .header_box   (header_box[119:80]),
    .header_token (header_token[47:32]),
    .drive        (drive[2]),
    .drive_entry  (drive_entry[8:6]),
    .free_entry   (free_entry[2]),
    .beat_data    (source_data[383:256]),
    .beat_slot    (source_slot[20:14]),
    .idle         (src_idle[2])
  );

  prx_src u_src3 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[3]),
    .src_ready    (src_ready[3]),
    .src_data     (src_data[3]),
    .header_valid (header_valid[3]),
    .header_box   (header_box[159:120]),
    .header_token (header_token[63:48]),
    .drive        (drive[3]),
    .drive_entry  (drive_entry[11:9]),
    .free_entry   (free_entry[3]),
    .beat_data    (source_data[511:384]),
    .beat_slot    (source_slot[27:21]),
    .idle         (src_idle[3])
  );

  prx_src u_src4 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[4]),
    .src_ready    (src_ready[4]),
    .src_data     (src_data[4]),
    .header_valid (header_valid[4]),
    .header_box   (header_box[199:160]),
    .header_token (header_token[79:64]),
    .drive        (drive[4]),
    .drive_entry  (drive_entry[14:12]),
    .free_entry   (free_entry[4]),
    .beat_data    (source_data[639:512]),
    .beat_slot    (source_slot[34:28]),
    .idle         (src_idle[4])
  );

  prx_src u_src5 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[5]),
    .src_ready    (src_ready[5]),
    .src_data     (src_data[5]),
    .header_valid (header_valid[5]),
    .header_box   (header_box[239:200]),
    .header_token (header_token[95:80]),
    .drive        (drive[5]),
    .drive_entry  (drive_entry[17:15]),
    .free_entry   (free_entry[5]),
    .beat_data    (source_data[767:640]),
    .beat_slot    (source_slot[41:35]),
    .idle         (src_idle[5])
  );

  prx_src u_src6 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[6]),
    .src_ready    (src_ready[6]),
    .src_data     (src_data[6]),
    .header_valid (header_valid[6]),
    .header_box   (header_box[279:240]),
    .header_token (header_token[111:96]),
    .drive        (drive[6]),
    .drive_entry  (drive_entry[20:18]),
    .free_entry   (free_entry[6]),
    .beat_data    (source_data[895:768]),
    .beat_slot    (source_slot[48:42]),
    .idle         (src_idle[6])
  );

  prx_src u_src7 (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .src_valid    (src_valid[7]),
    .src_ready    (src_ready[7]),
    .src_data     (src_data[7]),
    .header_valid (header_valid[7]),
    .header_box   (header_box[319:280]),
    .header_token (header_token[127:112]),
    .drive        (drive[7]),
    .drive_entry  (drive_entry[23:21]),
    .free_entry   (free_entry[7]),
    .beat_data    (source_data[1023:896]),
    .beat_slot    (source_slot[55:49]),
    .idle         (src_idle[7])
  );

  // Ownership
  prx_own #(
    .MAP_PERIOD (MAP_PERIOD)
  ) u_own (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .header_valid (header_valid),
    .header_box   (header_box),
    .mask_valid   (mask_valid),
    .mask         (mask),
    .map_write    (map_write),
    .map_word     (map_word),
    .map_wdata    (map_wdata),
    .map_rdata    (map_rdata),
    .idle         (own_idle)
  );

  // Admission and allocation
  prx_hub u_hub (
    .clk          (gclk),
    .rst_n        (grst_sync_n),
    .scan_en      (scan_en),
    .header_valid (header_valid),
    .header_token (header_token),
    .mask_valid   (mask_valid),
    .mask         (mask),
    .window_base  (window_base),
    .window_limit (window_limit),
    .base_load    (base_load),
    .drive        (drive),
    .drive_entry  (drive_entry),
    .free_entry   (free_entry),
    .grant        (grant),
    .skip_valid   (skip_valid),
    .skip_slot    (skip_slot),
    .drop_dup     (drop_dup),
    .drop_late    (drop_late),
    .idle         (hub_idle)
  );

  // Crossbar
  prx_xbar u_xbar (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .grant       (grant),
    .source_data (source_data),
    .source_slot (source_slot),
    .beat_valid  (beat_valid),
    .beat_header (beat_header),
    .beat_slot   (beat_slot),
    .beat_data   (beat_data),
    .idle        (xbar_idle)
  );

  // Reorder buffers
  prx_rob u_rob0 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[0]),
    .beat_header (beat_header[0]),
    .beat_slot   (beat_slot[6:0]),
    .beat_data   (beat_data[127:0]),
    .skip_valid  (skip_valid[7:0]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[15:0]),
    .idle        (rob_idle[0]),
    .ras_valid   (ras_valid[0]),
    .ras_data    (ras_data[0]),
    .ras_side    (ras_side[0]),
    .ras_credit  (ras_credit[0])
  );

  prx_rob u_rob1 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[1]),
    .beat_header (beat_header[1]),
    .beat_slot   (beat_slot[13:7]),
    .beat_data   (beat_data[255:128]),
    .skip_valid  (skip_valid[15:8]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[31:16]),
    .idle        (rob_idle[1]),
    .ras_valid   (ras_valid[1]),
    .ras_data    (ras_data[1]),
    .ras_side    (ras_side[1]),
    .ras_credit  (ras_credit[1])
  );

  prx_rob u_rob2 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[2]),
    .beat_header (beat_header[2]),
    .beat_slot   (beat_slot[20:14]),
    .beat_data   (beat_data[383:256]),
    .skip_valid  (skip_valid[23:16]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[47:32]),
    .idle        (rob_idle[2]),
    .ras_valid   (ras_valid[2]),
    .ras_data    (ras_data[2]),
    .ras_side    (ras_side[2]),
    .ras_credit  (ras_credit[2])
  );

  prx_rob u_rob3 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[3]),
    .beat_header (beat_header[3]),
    .beat_slot   (beat_slot[27:21]),
    .beat_data   (beat_data[511:384]),
    .skip_valid  (skip_valid[31:24]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[63:48]),
    .idle        (rob_idle[3]),
    .ras_valid   (ras_valid[3]),
    .ras_data    (ras_data[3]),
    .ras_side    (ras_side[3]),
    .ras_credit  (ras_credit[3])
  );

  prx_rob u_rob4 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[4]),
    .beat_header (beat_header[4]),
    .beat_slot   (beat_slot[34:28]),
    .beat_data   (beat_data[639:512]),
    .skip_valid  (skip_valid[39:32]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[79:64]),
    .idle        (rob_idle[4]),
    .ras_valid   (ras_valid[4]),
    .ras_data    (ras_data[4]),
    .ras_side    (ras_side[4]),
    .ras_credit  (ras_credit[4])
  );

  prx_rob u_rob5 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[5]),
    .beat_header (beat_header[5]),
    .beat_slot   (beat_slot[41:35]),
    .beat_data   (beat_data[767:640]),
    .skip_valid  (skip_valid[47:40]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[95:80]),
    .idle        (rob_idle[5]),
    .ras_valid   (ras_valid[5]),
    .ras_data    (ras_data[5]),
    .ras_side    (ras_side[5]),
    .ras_credit  (ras_credit[5])
  );

  prx_rob u_rob6 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[6]),
    .beat_header (beat_header[6]),
    .beat_slot   (beat_slot[48:42]),
    .beat_data   (beat_data[895:768]),
    .skip_valid  (skip_valid[55:48]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[111:96]),
    .idle        (rob_idle[6]),
    .ras_valid   (ras_valid[6]),
    .ras_data    (ras_data[6]),
    .ras_side    (ras_side[6]),
    .ras_credit  (ras_credit[6])
  );

  prx_rob u_rob7 (
    .clk         (gclk),
    .rst_n       (grst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid[7]),
    .beat_header (beat_header[7]),
    .beat_slot   (beat_slot[55:49]),
    .beat_data   (beat_data[1023:896]),
    .skip_valid  (skip_valid[63:56]),
    .skip_slot   (skip_slot),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .drain_ptr   (drain_ptr[127:112]),
    .idle        (rob_idle[7]),
    .ras_valid   (ras_valid[7]),
    .ras_data    (ras_data[7]),
    .ras_side    (ras_side[7]),
    .ras_credit  (ras_credit[7])
  );

  // Window
  prx_window u_window (
    .clk           (gclk),
    .rst_n         (grst_sync_n),
    .drain_ptr     (drain_ptr),
    .window_size   (window_size),
    .window_base   (window_base),
    .window_limit  (window_limit),
    .window_size_q (window_size_q)
  );

  // Registers
  assign idle = (&src_idle) & own_idle & hub_idle & xbar_idle & (&rob_idle);

  prx_regs #(
    .MAP_PERIOD (MAP_PERIOD)
  ) u_regs (
    .rclk        (rclk),
    .rrst_n      (rrst_sync_n),
    .gclk        (gclk),
    .scan_en     (scan_en),
    .grst_n      (grst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .enable      (enable),
    .window_size (window_size),
    .base_token  (base_token),
    .base_load   (base_load),
    .ras_credits (ras_credits),
    .map_write   (map_write),
    .map_word    (map_word),
    .map_wdata   (map_wdata),
    .map_rdata   (map_rdata),
    .idle        (idle),
    .drain_ptr   (drain_ptr),
    .drop_dup    (drop_dup),
    .drop_late   (drop_late)
  );

endmodule
