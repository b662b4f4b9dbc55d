// Front-half flow and throughput bench

`timescale 1ns / 1ps

module front_flow_tb;

  localparam int SOURCES = 8;
  localparam int RASTERS = 8;

  logic         gclk = 1'b0;
  logic         rclk = 1'b0;
  logic         grst_n = 1'b0;
  logic         rrst_n = 1'b0;
  logic [15:0]  scan_out;

  logic [7:0]   src_valid;
  logic [7:0]   src_ready;
  logic [127:0] src_data [SOURCES];
  logic [31:0]  src_side [SOURCES];
  logic [7:0]   ras_valid;
  logic [127:0] ras_data [RASTERS];
  logic [31:0]  ras_side [RASTERS];
  logic [7:0]   ras_credit;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  int           cycles = 12000;
  int           warmup = 2000;
  int           seed = 1;
  int           in_order = 0;
  int           multicast = 0;

  always #0.3705 gclk = ~gclk;
  always #5 rclk = ~rclk;

  prx u_dut (
    .gclk       (gclk),
    .grst_n     (grst_n),
    .rclk       (rclk),
    .rrst_n     (rrst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .src0_valid (src_valid[0]), .src0_ready (src_ready[0]), .src0_data (src_data[0]), .src0_side (src_side[0]),
    .src1_valid (src_valid[1]), .src1_ready (src_ready[1]), .src1_data (src_data[1]), .src1_side (src_side[1]),
    .src2_valid (src_valid[2]), .src2_ready (src_ready[2]), .src2_data (src_data[2]), .src2_side (src_side[2]),
    .src3_valid (src_valid[3]), .src3_ready (src_ready[3]), .src3_data (src_data[3]), .src3_side (src_side[3]),
    .src4_valid (src_valid[4]), .src4_ready (src_ready[4]), .src4_data (src_data[4]), .src4_side (src_side[4]),
    .src5_valid (src_valid[5]), .src5_ready (src_ready[5]), .src5_data (src_data[5]), .src5_side (src_side[5]),
    .src6_valid (src_valid[6]), .src6_ready (src_ready[6]), .src6_data (src_data[6]), .src6_side (src_side[6]),
    .src7_valid (src_valid[7]), .src7_ready (src_ready[7]), .src7_data (src_data[7]), .src7_side (src_side[7]),
    .ras0_valid (ras_valid[0]), .ras0_data (ras_data[0]), .ras0_side (ras_side[0]), .ras0_credit (ras_credit[0]),
    .ras1_valid (ras_valid[1]), .ras1_data (ras_data[1]), .ras1_side (ras_side[1]), .ras1_credit (ras_credit[1]),
    .ras2_valid (ras_valid[2]), .ras2_data (ras_data[2]), .ras2_side (ras_side[2]), .ras2_credit (ras_credit[2]),
    .ras3_valid (ras_valid[3]), .ras3_data (ras_data[3]), .ras3_side (ras_side[3]), .ras3_credit (ras_credit[3]),
    .ras4_valid (ras_valid[4]), .ras4_data (ras_data[4]), .ras4_side (ras_side[4]), .ras4_credit (ras_credit[4]),
    .ras5_valid (ras_valid[5]), .ras5_data (ras_data[5]), .ras5_side (ras_side[5]), .ras5_credit (ras_credit[5]),
    .ras6_valid (ras_valid[6]), .ras6_data (ras_data[6]), .ras6_side (ras_side[6]), .ras6_credit (ras_credit[6]),
    .ras7_valid (ras_valid[7]), .ras7_data (ras_data[7]), .ras7_side (ras_side[7]), .ras7_credit (ras_credit[7]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Owners of every token, and what each raster has seen
  logic [7:0]   owners [65536];
  logic [63:0]  header_of [65536];
  int           issued [SOURCES];
  int           last_sent [SOURCES];
  int           next_token;
  int           last_global;
  int           expect_rel [RASTERS];
  int           delivered;
  int           delivered_at_warmup;
  int           errors;
  int           cycle;
  int           pending_rel [SOURCES];
  logic [7:0]   has_pending;
  logic         beat_phase [SOURCES];
  logic         ras_phase [RASTERS];
  int           credits_owed [RASTERS];
  int           copies_sent;
  int           drops_seen;
  logic         enable_prev;
  logic         reg_busy;

  // Run options
  int           base = 0;
  int           window = 128;
  int           total = 0;
  int           copies = 0;
  int           late = 0;
  int           pause [SOURCES];
  bit           was_issued [int];
  int           stall = 0;
  int           slow = -1;
  int           toggle = 0;
  int           corrupt = 0;
  int           debug = 0;

  // Actual token of a relative index
  function automatic logic [15:0] token_of(input int rel);
    return 16'(base + rel);
  endfunction

  // Take the register port
  task automatic lock_port();
    while (reg_busy) @(posedge rclk);
    reg_busy = 1'b1;
  endtask

  // Write one register
  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    lock_port();
    @(posedge rclk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= address;
    reg_wdata <= value;
    do @(posedge rclk); while (!reg_ack);
    reg_req <= 1'b0;
    reg_busy = 1'b0;
  endtask

  // Read one register
  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    lock_port();
    @(posedge rclk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    do @(posedge rclk); while (!reg_ack);
    value = reg_rdata;
    reg_req <= 1'b0;
    reg_busy = 1'b0;
  endtask

  // Attribute word of a token
  function automatic logic [127:0] attributes(input logic [15:0] token);
    return {4{16'hA5C3 ^ token, token}};
  endfunction

  // Build a primitive that belongs to the given rasters on the reset map
  function automatic logic [63:0] make_header(input logic [15:0] token, input logic [7:0] targets);
    logic [9:0] x0;
    logic [9:0] x1;
    logic [9:0] y0;
    logic [9:0] y1;
    int         raster;
    if (targets == 8'h00) begin
      x0 = 10'd5;
      x1 = 10'd4;
      y0 = 10'd0;
      y1 = 10'd0;
    end else begin
      raster = 0;
      for (int index = 7; index >= 0; index--) begin
        if (targets[index]) begin
          raster = index;
        end
      end
      x0 = 10'(raster % 4 + 4 * $urandom_range(0, 200));
      y0 = 10'(raster / 4 + 2 * $urandom_range(0, 400));
      x1 = x0;
      y1 = y0;
      if (targets == 8'hFF) begin
        x1 = x0 + 10'd3;
        y1 = y0 + 10'd1;
      end
    end
    return {8'($urandom_range(0, 255)), token, y1, y0, x1, x0};
  endfunction

  // Pick the owners of a new token
  function automatic logic [7:0] pick_owners();
    int draw;
    if (multicast == 0) begin
      return 8'(1 << $urandom_range(0, 7));
    end
    draw = $urandom_range(0, 9);
    if (draw == 0) begin
      return 8'h00;
    end else if (draw == 1) begin
      return 8'hFF;
    end
    return 8'(1 << $urandom_range(0, 7));
  endfunction

  // Choose the next primitive of a source: its own next token, the next
  // token in order, or now and then a copy of another source's token that
  // keeps the source's tokens increasing
  task automatic new_primitive(input int source);
    int rel;
    int own_next;
    if (in_order != 0) begin
      rel = next_token;
      next_token++;
    end else begin
      own_next = source + 8 * issued[source];
      if (late != 0 && was_issued.exists(own_next - 1) && own_next - 1 > last_sent[source] && $urandom_range(0, 999) < late) begin
        pending_rel[source] = own_next - 1;
        last_sent[source] = own_next - 1;
        has_pending[source] = 1'b1;
        pause[source] = 100;
        copies_sent++;
        return;
      end
      if (copies != 0 && last_global > last_sent[source] && last_global < own_next && $urandom_range(0, 999) < copies) begin
        pending_rel[source] = last_global;
        last_sent[source] = last_global;
        has_pending[source] = 1'b1;
        copies_sent++;
        return;
      end
      rel = own_next;
      issued[source]++;
    end
    if (rel >= total) begin
      has_pending[source] = 1'b0;
      return;
    end
    owners[token_of(rel)] = pick_owners();
    header_of[token_of(rel)] = make_header(token_of(rel), owners[token_of(rel)]);
    pending_rel[source] = rel;
    last_sent[source] = rel;
    last_global = rel;
    was_issued[rel] = 1'b1;
    has_pending[source] = 1'b1;
  endtask

  always @(posedge gclk) begin
    if (grst_n) begin
      cycle <= cycle + 1;
    end
  end

  initial begin
    logic [31:0] value;
    logic [7:0]  accepted;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 12000;
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 2000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("in_order=%d", in_order)) in_order = 0;
    if (!$value$plusargs("multicast=%d", multicast)) multicast = 0;
    if (!$value$plusargs("base=%d", base)) base = 0;
    if (!$value$plusargs("window=%d", window)) window = 128;
    if (!$value$plusargs("total=%d", total)) total = 3 * (warmup + cycles);
    if (!$value$plusargs("copies=%d", copies)) copies = 0;
    if (!$value$plusargs("late=%d", late)) late = 0;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("slow=%d", slow)) slow = -1;
    if (!$value$plusargs("toggle=%d", toggle)) toggle = 0;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    void'($urandom(seed));
    errors = 0;
    delivered = 0;
    next_token = 0;
    last_global = -1;
    copies_sent = 0;
    cycle = 0;
    reg_busy = 1'b0;
    src_valid = '0;
    has_pending = '0;
    for (int source = 0; source < SOURCES; source++) begin
      beat_phase[source] = 1'b0;
      issued[source] = 0;
      last_sent[source] = -1;
      pause[source] = 0;
      src_data[source] = '0;
      src_side[source] = '0;
    end
    for (int raster = 0; raster < RASTERS; raster++) begin
      expect_rel[raster] = 0;
      ras_phase[raster] = 1'b0;
    end

    // Reset, configure, then enable
    repeat (5) @(posedge rclk);
    grst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (3) @(posedge rclk);
    if (base != 0) begin
      write_reg(12'h00C, 32'(base));
    end
    if (window != 128) begin
      write_reg(12'h008, 32'(window));
    end
    write_reg(12'h000, 32'd1);
    $display("front_flow_tb: enabled, seed %0d, in_order %0d, multicast %0d, base %0d, window %0d, total %0d, copies %0d, late %0d, stall %0d, slow %0d, toggle %0d",
      seed, in_order, multicast, base, window, total, copies, late, stall, slow, toggle);

    for (int source = 0; source < SOURCES; source++) begin
      new_primitive(source);
    end
    @(negedge gclk);
    while (has_pending != '0 || beat_phase.or() != 1'b0) begin
      for (int source = 0; source < SOURCES; source++) begin
        src_valid[source] = has_pending[source] && (pause[source] == 0 || beat_phase[source]);
        if (pause[source] > 0) begin
          pause[source]--;
        end
        src_data[source] = beat_phase[source] ? {64'd0, header_of[token_of(pending_rel[source])]} : attributes(token_of(pending_rel[source]));
        src_side[source] = {beat_phase[source], 7'd0, header_of[token_of(pending_rel[source])][63:56], token_of(pending_rel[source])};
      end
      // Ready holds through the cycle, so sample it before the edge
      #0.01;
      accepted = src_ready & src_valid;
      @(posedge gclk);
      #0.01;
      for (int source = 0; source < SOURCES; source++) begin
        if (accepted[source]) begin
          beat_phase[source] = ~beat_phase[source];
          if (!beat_phase[source]) begin
            new_primitive(source);
          end
        end
      end
      @(negedge gclk);
    end
    src_valid = '0;
    $display("front_flow_tb: all %0d tokens sent at cycle %0d, %0d copies", total, cycle, copies_sent);

    // Wait for the block to drain, then check the registers
    toggle = 0;
    write_reg(12'h000, 32'd1);
    value = '0;
    for (int poll = 0; poll < 2000 && value[0] == 1'b0; poll++) begin
      read_reg(12'h004, value);
    end
    if (value[0] != 1'b1) begin
      errors++;
      $display("FAIL STATUS.IDLE stays 0 after the last token");
    end
    for (int raster = 0; raster < RASTERS; raster++) begin
      read_reg(12'(12'h020 + 4 * raster), value);
      if (value[15:0] !== token_of(total)) begin
        errors++;
        $display("FAIL DRAIN_PTR%0d %h, expected %h", raster, value[15:0], token_of(total));
      end
    end
    read_reg(12'h014, value);
    if (drops_seen != copies_sent || ((copies_sent != 0) != (value[1:0] != 2'b00)) || ((copies_sent != 0) != (value[15:8] != 8'd0)) || value[3:2] != 2'b00) begin
      errors++;
      $display("FAIL %0d copies sent, %0d drops seen, ERROR %h", copies_sent, drops_seen, value);
    end
    $display("front_flow_tb: %0d drops of %0d copies, ERROR %h", drops_seen, copies_sent, value);
    if (errors != 0 || delivered == 0) begin
      $display("FAIL front_flow_tb: %0d errors", errors);
    end else begin
      $display("PASS front_flow_tb");
    end
    $finish;
  end

  // Turn ENABLE off and on now and then
  initial begin
    wait (cycle == 500);
    while (toggle != 0) begin
      repeat (toggle) @(posedge gclk);
      if (toggle != 0) begin
        write_reg(12'h000, 32'd0);
        repeat ($urandom_range(5, 60)) @(posedge gclk);
        write_reg(12'h000, 32'd1);
      end
    end
  end

  // Check ready against ENABLE: beat 1 is always taken, beat 0 never while disabled
  always @(posedge gclk) begin
    if (grst_n && cycle > 0) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (beat_phase[source] && !src_ready[source]) begin
          errors++;
          $display("FAIL source %0d drops ready between beat 0 and beat 1", source);
        end
        if (!beat_phase[source] && !enable_prev && src_ready[source]) begin
          errors++;
          $display("FAIL source %0d ready for beat 0 while disabled", source);
        end
      end
    end
    enable_prev <= u_dut.enable;
  end

  // Count drop reports
  always @(posedge gclk) begin
    if (!grst_n) begin
      drops_seen <= 0;
    end else begin
      drops_seen <= drops_seen + $countones(u_dut.drop_dup) + $countones(u_dut.drop_late);
    end
  end

  // Check every raster beat, and return its credit at once or after a stall
  always @(posedge gclk) begin
    for (int raster = 0; raster < RASTERS; raster++) begin
      if (ras_valid[raster]) begin
        int rel;
        rel = expect_rel[raster];
        while (rel < total && owners[token_of(rel)][raster] == 1'b0) begin
          rel++;
        end
        if (rel >= total) begin
          errors++;
          if (errors < 10) $display("FAIL raster %0d beat after the last token", raster);
        end else if (!ras_phase[raster]) begin
          // A corrupt run expects a wrong attribute word at raster 0, to show
          // that the check can fail
          if (ras_data[raster] !== (attributes(token_of(rel)) ^ 128'((corrupt != 0) && (raster == 0)))) begin
            errors++;
            if (errors < 10) $display("FAIL raster %0d attribute beat: expected token %h, got %h", raster, token_of(rel), ras_data[raster]);
          end
        end else begin
          if (ras_data[raster] !== {64'd0, header_of[token_of(rel)]} || ras_side[raster] !== {1'b1, 7'd0, header_of[token_of(rel)][63:56], token_of(rel)}) begin
            errors++;
            if (errors < 10) $display("FAIL raster %0d header beat: expected token %h, got %h", raster, token_of(rel), ras_data[raster]);
          end
          expect_rel[raster] = rel + 1;
          delivered++;
        end
        ras_phase[raster] = ~ras_phase[raster];
        credits_owed[raster]++;
      end
      ras_credit[raster] <= 1'b0;
      if (credits_owed[raster] > 0 && ((slow >= 0 && raster != slow) || $urandom_range(0, 999) >= stall)) begin
        ras_credit[raster] <= 1'b1;
        credits_owed[raster]--;
      end
    end
  end

  // Trace the front half on request
  always @(posedge gclk) begin
    if (debug != 0 && cycle < debug) begin
      $display("%0d ready %b valid %b hdr %b mask %b grant %h skip %h beat %b ras %b base %h drop %b/%b enable %b drain %h",
        cycle, src_ready, src_valid, u_dut.header_valid, u_dut.mask_valid, u_dut.grant, u_dut.skip_valid, u_dut.beat_valid,
        ras_valid, u_dut.window_base, u_dut.drop_dup, u_dut.drop_late, u_dut.enable, u_dut.drain_ptr);
      $display("    candidates %h %h %h %h %h %h %h %h valid %b window %h..%h",
        u_dut.u_hub.candidate_token[0], u_dut.u_hub.candidate_token[1], u_dut.u_hub.candidate_token[2], u_dut.u_hub.candidate_token[3],
        u_dut.u_hub.candidate_token[4], u_dut.u_hub.candidate_token[5], u_dut.u_hub.candidate_token[6], u_dut.u_hub.candidate_token[7],
        u_dut.u_hub.candidate_valid, u_dut.window_base, u_dut.window_limit);
    end
  end

  // Report the steady-state rate
  initial begin
    wait (cycle == warmup);
    delivered_at_warmup = delivered;
    wait (cycle == warmup + cycles);
    $display("FIGURE primitives_per_cycle %0.3f over cycles %0d to %0d", real'(delivered - delivered_at_warmup) / real'(cycles), warmup, warmup + cycles);
  end

  // Give up on a hung run
  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 200000;
    wait (cycle == limit);
    $display("FAIL front_flow_tb: no end after %0d cycles", limit);
    $finish;
  end

endmodule
