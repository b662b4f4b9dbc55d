// Window limit unit testbench

module rob_window_tb;

  localparam int LATENCY = 3;

  logic         clk;
  logic         rst_n;
  logic [127:0] drain_ptr;
  logic [7:0]   window_size;
  logic [15:0]  window_base;
  logic [15:0]  window_limit;
  logic [7:0]   window_size_q;

  prx_window dut (.*);

  int          seed;
  int          errors;
  int          checks;
  logic [15:0] expect_base [LATENCY];
  logic [7:0]  expect_size [1];
  int          filled;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Find the oldest pointer as the one that no other pointer is older than
  function automatic logic [15:0] oldest_of(logic [127:0] pointers);
    for (int candidate = 0; candidate < 8; candidate++) begin
      bit oldest;
      oldest = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (16'(pointers[16*candidate +: 16] - pointers[16*other +: 16]) > 16'd0
            && 16'(pointers[16*candidate +: 16] - pointers[16*other +: 16]) < 16'h8000) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        return pointers[16*candidate +: 16];
      end
    end
    return 16'hxxxx;
  endfunction

  // Spread the eight pointers over a small range around a random point
  task automatic random_pointers(logic [15:0] center, int spread);
    for (int raster = 0; raster < 8; raster++) begin
      drain_ptr[16*raster +: 16] = center + 16'($urandom_range(spread));
    end
  endtask

  // Apply one set of pointers and check the output three edges later, the size one edge later
  task automatic apply(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        expect_base[stage] = expect_base[stage-1];
      end
      expect_base[0] = oldest_of(drain_ptr);
      expect_size[0] = window_size;
      filled++;
      if (filled >= LATENCY) begin
        checks++;
        if (window_base !== expect_base[LATENCY-1] || window_size_q !== expect_size[0]
            || window_limit !== 16'(expect_base[LATENCY-1] + 16'(expect_size[0]))) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL: base %h limit %h size %0d, expected base %h size %0d", window_base, window_limit,
                     window_size_q, expect_base[LATENCY-1], expect_size[0]);
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    filled = 0;
    rst_n = 1'b0;
    drain_ptr = '0;
    window_size = 8'd128;
    $display("rob_window_tb: seed %0d", seed);

    // Check the reset values
    repeat (2) @(negedge clk);
    if (window_base !== 16'd0 || window_limit !== 16'd128 || window_size_q !== 8'd128) begin
      errors++;
      $display("FAIL: reset values %h %h %0d", window_base, window_limit, window_size_q);
    end
    rst_n = 1'b1;

    // Stall raster 0 just before the wrap while the others have passed it
    drain_ptr = {7{16'h0008}};
    drain_ptr = {drain_ptr[111:0], 16'hfff0};
    apply(4);
    if (window_base !== 16'hfff0 || window_limit !== 16'h0070) begin
      errors++;
      $display("FAIL: across the wrap base %h limit %h, expected fff0 and 0070", window_base, window_limit);
    end
    for (int raster = 0; raster < 8; raster++) begin
      drain_ptr = {8{16'h0100}};
      drain_ptr[16*raster +: 16] = 16'hff81;
      apply(1);
    end

    // Move random pointer sets through every part of the token space
    for (int step = 0; step < 20000; step++) begin
      random_pointers(16'($urandom), step % 3 == 0 ? 200 : 8);
      window_size = 8'($urandom_range(127) + 1);
      apply(1);
    end

    // Step every pointer by up to eight tokens a cycle across the wrap
    drain_ptr = {8{16'hff00}};
    for (int step = 0; step < 4000; step++) begin
      for (int raster = 0; raster < 8; raster++) begin
        if ($urandom_range(3) != 0) begin
          drain_ptr[16*raster +: 16] = drain_ptr[16*raster +: 16] + 16'($urandom_range(8));
        end
      end
      apply(1);
    end
    apply(LATENCY);

    $display("rob_window_tb: %0d checks", checks);
    if (errors == 0) begin
      $display("rob_window_tb: PASS");
    end else begin
      $fatal(1, "rob_window_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
