// Register port reset skew testbench

`timescale 1ps / 100fs

// One register port with its reset synchronizers, a requester and a drain
// pointer that resets on gclk edges as the reorder buffer's does
module regs_edge_copy (
  input  logic        gclk,
  input  logic        rclk,
  input  logic        grst_pin_n,
  input  logic        rrst_pin_n,
  input  logic        send,
  input  logic [11:0] addr,
  input  logic [15:0] drain_value,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic         grst_n;
  logic         rrst_n;
  logic         reg_req;
  logic [15:0]  drain3;
  logic [127:0] drain_ptr;
  int           acks = 0;
  int           carries = 0;
  logic [31:0]  ack_data;

  // RTL_BEFORE_MEND runs this bench on the register port as it was before the
  // reset skew fix. That prx_regs has no scan_en port, and its reg_rdata and
  // holding registers are plain rclk flops whose enables the reset changes
  // between edges, so the mixes below take them bit by bit.
  prx_reset_sync u_grst (
    .clk         (gclk),
    .rst_n_async (grst_pin_n),
    .test_mode   (1'b0),
    .rst_n       (grst_n)
  );

  prx_reset_sync u_rrst (
    .clk         (rclk),
    .rst_n_async (rrst_pin_n),
    .test_mode   (1'b0),
    .rst_n       (rrst_n)
  );

  prx_regs u_regs (
    .rclk        (rclk),
    .rrst_n      (rrst_n),
    .gclk        (gclk),
`ifndef RTL_BEFORE_MEND
    .scan_en     (1'b0),
`endif
    .grst_n      (grst_n),
    .reg_req     (reg_req),
    .reg_write   (1'b0),
    .reg_addr    (addr),
    .reg_wdata   (32'h0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .enable      (),
    .window_size (),
    .base_token  (),
    .base_load   (),
    .ras_credits (),
    .map_write   (),
    .map_word    (),
    .map_wdata   (),
    .map_rdata   (32'h0),
    .idle        (1'b1),
    .drain_ptr   (drain_ptr),
    .drop_dup    (8'h0),
    .drop_late   (8'h0)
  );

  // Hold the request until its acknowledge
  always_ff @(posedge rclk or negedge rrst_pin_n) begin
    if (!rrst_pin_n) begin
      reg_req <= 1'b0;
    end else if (send) begin
      reg_req <= 1'b1;
    end else if (reg_ack) begin
      reg_req <= 1'b0;
    end
  end

  // Count acknowledges and keep the data of the last one
  always @(posedge rclk) begin
    if (reg_ack) begin
      acks++;
      ack_data = reg_rdata;
    end
  end

  // Count accesses carried out, as rises of ack
  // ack alone samples grst_n for the handshake, so it decides whether an edge
  // took the access. The carry term of a mixed copy sees the reset of its base
  // copy instead. Sample after the mix, which replaces the outcome of G.
  logic ack_seen = 1'b0;

  always @(posedge gclk) begin
    #100;
    if (u_regs.ack && !ack_seen) begin
      carries++;
    end
    ack_seen = u_regs.ack;
  end

  // Drain pointer 3, cleared at a gclk edge in reset
  always_ff @(posedge gclk) begin
    if (!grst_n) begin
      drain3 <= 16'h0;
    end else begin
      drain3 <= drain_value;
    end
  end

  assign drain_ptr = {64'h0, drain3, 48'h0};

endmodule

module regs_reset_edge_tb;

  localparam logic [11:0] WINDOW_SIZE = 12'h008;
  localparam logic [11:0] DRAIN_PTR3  = 12'h02C;

  localparam logic [31:0] OLD_WORD = 32'd128;
  localparam logic [31:0] NEW_WORD = 32'h0000_3C5A;

  localparam real GCLK_PERIOD = 741.0;
  localparam real RCLK_PERIOD = 10000.0;
  localparam real LEAD = 20.0;
  localparam real LAG = 20.0;

  // Bit masks of the state taken from copy A, the rest from copy B
  localparam int MASKS = 8;
  localparam logic [31:0] MASK [MASKS] = '{
    32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_FFFF, 32'hFFFF_0000,
    32'h0000_00FF, 32'h0000_FF00, 32'h5555_5555, 32'hAAAA_AAAA
  };

  // Select the rclk elements that sample the reset on their own
  // After the fix the latch of u_rdata_gate alone samples the load of
  // reg_rdata, so a mix takes the word whole from A or B, and the holding
  // registers load from req_open, which the reset changes only at an edge.
  // Before it each flop of reg_rdata had the enable done, which req_level
  // drops as soon as rrst_n asserts, and each holding flop had ~req_level.
`ifdef RTL_BEFORE_MEND
  localparam bit RDATA_WHOLE = 1'b0;
  localparam bit HOLD_MIXED = 1'b1;
`else
  localparam bit RDATA_WHOLE = 1'b1;
  localparam bit HOLD_MIXED = 1'b0;
`endif

  // Mixed copies, gclk side by base, source of ack and mask, rclk side by base and mask
  localparam int GMIX = 2 * 2 * MASKS;
  localparam int RMIX = 2 * MASKS;

  logic        gclk = 1'b0;
  logic        rclk = 1'b0;
  logic        grst_common_n = 1'b0;
  logic        rrst_common_n = 1'b0;
  logic        grst_early_n = 1'b0;
  logic        grst_late_n = 1'b0;
  logic        rrst_early_n = 1'b0;
  logic        rrst_late_n = 1'b0;
  logic        send_gside = 1'b0;
  logic        send_rside = 1'b0;
  logic [11:0] addr = WINDOW_SIZE;
  logic [15:0] drain_value = NEW_WORD[15:0];

  int unsigned seed;
  int unsigned phase;
  int          errors = 0;
  int          gside_before = 0;
  int          gside_after = 0;
  int          rside_old = 0;
  int          rside_new = 0;
  logic        rside_watch = 1'b0;
  event        compare_gside;
  event        mix_gside;
  event        check_gside;
  event        compare_rside;
  event        mix_rside;
  event        check_rside;

  task automatic fail(string message);
    $display("FAIL %0t: %s", $realtime, message);
    errors++;
  endtask

  // State without reset, as one vector for comparing copies
  `define GSIDE_STATE(c) {c.u_regs.ack, c.u_regs.response, c.u_regs.u_req_sync.sync_meta, c.u_regs.u_req_sync.sync_q}
  `define HOLD_STATE(c) {c.u_regs.hold_write, c.u_regs.hold_addr, c.u_regs.hold_wdata}
  `define RSIDE_STATE(c) {c.u_regs.reg_rdata, `HOLD_STATE(c)}

  // Clocks, rclk at a random phase
  always #(GCLK_PERIOD / 2) gclk = ~gclk;

  initial begin
    process this_process;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    this_process = process::self();
    this_process.srandom(seed);
    phase = $urandom_range(9999, 0);
    $display("seed %0d, rclk starts at %0d ps", seed, phase);
    #(phase);
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end

  // Copies A and B of each side
  // The reset pin of copy A falls LEAD before the edge, that of copy B LAG after it.
  regs_edge_copy g_a (
    .gclk (gclk), .rclk (rclk), .grst_pin_n (grst_early_n), .rrst_pin_n (rrst_common_n),
    .send (send_gside), .addr (addr), .drain_value (drain_value), .reg_ack (), .reg_rdata ()
  );

  regs_edge_copy g_b (
    .gclk (gclk), .rclk (rclk), .grst_pin_n (grst_late_n), .rrst_pin_n (rrst_common_n),
    .send (send_gside), .addr (addr), .drain_value (drain_value), .reg_ack (), .reg_rdata ()
  );

  regs_edge_copy r_a (
    .gclk (gclk), .rclk (rclk), .grst_pin_n (grst_common_n), .rrst_pin_n (rrst_early_n),
    .send (send_rside), .addr (addr), .drain_value (drain_value), .reg_ack (), .reg_rdata ()
  );

  regs_edge_copy r_b (
    .gclk (gclk), .rclk (rclk), .grst_pin_n (grst_common_n), .rrst_pin_n (rrst_late_n),
    .send (send_rside), .addr (addr), .drain_value (drain_value), .reg_ack (), .reg_rdata ()
  );

  // Mixed copies
  // Zero-delay simulation applies an asynchronous reset to every register at
  // the same instant, so it cannot show a reset that reaches some registers
  // before an edge and others after it. Each mixed copy runs with the reset
  // pin of A or B and, just after the edge, has the registers that sample the
  // reset on their own overwritten from A or B through hierarchical
  // assignments. On gclk these are ack and, before the fix, each bit of
  // response. After the fix response no longer sees grst_n and is the same in
  // A and B, and it is still mixed bit by bit to show that. Registers with a
  // synchronous reset follow the base copy: the next edge in reset clears
  // them, and until then they reach nothing that loads.
  for (genvar k = 0; k < GMIX; k++) begin : g_mix
    localparam bit BASE_A = k / (2 * MASKS) == 0;
    localparam bit ACK_FROM_A = (k / MASKS) % 2 == 0;
    localparam logic [31:0] M = MASK[k % MASKS];

    string name;
    int    acks_at_mix;
    int    carries_before;

    regs_edge_copy copy (
      .gclk (gclk), .rclk (rclk), .grst_pin_n (BASE_A ? grst_early_n : grst_late_n),
      .rrst_pin_n (rrst_common_n), .send (send_gside), .addr (addr),
      .drain_value (drain_value), .reg_ack (), .reg_rdata ()
    );

    initial begin
      name = $sformatf("base %s, ack from %s, response 0x%08h from A", BASE_A ? "A" : "B",
                       ACK_FROM_A ? "A" : "B", M);
      forever begin
        @(compare_gside);
        carries_before = copy.carries;
        if (`GSIDE_STATE(copy) !== `GSIDE_STATE(g_a)) fail($sformatf("gclk side, %s: copy differs from A before G", name));
      end
    end

    initial forever begin
      @(mix_gside);
      copy.u_regs.ack = ACK_FROM_A ? g_a.u_regs.ack : g_b.u_regs.ack;
      copy.u_regs.response = (g_a.u_regs.response & M) | (g_b.u_regs.response & ~M);
      acks_at_mix = copy.acks;
    end

    // Check one acknowledge with whole data, and one access carried out
    initial forever begin
      @(check_gside);
      if (copy.carries != carries_before + 1) begin
        fail($sformatf("gclk side, %s: read carried out %0d times", name, copy.carries - carries_before));
      end
      if (copy.acks != acks_at_mix + 1) begin
        fail($sformatf("gclk side, %s: %0d acknowledges of the read", name, copy.acks - acks_at_mix));
      end else if (copy.ack_data === NEW_WORD) begin
        gside_before++;
      end else if (copy.ack_data === 32'h0) begin
        gside_after++;
      end else begin
        fail($sformatf("gclk side, %s: DRAIN_PTR3 read gave 0x%08h, not 0x%08h or 0",
                       name, copy.ack_data, NEW_WORD));
      end
    end
  end

  for (genvar k = 0; k < RMIX; k++) begin : r_mix
    localparam bit BASE_A = k / MASKS == 0;
    localparam logic [31:0] M = MASK[k % MASKS];
    localparam logic [31:0] RDATA_M = RDATA_WHOLE ? {32{M[0]}} : M;

    string       name;
    logic [31:0] word;
    logic        reported = 1'b0;

    regs_edge_copy copy (
      .gclk (gclk), .rclk (rclk), .grst_pin_n (grst_common_n),
      .rrst_pin_n (BASE_A ? rrst_early_n : rrst_late_n), .send (send_rside), .addr (addr),
      .drain_value (drain_value), .reg_ack (), .reg_rdata ()
    );

    initial begin
      name = $sformatf("base %s, reg_rdata 0x%08h from A", BASE_A ? "A" : "B", RDATA_M);
      forever begin
        @(compare_rside);
        if (`RSIDE_STATE(copy) !== `RSIDE_STATE(r_a)) fail($sformatf("rclk side, %s: copy differs from A before R", name));
      end
    end

    initial forever begin
      @(mix_rside);
      copy.u_regs.reg_rdata = (r_a.u_regs.reg_rdata & RDATA_M) | (r_b.u_regs.reg_rdata & ~RDATA_M);
      if (HOLD_MIXED) begin
        copy.u_regs.hold_write = M[0] ? r_a.u_regs.hold_write : r_b.u_regs.hold_write;
        copy.u_regs.hold_addr = (r_a.u_regs.hold_addr & M[9:0]) | (r_b.u_regs.hold_addr & ~M[9:0]);
        copy.u_regs.hold_wdata = (r_a.u_regs.hold_wdata & M) | (r_b.u_regs.hold_wdata & ~M);
      end
      #0.5;
      word = copy.reg_rdata;
      if (word !== OLD_WORD && word !== NEW_WORD) begin
        fail($sformatf("rclk side, %s: reg_rdata 0x%08h after R, not 0x%08h or 0x%08h",
                       name, word, OLD_WORD, NEW_WORD));
        reported = 1'b1;
      end
    end

    // Check that reg_rdata keeps its word through the reset
    always @(posedge rclk) begin
      #1;
      if (rside_watch && !reported && copy.reg_rdata !== word) begin
        fail($sformatf("rclk side, %s: reg_rdata changed from 0x%08h to 0x%08h in the reset",
                       name, word, copy.reg_rdata));
        reported = 1'b1;
      end
    end

    initial forever begin
      @(check_rside);
      if (!reported && word === OLD_WORD) rside_old++;
      if (!reported && word === NEW_WORD) rside_new++;
    end
  end

  // Check that copy A keeps the old word through the reset
  always @(posedge rclk) begin
    #1;
    if (rside_watch && r_a.u_regs.reg_rdata !== OLD_WORD) begin
      fail($sformatf("rclk side: copy A reg_rdata 0x%08h in the reset, not the old word 0x%08h",
                     r_a.u_regs.reg_rdata, OLD_WORD));
    end
  end

  task automatic rclk_cycles(int count);
    repeat (count) @(posedge rclk);
    #1;
  endtask

  // Start a read in the copies of one side
  task automatic send_read(input logic [11:0] address, input bit gside);
    rclk_cycles(1);
    addr = address;
    if (gside) send_gside = 1'b1;
    else send_rside = 1'b1;
    rclk_cycles(1);
    send_gside = 1'b0;
    send_rside = 1'b0;
  endtask

  // Reset both domains, gclk held until rclk has clocked its reset in
  task automatic reset_all();
    $display("power-up reset");
    rclk_cycles(6);
    grst_common_n = 1'b1;
    rrst_common_n = 1'b1;
    grst_early_n = 1'b1;
    grst_late_n = 1'b1;
    rrst_early_n = 1'b1;
    rrst_late_n = 1'b1;
    rclk_cycles(4);
  endtask

  // Read WINDOW_SIZE in every copy, which loads all registers without reset
  task automatic read_window_size();
    int gside_acks = g_a.acks;
    int rside_acks = r_a.acks;
    $display("read WINDOW_SIZE in every copy");
    fork
      send_read(WINDOW_SIZE, 1'b1);
      send_read(WINDOW_SIZE, 1'b0);
    join
    rclk_cycles(20);
    if (g_a.acks != gside_acks + 1 || g_a.ack_data !== OLD_WORD) fail("WINDOW_SIZE read failed in gclk-side copy A");
    if (r_a.acks != rside_acks + 1 || r_a.ack_data !== OLD_WORD) fail("WINDOW_SIZE read failed in rclk-side copy A");
  endtask

  // gclk side, reset pin falling around edge G that carries out a read
  task automatic test_gside();
    real   edge_time;
    string agree;
    $display("test: gclk reset pin falling %0.0f ps before or %0.0f ps after the edge that carries out a read",
             LEAD, LAG);
    send_read(DRAIN_PTR3, 1'b1);

    // Find G in copy B, which sees no reset before it
    forever begin
      @(posedge gclk);
      #1;
      if (g_b.u_regs.req_sync && !g_b.u_regs.ack) break;
    end
    edge_time = $realtime - 1.0 + GCLK_PERIOD;
    if (`GSIDE_STATE(g_b) !== `GSIDE_STATE(g_a)) fail("gclk side: copies A and B differ before G");
    ->compare_gside;

    // Drop the pins around G
    #(edge_time - LEAD - $realtime);
    grst_early_n = 1'b0;
    #(LEAD + LAG);
    grst_late_n = 1'b0;
    #10.0;
    if (!g_b.u_regs.ack) fail("gclk side: copy B did not carry out the read at G");
    agree = `GSIDE_STATE(g_a) === `GSIDE_STATE(g_b) ? "agree" : "differ";
    $display("  after G: copy A ack %0b response 0x%08h, copy B ack %0b response 0x%08h, registers without reset %s",
             g_a.u_regs.ack, g_a.u_regs.response, g_b.u_regs.ack, g_b.u_regs.response, agree);

    // Mix, hold the reset for six edges, release, and let the reads finish
    ->mix_gside;
    repeat (6) @(posedge gclk);
    #1;
    grst_early_n = 1'b1;
    grst_late_n = 1'b1;
    rclk_cycles(40);
    ->check_gside;
    #1;
    $display("mixed states gclk side %0d: read completed with the value before the reset in %0d, after it in %0d",
             GMIX, gside_before, gside_after);
  endtask

  // rclk side, reset pin falling around edge R at which a read completes
  task automatic test_rside();
    real edge_time;
    int  acks_a;
    $display("test: rclk reset pin falling %0.0f ps before or %0.0f ps after the edge that completes a read",
             LEAD, LAG);
    send_read(DRAIN_PTR3, 1'b0);

    // Find R in copy B
    forever begin
      rclk_cycles(1);
      if (r_b.u_regs.done) break;
    end
    edge_time = $realtime - 1.0 + RCLK_PERIOD;
    if (`RSIDE_STATE(r_b) !== `RSIDE_STATE(r_a)) fail("rclk side: copies A and B differ before R");
    acks_a = r_a.acks;
    ->compare_rside;

    // Drop the pins around R
    #(edge_time - LEAD - $realtime);
    rrst_early_n = 1'b0;
    #(LEAD + LAG);
    rrst_late_n = 1'b0;
    #10.0;
    if (r_b.u_regs.reg_rdata !== NEW_WORD) fail("rclk side: copy B did not complete the read at R");
    $display("  after R: reg_rdata 0x%08h in copy A, 0x%08h in copy B",
             r_a.u_regs.reg_rdata, r_b.u_regs.reg_rdata);
    if (r_a.u_regs.reg_rdata !== OLD_WORD) begin
      fail($sformatf("rclk side: copy A, reset before R, changed reg_rdata to 0x%08h", r_a.u_regs.reg_rdata));
    end
    if (!HOLD_MIXED && `HOLD_STATE(r_a) !== `HOLD_STATE(r_b)) begin
      fail("rclk side: holding registers differ between copies A and B after R");
    end

    // Mix, then watch reg_rdata through the reset and after it
    ->mix_rside;
    #1;
    rside_watch = 1'b1;
    rclk_cycles(4);
    rrst_early_n = 1'b1;
    rrst_late_n = 1'b1;
    rclk_cycles(10);
    rside_watch = 1'b0;
    ->check_rside;
    #1;
    if (r_a.acks != acks_a) fail($sformatf("rclk side: copy A saw %0d reg_ack pulses", r_a.acks - acks_a));
    $display("mixed states rclk side %0d: reg_rdata kept the old word in %0d, the new word in %0d",
             RMIX, rside_old, rside_new);
  endtask

  // Stop a run that hangs
  initial begin
    #2ms;
    $fatal(1, "regs_reset_edge_tb: time-out");
  end

  initial begin
    $timeformat(-12, 1, " ps", 12);
    reset_all();
    read_window_size();
    test_gside();
    test_rside();
    if (errors != 0) begin
      $fatal(1, "regs_reset_edge_tb: %0d errors", errors);
    end
    $display("PASS regs_reset_edge_tb");
    $finish;
  end

endmodule
