// Slot memory wrapper unit testbench

module rob_sram_tb;

  logic        clk;
  logic        scan_en;
  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  prx_sram_128x64 dut (.*);

  int          seed;
  int          errors;
  logic [63:0] image [128];
  logic [63:0] held;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL: %s", message);
    end
  endtask

  // Read one word and check it after the edge
  task automatic read_check(int address);
    ren = 1'b1;
    raddr = 7'(address);
    @(negedge clk);
    ren = 1'b0;
    if (rdata !== image[address]) begin
      fail($sformatf("word %0d reads %h, expected %h", address, rdata, image[address]));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    scan_en = 1'b0;
    ren = 1'b0;
    wen = 1'b0;
    raddr = '0;
    waddr = '0;
    wdata = '0;
    $display("rob_sram_tb: seed %0d", seed);
    @(negedge clk);

    // Fill every word
    for (int address = 0; address < 128; address++) begin
      image[address] = {$urandom, $urandom};
      wen = 1'b1;
      waddr = 7'(address);
      wdata = image[address];
      @(negedge clk);
    end
    wen = 1'b0;

    // Read back, and see that the data holds while other words are written
    for (int address = 0; address < 128; address++) begin
      int other;
      read_check(address);
      other = (address + 1 + $urandom_range(125)) % 128;
      image[other] = {$urandom, $urandom};
      wen = 1'b1;
      waddr = 7'(other);
      wdata = image[other];
      @(negedge clk);
      wen = 1'b0;
      if (rdata !== image[address]) begin
        fail($sformatf("read data of word %0d did not hold", address));
      end
    end

    // Shift with random enables and addresses, same-slot pairs included
    held = rdata;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      if (rdata !== held) begin
        fail("read data changed during shift");
      end
      ren = 1'($urandom);
      wen = 1'($urandom);
      raddr = 7'($urandom);
      waddr = cycle % 3 == 0 ? raddr : 7'($urandom);
      wdata = {$urandom, $urandom};
      @(negedge clk);
    end
    scan_en = 1'b0;
    ren = 1'b0;
    wen = 1'b0;

    // See that shifting wrote nothing
    for (int address = 0; address < 128; address++) begin
      read_check(address);
    end

    if (errors == 0) begin
      $display("rob_sram_tb: PASS");
    end else begin
      $fatal(1, "rob_sram_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
