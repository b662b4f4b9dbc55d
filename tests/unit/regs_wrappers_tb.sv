// Synchronizer, reset synchronizer and clock gate testbench

`timescale 1ps / 1ps

module regs_wrappers_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] sync_d = 3'b000;
  logic [2:0] sync_q;
  logic       bit_d = 1'b1;
  logic       bit_q;
  logic       rst_n_async = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_sync;
  logic       gate_enable = 1'b0;
  logic       gate_rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       gated_clk;
  int         gated_edges = 0;
  int         errors = 0;

  always #500 clk = ~clk;

  prx_sync #(
    .WIDTH       (3),
    .RESET_VALUE (1'b1)
  ) u_sync_wide (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  prx_sync u_sync_bit (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bit_d),
    .q     (bit_q)
  );

  prx_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .test_mode   (test_mode),
    .rst_n       (rst_n_sync)
  );

  prx_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .rst_n     (gate_rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic fail(string message);
    $display("FAIL %0t ps: %s", $time, message);
    errors++;
  endtask

  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  // Count gated clock edges over ten cycles
  task automatic expect_edges(string what, int expected);
    int start;
    start = gated_edges;
    repeat (10) cycle();
    if (gated_edges - start != expected) begin
      fail($sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - start, expected));
    end
  endtask

  initial begin
    $display("regs_wrappers_tb");

    // Synchronizers
    $display("test: synchronizers");
    cycle();
    if (sync_q !== 3'b111 || bit_q !== 1'b0) fail("synchronizer reset values");
    rst_n = 1'b1;
    sync_d = 3'b010;
    cycle();
    if (sync_q !== 3'b111 || bit_q !== 1'b0) fail("synchronizer output after one edge");
    cycle();
    if (sync_q !== 3'b010 || bit_q !== 1'b1) fail("synchronizer output after two edges");
    sync_d = 3'b101;
    bit_d = 1'b0;
    cycle();
    if (sync_q !== 3'b010) fail("synchronizer changed after one edge");
    cycle();
    if (sync_q !== 3'b101 || bit_q !== 1'b0) fail("synchronizer second change");

    // Reset synchronizer
    $display("test: reset synchronizer");
    cycle();
    if (rst_n_sync !== 1'b0) fail("reset synchronizer not in reset");
    rst_n_async = 1'b1;
    cycle();
    if (rst_n_sync !== 1'b0) fail("reset released after one edge");
    cycle();
    if (rst_n_sync !== 1'b1) fail("reset not released after two edges");
    #200;
    rst_n_async = 1'b0;
    #1;
    if (rst_n_sync !== 1'b0) fail("reset not asserted at once");
    cycle();
    rst_n_async = 1'b1;
    cycle();
    test_mode = 1'b1;
    #1;
    if (rst_n_sync !== 1'b1) fail("test mode does not pass the port");
    rst_n_async = 1'b0;
    #1;
    if (rst_n_sync !== 1'b0) fail("test mode does not follow the port low");
    rst_n_async = 1'b1;
    #1;
    if (rst_n_sync !== 1'b1) fail("test mode does not follow the port high");
    test_mode = 1'b0;
    #1;
    if (rst_n_sync !== 1'b0) fail("flops not cleared while in test mode");
    cycle();
    cycle();
    if (rst_n_sync !== 1'b1) fail("reset not released after test mode");

    // Clock gate
    $display("test: clock gate");
    expect_edges("gate closed", 0);
    gate_enable = 1'b1;
    expect_edges("gate open", 10);
    gate_enable = 1'b0;
    gate_rst_n = 1'b0;
    expect_edges("gate in reset", 10);
    gate_rst_n = 1'b1;
    scan_en = 1'b1;
    expect_edges("gate in scan", 10);
    scan_en = 1'b0;
    expect_edges("gate closed again", 0);

    // Enable raised while the clock is high waits for the next cycle
    @(posedge clk);
    #100;
    gate_enable = 1'b1;
    #1;
    if (gated_clk !== 1'b0) fail("gated clock rose in mid-cycle");
    gate_enable = 1'b0;
    expect_edges("gate after a short enable", 0);

    if (errors != 0) begin
      $fatal(1, "regs_wrappers_tb: %0d errors", errors);
    end
    $display("PASS regs_wrappers_tb");
    $finish;
  end

endmodule
