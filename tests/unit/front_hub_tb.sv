// Hub unit bench

`timescale 1ns / 1ps

module front_hub_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   header_valid = '0;
  logic [127:0] header_token = '0;
  logic [7:0]   mask_valid = '0;
  logic [63:0]  mask = '0;
  logic [15:0]  window_base = '0;
  logic [15:0]  window_limit = 16'd128;
  logic         base_load = 1'b0;
  logic [7:0]   drive;
  logic [23:0]  drive_entry;
  logic [7:0]   free_entry;
  logic [63:0]  grant;
  logic [63:0]  skip_valid;
  logic [55:0]  skip_slot;
  logic [7:0]   drop_dup;
  logic [7:0]   drop_late;
  logic         idle;

  int           errors = 0;
  int           corrupt = 0;

  // Decisions seen, per source
  int           admits [8];
  int           dups [8];
  int           lates [8];
  int           frees [8];
  int           drives [8];
  logic [63:0]  grant_prev;
  int           grants_seen [8][8];
  logic [7:0]   skips_seen [8];

  always #0.5 clk = ~clk;

  prx_hub u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .idle         (idle)
  );

  // Count what the hub reports
  always @(posedge clk) begin
    if (rst_n) begin
      for (int source = 0; source < 8; source++) begin
        if (drop_dup[source]) dups[source]++;
        if (drop_late[source]) lates[source]++;
        if (free_entry[source]) frees[source]++;
        if (drive[source]) drives[source]++;
        for (int raster = 0; raster < 8; raster++) begin
          if (grant[8*raster+source]) grants_seen[source][raster]++;
          if (skip_valid[8*raster+source]) skips_seen[source][raster] = 1'b1;
        end
        if (u_dut.admit_q[source]) admits[source]++;
      end
    end
  end

  // Check the grant rules in every cycle: one source per raster, and no
  // raster or source granted in two cycles in a row
  always @(posedge clk) begin
    if (rst_n) begin
      for (int raster = 0; raster < 8; raster++) begin
        if (!$onehot0(grant[8*raster +: 8])) begin
          errors++;
          $display("FAIL raster %0d grants two sources", raster);
        end
        if (grant[8*raster +: 8] != '0 && grant_prev[8*raster +: 8] != '0) begin
          errors++;
          $display("FAIL raster %0d granted in two cycles in a row", raster);
        end
      end
      for (int source = 0; source < 8; source++) begin
        logic now;
        logic earlier;
        now = 1'b0;
        earlier = 1'b0;
        for (int raster = 0; raster < 8; raster++) begin
          now = now | grant[8*raster+source];
          earlier = earlier | grant_prev[8*raster+source];
        end
        if (now && earlier) begin
          errors++;
          $display("FAIL source %0d granted in two cycles in a row", source);
        end
        if (now != drive[source]) begin
          errors++;
          $display("FAIL source %0d drive %b with grant %b", source, drive[source], now);
        end
      end
    end
    grant_prev <= grant;
  end

  // Clear the counts
  task automatic clear_counts();
    for (int source = 0; source < 8; source++) begin
      admits[source] = 0;
      dups[source] = 0;
      lates[source] = 0;
      frees[source] = 0;
      drives[source] = 0;
      skips_seen[source] = '0;
      for (int raster = 0; raster < 8; raster++) begin
        grants_seen[source][raster] = 0;
      end
    end
  endtask

  // Present one primitive per listed source, header and then mask two cycles later
  task automatic offer(input logic [7:0] sources, input logic [15:0] token [8], input logic [7:0] masks [8]);
    @(negedge clk);
    header_valid = sources;
    for (int source = 0; source < 8; source++) begin
      header_token[16*source +: 16] = token[source];
    end
    @(negedge clk);
    header_valid = '0;
    @(negedge clk);
    mask_valid = sources;
    for (int source = 0; source < 8; source++) begin
      mask[8*source +: 8] = masks[source];
    end
    @(negedge clk);
    mask_valid = '0;
  endtask

  // Wait for the hub to empty
  task automatic drain(input int cycles);
    for (int cycle = 0; cycle < cycles && !idle; cycle++) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (!idle) begin
      errors++;
      $display("FAIL hub not idle after %0d cycles", cycles);
    end
  endtask

  // Compare one count
  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", what, got, want);
    end
  endtask

  initial begin
    logic [15:0] token [8];
    logic [7:0]  masks [8];
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;

    // Reset away from the clock edge
    #0.1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Same token at sources 2 and 5 in one cycle, and a single owner at 0
    $display("front_hub_tb: same token at two sources");
    clear_counts();
    for (int source = 0; source < 8; source++) begin
      token[source] = 16'd0;
      masks[source] = 8'h00;
    end
    token[0] = 16'd7;
    masks[0] = 8'h10;
    token[2] = 16'd9;
    masks[2] = 8'h05;
    token[5] = 16'd9;
    masks[5] = 8'h05;
    offer(8'b0010_0101, token, masks);
    drain(50);
    expect_count("admits at source 0", admits[0], 1);
    expect_count("admits at source 2", admits[2], 1);
    expect_count("duplicates at source 5", dups[5], 1);
    expect_count("admits at source 5", admits[5], 0);
    expect_count("grants of source 2 at raster 0", grants_seen[2][0], 1);
    expect_count("grants of source 2 at raster 2", grants_seen[2][2], 1);
    expect_count("grants of source 5", grants_seen[5].sum(), 0);
    expect_count("skips of source 2", int'(skips_seen[2]), corrupt != 0 ? 8'h05 : 8'hFA);
    expect_count("skips of source 5", int'(skips_seen[5]), 0);
    expect_count("frees at source 5", frees[5], 1);
    expect_count("frees at source 2", frees[2], 1);

    // The same token again later is a duplicate from the slot map
    $display("front_hub_tb: token already admitted");
    clear_counts();
    token[3] = 16'd9;
    masks[3] = 8'h01;
    offer(8'b0000_1000, token, masks);
    drain(50);
    expect_count("duplicates at source 3", dups[3], 1);
    expect_count("skips of source 3", int'(skips_seen[3]), 0);

    // Once the base has passed it, the same token is late
    $display("front_hub_tb: late token");
    clear_counts();
    @(negedge clk);
    window_base = 16'd10;
    window_limit = 16'd138;
    repeat (2) @(negedge clk);
    offer(8'b0000_1000, token, masks);
    drain(50);
    expect_count("late drops at source 3", lates[3], 1);
    expect_count("duplicates at source 3", dups[3], 0);

    // Slot 9 has been cleared as the base passed, so token 137 is admitted
    $display("front_hub_tb: slot reused one window later");
    clear_counts();
    token[4] = 16'd137;
    masks[4] = 8'h80;
    offer(8'b0001_0000, token, masks);
    drain(50);
    expect_count("admits at source 4", admits[4], 1);

    // A token past the limit waits until the window reaches it
    $display("front_hub_tb: token ahead of the window");
    clear_counts();
    token[6] = 16'd300;
    masks[6] = 8'h02;
    offer(8'b0100_0000, token, masks);
    repeat (20) @(negedge clk);
    expect_count("decisions while ahead", admits[6] + dups[6] + lates[6], 0);
    window_base = 16'd100;
    window_limit = 16'd201;
    @(negedge clk);
    window_base = 16'd200;
    window_limit = 16'd301;
    drain(50);
    expect_count("admits at source 6", admits[6], 1);

    // No decision for five cycles after a base load
    $display("front_hub_tb: hold after a base load");
    clear_counts();
    token[1] = 16'd250;
    masks[1] = 8'h04;
    @(negedge clk);
    base_load = 1'b1;
    header_valid = 8'b0000_0010;
    header_token[16 +: 16] = token[1];
    @(negedge clk);
    base_load = 1'b0;
    header_valid = '0;
    @(negedge clk);
    mask_valid = 8'b0000_0010;
    mask[8 +: 8] = masks[1];
    @(negedge clk);
    mask_valid = '0;
    @(posedge clk);
    #0.1;
    expect_count("decisions inside the hold", admits[1] + dups[1] + lates[1] + int'(u_dut.decide[1]), 0);
    @(posedge clk);
    #0.1;
    expect_count("decisions at the end of the hold", int'(u_dut.decide[1]), 1);
    drain(50);
    expect_count("admits at source 1", admits[1], 1);

    // Eight single-owner primitives on one raster take turns, two cycles each
    $display("front_hub_tb: round robin on one raster");
    clear_counts();
    for (int source = 0; source < 8; source++) begin
      token[source] = 16'(260 + source);
      masks[source] = 8'h08;
    end
    window_base = 16'd255;
    window_limit = 16'd383;
    offer(8'hFF, token, masks);
    drain(80);
    for (int source = 0; source < 8; source++) begin
      expect_count($sformatf("grants of source %0d at raster 3", source), grants_seen[source][3], 1);
    end

    // Every raster wants one source: one multicast transfer
    $display("front_hub_tb: multicast");
    clear_counts();
    token[7] = 16'd270;
    masks[7] = 8'hFF;
    offer(8'h80, token, masks);
    drain(50);
    for (int raster = 0; raster < 8; raster++) begin
      expect_count($sformatf("grants of source 7 at raster %0d", raster), grants_seen[7][raster], 1);
    end
    expect_count("transfers of source 7", drives[7], 1);

    if (errors == 0) begin
      $display("PASS front_hub_tb");
    end else begin
      $display("FAIL front_hub_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
