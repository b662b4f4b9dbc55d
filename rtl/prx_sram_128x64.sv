// Slot memory, 128 words of 64 bits

module prx_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // Hold both enables low during shift, because the shifting flops would
  // otherwise drive random reads and writes into the macro.
  fakeregfile_128x64 u_sram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & ~scan_en),
    .wen_in    (wen & ~scan_en),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
