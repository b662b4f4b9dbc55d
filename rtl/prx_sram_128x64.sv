// Slot memory, 128 words of 64 bits

module prx_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic access_open;

  // Hold both enables low in reset and in test mode
  // The enables come from registers that power up at random and that scan
  // loads and captures freely, so either could drive a read and a write of
  // one word in one cycle, which the macro leaves undefined. The reset
  // input is asserted asynchronously, so the enables fall with the pin.
  assign access_open = rst_n & ~test_mode & ~scan_en;

  fakeregfile_128x64 u_sram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & access_open),
    .wen_in    (wen & access_open),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
