// Register port unit testbench

`timescale 1ps / 100fs

module regs_port_tb #(
  parameter int MAP_PERIOD = 16
);

  localparam int MAP_WORDS = MAP_PERIOD * MAP_PERIOD / 8;

  localparam logic [11:0] CONTROL     = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] WINDOW_SIZE = 12'h008;
  localparam logic [11:0] BASE_TOKEN  = 12'h00C;
  localparam logic [11:0] RAS_CREDITS = 12'h010;
  localparam logic [11:0] ERROR       = 12'h014;
  localparam logic [11:0] PERIOD      = 12'h018;
  localparam logic [11:0] DRAIN_PTR   = 12'h020;
  localparam logic [11:0] MAP         = 12'h100;

  localparam logic [31:0] DUP_TOKEN   = 32'h1;
  localparam logic [31:0] LATE_TOKEN  = 32'h2;
  localparam logic [31:0] CONFIG_BUSY = 32'h4;
  localparam logic [31:0] BAD_VALUE   = 32'h8;

  logic         gclk = 1'b0;
  logic         rclk = 1'b0;
  logic         grst_port_n = 1'b1;
  logic         rrst_port_n = 1'b1;
  logic         grst_n;
  logic         rrst_n;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = 12'h0;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         enable;
  logic [7:0]   window_size;
  logic [15:0]  base_token;
  logic         base_load;
  logic [5:0]   ras_credits;
  logic         map_write;
  logic [4:0]   map_word;
  logic [31:0]  map_wdata;
  logic [31:0]  map_rdata;
  logic         idle = 1'b1;
  logic [127:0] drain_ptr;
  logic [7:0]   drop_dup = 8'h0;
  logic [7:0]   drop_late = 8'h0;

  int unsigned  seed;
  int unsigned  phase;
  process       this_process;
  int           errors = 0;
  int           accepts = 0;
  int           carries = 0;
  int           acks = 0;
  int           base_loads = 0;
  int           map_writes = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           period_min = 1000;
  int           period_max = 0;
  int           last_cycles = 0;
  logic         ack_last = 1'b0;
  int           rclk_count = 0;
  int           accept_cycle = 0;
  logic         reset_in_access = 1'b0;
  int           latency_histogram [16];
  logic         gclk_ack_last = 1'b0;
  logic         checks_on = 1'b0;

  // Clocks, rclk at a random phase
  // gclk can be stopped low to model a paused clock.
  logic gclk_run = 1'b1;

  always begin
    #370.5;
    if (gclk_run || gclk) begin
      gclk = ~gclk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    this_process = process::self();
    this_process.srandom(seed);
    phase = $urandom_range(9999, 0);
    $display("seed %0d, rclk starts at %0d ps", seed, phase);
    #(phase);
    forever #5000 rclk = ~rclk;
  end

  // Reset synchronizers as at the top
  prx_reset_sync u_grst (
    .clk         (gclk),
    .rst_n_async (grst_port_n),
    .test_mode   (1'b0),
    .rst_n       (grst_n)
  );

  prx_reset_sync u_rrst (
    .clk         (rclk),
    .rst_n_async (rrst_port_n),
    .test_mode   (1'b0),
    .rst_n       (rrst_n)
  );

  prx_regs #(
    .MAP_PERIOD (MAP_PERIOD)
  ) dut (
    .rclk        (rclk),
    .rrst_n      (rrst_n),
    .gclk        (gclk),
    .scan_en     (1'b0),
    .grst_n      (grst_n),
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

  // Drain pointers, a pattern that the tests can move
  logic [15:0] drain_base = 16'hA000;

  for (genvar r = 0; r < 8; r++) begin : g_drain
    assign drain_ptr[16*r +: 16] = drain_base + 16'(r * 16'h0111);
  end

  // Interleave map stand-in
  logic [31:0] map_store [32];

  function automatic logic [31:0] map_reset_word(int word);
    logic [31:0] value = 32'h0;
    for (int e = 0; e < 8; e++) begin
      int entry = 8 * word + e;
      int x = entry % MAP_PERIOD;
      int y = entry / MAP_PERIOD;
      value[4*e +: 4] = 4'((x % 4) + 4 * (y % 2));
    end
    return value;
  endfunction

  assign map_rdata = map_store[map_word];

  always @(posedge gclk) begin
    if (!grst_n) begin
      for (int w = 0; w < 32; w++) begin
        map_store[w] <= w < MAP_WORDS ? map_reset_word(w) : 32'h0;
      end
    end else if (map_write) begin
      map_store[map_word] <= map_wdata & 32'h7777_7777;
    end
  end

  task automatic fail(string message);
    $display("FAIL %0t: %s", $realtime, message);
    errors++;
  endtask

  // Count accesses on both sides
  always @(posedge rclk) begin
    rclk_count++;
    if (dut.accept) begin
      accepts++;
      accept_cycle = rclk_count;
      reset_in_access = !grst_n;
    end
  end

  // Record edges from acceptance to acknowledge, without resets
  always @(posedge rclk) begin
    #0.5;
    if (reg_ack && !reset_in_access && rclk_count - accept_cycle < 16) begin
      latency_histogram[rclk_count - accept_cycle]++;
    end
  end

  always @(negedge grst_n or negedge rrst_n) begin
    reset_in_access = 1'b1;
  end

  always @(posedge gclk) begin
    if (dut.carry) begin
      carries++;
    end
    if (base_load) begin
      base_loads++;
    end
    if (map_write) begin
      map_writes++;
    end
  end

  // Check the acknowledge pulse
  // Sample ahead of the tasks, which act 1 ps after the edge.
  always @(posedge rclk) begin
    #0.5;
    if (reg_ack) begin
      acks++;
      if (ack_last) begin
        fail("reg_ack high for two cycles");
      end
      if (carries != accepts) begin
        fail($sformatf("acknowledge with %0d accepted and %0d carried out", accepts, carries));
      end
    end
    ack_last = reg_ack;
  end

  // Check that no access is carried out twice or during a gclk reset
  always @(posedge gclk) begin
    #1;
    if (carries > accepts) begin
      fail($sformatf("%0d accesses carried out for %0d accepted", carries, accepts));
    end
    if (!grst_n && dut.ack && !gclk_ack_last && checks_on) begin
      fail("acknowledge raised during a gclk reset");
    end
    gclk_ack_last = dut.ack;
  end

  // Check that reg_ack falls with the rclk reset
  always @(negedge rrst_n) begin
    #1;
    if (reg_ack) begin
      fail("reg_ack still high in an rclk reset");
    end
  end

  // Settle the counters after an rclk reset
  // An abandoned access is either carried out while the reset is held or
  // never, so both counts must agree again once the reset has ended.
  always @(posedge rrst_n) begin
    if (carries > accepts) begin
      fail("abandoned access carried out twice");
    end
    accepts = carries;
  end

  task automatic rclk_cycle();
    @(posedge rclk);
    #1;
  endtask

  task automatic gclk_cycles(int count);
    repeat (count) @(posedge gclk);
    #1;
  endtask

  // Run one access and return its read data
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles = 0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      rclk_cycle();
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("no acknowledge for address 0x%03h", addr));
        break;
      end
    end while (!reg_ack);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    if (write && rdata != 32'h0) begin
      fail($sformatf("write to 0x%03h returned 0x%08h", addr, rdata));
    end
    last_cycles = cycles;
    if (cycles < latency_min) latency_min = cycles;
    if (cycles > latency_max) latency_max = cycles;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  task automatic clear_errors();
    write(ERROR, 32'hFFFF_FFFF);
    expect_read(ERROR, 32'h0);
  endtask

  // Reset both domains together, as at power-up
  // Hold gclk in reset until rclk has clocked its own reset in, because
  // req_level comes up at random and only the rclk reset clears it.
  task automatic reset_all();
    grst_port_n = 1'b0;
    rrst_port_n = 1'b0;
    repeat (2) rclk_cycle();
    checks_on = 1'b1;
    repeat (4) rclk_cycle();
    grst_port_n = 1'b1;
    rrst_port_n = 1'b1;
    repeat (4) rclk_cycle();
  endtask

  // Reset values and read-only registers
  task automatic test_reset_values();
    $display("test: reset values");
    expect_read(CONTROL, 32'h0);
    expect_read(STATUS, 32'h1);
    expect_read(WINDOW_SIZE, 32'd128);
    expect_read(BASE_TOKEN, 32'h0);
    expect_read(RAS_CREDITS, 32'd8);
    expect_read(ERROR, 32'h0);
    expect_read(PERIOD, 32'(MAP_PERIOD));
    for (int r = 0; r < 8; r++) begin
      expect_read(DRAIN_PTR + 12'(4 * r), 32'hA000 + 32'(r * 32'h0111));
    end
    for (int w = 0; w < 32; w++) begin
      expect_read(MAP + 12'(4 * w), w < MAP_WORDS ? map_reset_word(w) : 32'h0);
    end
    idle = 1'b0;
    expect_read(STATUS, 32'h0);
    idle = 1'b1;
    if (enable !== 1'b0 || window_size !== 8'd128 || base_token !== 16'h0 || ras_credits !== 6'd8) begin
      fail("outputs not at reset values");
    end
  endtask

  // Plain writes and read-back
  task automatic test_writes();
    logic [31:0] rdata;
    int loads;
    int maps;
    $display("test: writes and read-back");
    write(CONTROL, 32'hFFFF_FFFF);
    expect_read(CONTROL, 32'h1);
    if (enable !== 1'b1) fail("enable not set");
    write(CONTROL, 32'hFFFF_FFFE);
    expect_read(CONTROL, 32'h0);
    write(WINDOW_SIZE, 32'hFFFF_FF05);
    expect_read(WINDOW_SIZE, 32'd5);
    if (window_size !== 8'd5) fail("window_size output");
    write(WINDOW_SIZE, 32'h0000_0180);
    expect_read(WINDOW_SIZE, 32'd128);
    write(WINDOW_SIZE, 32'd1);
    expect_read(WINDOW_SIZE, 32'd1);
    loads = base_loads;
    write(BASE_TOKEN, 32'hABCD_1234);
    expect_read(BASE_TOKEN, 32'h1234);
    if (base_loads != loads + 1) fail("no base_load pulse");
    if (base_token !== 16'h1234) fail("base_token output");
    write(RAS_CREDITS, 32'd63);
    expect_read(RAS_CREDITS, 32'd63);
    write(RAS_CREDITS, 32'hFFFF_FFC2);
    expect_read(RAS_CREDITS, 32'd2);
    if (ras_credits !== 6'd2) fail("ras_credits output");
    maps = map_writes;
    write(MAP + 12'(4 * (MAP_WORDS - 1)), 32'hFFFF_FFFF);
    expect_read(MAP + 12'(4 * (MAP_WORDS - 1)), 32'h7777_7777);
    write(MAP, 32'h0123_4567);
    expect_read(MAP, 32'h0123_4567);
    if (map_writes != maps + 2) fail("map_write pulses");
    expect_read(ERROR, 32'h0);

    // Read-only, unlisted and out-of-map addresses
    maps = map_writes;
    write(STATUS, 32'h0);
    write(PERIOD, 32'h0);
    write(DRAIN_PTR + 12'h4, 32'h0);
    write(12'h01C, 32'hFFFF_FFFF);
    write(12'h0FC, 32'hFFFF_FFFF);
    write(12'h180, 32'hFFFF_FFFF);
    write(12'hFFC, 32'hFFFF_FFFF);
    write(MAP + 12'(4 * MAP_WORDS), 32'hFFFF_FFFF);
    if (map_writes != maps) fail("map_write outside the map");
    expect_read(STATUS, 32'h1);
    expect_read(PERIOD, 32'(MAP_PERIOD));
    expect_read(DRAIN_PTR + 12'h4, 32'hA111);
    for (int n = 0; n < 4; n++) begin
      drain_base = 16'($urandom());
      for (int r = 0; r < 8; r++) begin
        expect_read(DRAIN_PTR + 12'(4 * r), {16'h0, 16'(drain_base + 16'(r * 16'h0111))});
      end
    end
    drain_base = 16'hA000;
    expect_read(12'h01C, 32'h0);
    expect_read(12'h040, 32'h0);
    expect_read(12'h0FC, 32'h0);
    expect_read(12'h180, 32'h0);
    expect_read(12'h200, 32'h0);
    expect_read(12'h800, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(MAP + 12'(4 * MAP_WORDS), 32'h0);
    expect_read(12'h00B, 32'd1);
    expect_read(CONTROL, 32'h0);
    expect_read(WINDOW_SIZE, 32'd1);
    expect_read(BASE_TOKEN, 32'h1234);
    expect_read(RAS_CREDITS, 32'd2);
    expect_read(ERROR, 32'h0);
    access(1'b1, 12'h008, 32'd64, rdata);
    expect_read(12'h00A, 32'd64);
  endtask

  // Out-of-range values
  task automatic test_bad_values();
    $display("test: out-of-range values");
    write(WINDOW_SIZE, 32'd20);
    write(RAS_CREDITS, 32'd12);
    write(WINDOW_SIZE, 32'd0);
    expect_read(ERROR, BAD_VALUE);
    clear_errors();
    write(WINDOW_SIZE, 32'd129);
    expect_read(ERROR, BAD_VALUE);
    clear_errors();
    write(WINDOW_SIZE, 32'd255);
    write(WINDOW_SIZE, 32'h100);
    expect_read(WINDOW_SIZE, 32'd20);
    write(RAS_CREDITS, 32'd1);
    write(RAS_CREDITS, 32'h40);
    expect_read(RAS_CREDITS, 32'd12);
    expect_read(ERROR, BAD_VALUE);
    clear_errors();
    write(WINDOW_SIZE, 32'd128);
    expect_read(ERROR, 32'h0);
  endtask

  // Configuration writes while enabled or busy
  task automatic test_config_busy();
    int loads;
    int maps;
    $display("test: configuration writes while enabled or busy");
    write(BASE_TOKEN, 32'h0077);
    write(RAS_CREDITS, 32'd9);
    write(MAP, 32'h0000_0000);
    loads = base_loads;
    maps = map_writes;
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 0) begin
        write(CONTROL, 32'h1);
      end else begin
        write(CONTROL, 32'h0);
        idle = 1'b0;
      end
      write(BASE_TOKEN, 32'h5555);
      expect_read(ERROR, CONFIG_BUSY);
      clear_errors();
      write(RAS_CREDITS, 32'd30);
      expect_read(ERROR, CONFIG_BUSY);
      clear_errors();
      write(MAP, 32'h7777_7777);
      expect_read(ERROR, CONFIG_BUSY);
      clear_errors();
      write(RAS_CREDITS, 32'd1);
      expect_read(ERROR, CONFIG_BUSY | BAD_VALUE);
      clear_errors();
      write(WINDOW_SIZE, 32'd33);
      expect_read(WINDOW_SIZE, 32'd33);
      expect_read(ERROR, 32'h0);
      expect_read(BASE_TOKEN, 32'h0077);
      expect_read(RAS_CREDITS, 32'd9);
      expect_read(MAP, 32'h0);
    end
    if (base_loads != loads) fail("base_load on a dropped write");
    if (map_writes != maps) fail("map_write on a dropped write");
    idle = 1'b1;
    write(BASE_TOKEN, 32'h5555);
    expect_read(BASE_TOKEN, 32'h5555);
    write(WINDOW_SIZE, 32'd128);
    expect_read(ERROR, 32'h0);
  endtask

  // Drop a one-cycle pulse into the gclk cycle that carries out the next ERROR write
  task automatic pulse_on_clear(input logic [7:0] dup, input logic [7:0] late);
    forever begin
      @(negedge gclk);
      if (dut.carry && dut.hit_error && dut.hold_write) begin
        break;
      end
    end
    drop_dup  = dup;
    drop_late = late;
    @(posedge gclk);
    #1;
    drop_dup  = 8'h0;
    drop_late = 8'h0;
  endtask

  // Sticky error bits
  task automatic test_errors();
    $display("test: error bits");
    @(negedge gclk);
    drop_dup = 8'h08;
    @(negedge gclk);
    drop_dup  = 8'h00;
    drop_late = 8'h40;
    @(negedge gclk);
    drop_late = 8'h00;
    expect_read(ERROR, 32'h4803);
    write(ERROR, 32'hFFFF_F7F0);
    expect_read(ERROR, 32'h0803);
    write(ERROR, 32'h0000_0801);
    expect_read(ERROR, 32'h0002);
    clear_errors();

    // Each source on its own
    for (int source = 0; source < 8; source++) begin
      @(negedge gclk);
      drop_dup = 8'(1 << source);
      @(negedge gclk);
      drop_dup = 8'h00;
      expect_read(ERROR, DUP_TOKEN | (32'h100 << source));
      write(ERROR, 32'h100 << source);
      expect_read(ERROR, DUP_TOKEN);
      write(ERROR, DUP_TOKEN);
      @(negedge gclk);
      drop_late = 8'(1 << source);
      @(negedge gclk);
      drop_late = 8'h00;
      expect_read(ERROR, LATE_TOKEN | (32'h100 << source));
      write(ERROR, LATE_TOKEN);
      expect_read(ERROR, 32'h100 << source);
      clear_errors();
    end

    // Event and clear in one cycle
    @(negedge gclk);
    drop_dup  = 8'h01;
    drop_late = 8'h80;
    @(negedge gclk);
    drop_dup  = 8'h00;
    drop_late = 8'h00;
    fork
      write(ERROR, 32'hFFFF_FFFF);
      pulse_on_clear(8'h01, 8'h80);
    join
    expect_read(ERROR, 32'h8103);
    clear_errors();
  endtask

  // gclk reset while the acknowledge of a read crosses back
  task automatic test_gclk_reset_read();
    logic [31:0] rdata;
    $display("test: gclk reset during a read");
    write(WINDOW_SIZE, 32'd5);
    fork
      access(1'b0, WINDOW_SIZE, 32'h0, rdata);
      begin
        @(posedge dut.ack);
        #100;
        grst_port_n = 1'b0;
        gclk_cycles(6);
        grst_port_n = 1'b1;
      end
    join
    if (rdata !== 32'd5) fail($sformatf("read across a gclk reset gave %0d", rdata));
    expect_read(WINDOW_SIZE, 32'd128);
  endtask

  // gclk reset just after a write has been carried out
  task automatic test_gclk_reset_write();
    int acks_start;
    $display("test: gclk reset after a write is carried out");
    write(WINDOW_SIZE, 32'd6);
    acks_start = acks;
    fork
      write(WINDOW_SIZE, 32'd7);
      begin
        @(posedge dut.ack);
        #50;
        grst_port_n = 1'b0;
        gclk_cycles(30);
        grst_port_n = 1'b1;
      end
    join
    rclk_cycle();
    if (acks != acks_start + 1) fail($sformatf("write across a gclk reset acknowledged %0d times", acks - acks_start));
    expect_read(WINDOW_SIZE, 32'd128);
  endtask

  // gclk reset while a request waits
  task automatic test_gclk_reset_wait();
    time release_time;
    time ack_time;
    $display("test: gclk reset while a request waits");
    grst_port_n = 1'b0;
    gclk_cycles(3);
    fork
      begin
        write(CONTROL, 32'h1);
        ack_time = $time;
      end
      begin
        gclk_cycles(200);
        grst_port_n = 1'b1;
        @(posedge grst_n);
        release_time = $time;
      end
    join
    if (ack_time <= release_time) fail("acknowledge during a gclk reset");
    expect_read(CONTROL, 32'h1);
    write(CONTROL, 32'h0);
  endtask

  // rclk reset during a write, then an access in the first cycle after it
  task automatic test_rclk_reset(int delay);
    logic [31:0] rdata;
    logic [31:0] old_size;
    logic [31:0] new_size;
    old_size = 32'd100;
    new_size = 32'(10 + delay);
    write(WINDOW_SIZE, old_size);
    write(RAS_CREDITS, 32'd40);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = WINDOW_SIZE;
    reg_wdata = new_size;
    #(delay * 1000 + 10);
    rrst_port_n = 1'b0;
    #1;
    if (reg_ack) fail("reg_ack after rclk reset");
    reg_req = 1'b0;
    repeat (4) rclk_cycle();
    rrst_port_n = 1'b1;
    @(posedge rrst_n);
    #1;
    access(1'b0, RAS_CREDITS, 32'h0, rdata);
    if (rdata !== 32'd40) fail($sformatf("first read after rclk reset gave %0d", rdata));
    $display("  first access after the rclk reset: reg_ack in cycle %0d after reg_req", last_cycles);
    access(1'b0, WINDOW_SIZE, 32'h0, rdata);
    if (rdata !== old_size && rdata !== new_size) begin
      fail($sformatf("abandoned write left window size %0d", rdata));
    end
    $display("  rclk reset %0d ns after the request: write %s", delay, rdata == new_size ? "took effect" : "dropped");
  endtask

  // rclk reset in the cycle of the acknowledge
  task automatic test_rclk_reset_ack();
    $display("test: rclk reset while reg_ack is high");
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = CONTROL;
    do rclk_cycle(); while (!reg_ack);
    #2000;
    rrst_port_n = 1'b0;
    #1;
    if (reg_ack) fail("reg_ack did not fall with the rclk reset");
    reg_req = 1'b0;
    repeat (4) rclk_cycle();
    rrst_port_n = 1'b1;
    @(posedge rrst_n);
    #1;
    expect_read(CONTROL, 32'h0);
  endtask

  // rclk reset while gclk is stopped with an acknowledge pending
  task automatic test_gclk_stopped();
    logic [31:0] rdata;
    $display("test: rclk reset while gclk is stopped");
    write(WINDOW_SIZE, 32'd77);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = WINDOW_SIZE;
    @(posedge dut.ack);
    gclk_run = 1'b0;
    #10;
    rrst_port_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) rclk_cycle();
    rrst_port_n = 1'b1;
    @(posedge rrst_n);
    #1;
    fork
      access(1'b0, RAS_CREDITS, 32'h0, rdata);
      begin
        repeat (10) rclk_cycle();
        gclk_run = 1'b1;
      end
    join
    if (rdata !== 32'd40) fail($sformatf("first read after the pause gave %0d", rdata));
  endtask

  // rclk reset before the carry, with a new request held through it
  // gclk is stopped after the request has crossed, so the write is still to
  // be carried out when the reset asserts. A requester that is not reset keeps
  // reg_req at 1 with new data. The holding registers must not take it, and
  // the abandoned write is carried out in the reset with its own data.
  task automatic test_rclk_reset_held();
    $display("test: rclk reset with a new request held before the carry");
    write(WINDOW_SIZE, 32'd90);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = WINDOW_SIZE;
    reg_wdata = 32'd50;
    @(posedge dut.req_sync);
    gclk_run = 1'b0;
    rclk_cycle();
    #2000;
    if (dut.ack || dut.ack_sync) fail("held request test: write carried out before the reset");
    rrst_port_n = 1'b0;
    #1;
    reg_wdata = 32'd60;
    repeat (2) rclk_cycle();
    gclk_run = 1'b1;
    repeat (2) rclk_cycle();
    reg_req = 1'b0;
    rclk_cycle();
    rrst_port_n = 1'b1;
    @(posedge rrst_n);
    #1;
    expect_read(WINDOW_SIZE, 32'd50);
  endtask

  // Back-to-back accesses with reg_req held
  task automatic test_back_to_back();
    int cycles;
    int last;
    int count;
    $display("test: back-to-back accesses");
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = RAS_CREDITS;
    cycles = 0;
    last = -1;
    count = 0;
    while (count < 40) begin
      rclk_cycle();
      cycles++;
      if (reg_ack) begin
        if (reg_rdata !== 32'd40) fail("back-to-back read data");
        if (last >= 0) begin
          if (cycles - last < period_min) period_min = cycles - last;
          if (cycles - last > period_max) period_max = cycles - last;
        end
        last = cycles;
        count++;
      end
    end
    reg_req = 1'b0;
    rclk_cycle();
  endtask

  // Random accesses against a shadow of the registers
  task automatic test_random(int count);
    logic [31:0] shadow [8];
    logic [31:0] rdata;
    logic [31:0] value;
    logic [11:0] addr;
    logic        write_op;
    int          index;
    $display("test: %0d random accesses", count);
    clear_errors();
    write(CONTROL, 32'h0);
    write(WINDOW_SIZE, 32'd128);
    write(BASE_TOKEN, 32'h0);
    write(RAS_CREDITS, 32'd8);
    shadow[0] = 32'h0;
    shadow[1] = 32'h1;
    shadow[2] = 32'd128;
    shadow[3] = 32'h0;
    shadow[4] = 32'd8;
    shadow[5] = 32'h0;
    for (int n = 0; n < count; n++) begin
      index    = $urandom_range(5, 0);
      addr     = 12'(4 * index);
      write_op = $urandom_range(1, 0) == 1;
      value    = $urandom();
      if ($urandom_range(3, 0) != 0) begin
        value = value & 32'hFF;
      end
      idle = $urandom_range(3, 0) != 0;
      shadow[1] = {31'h0, idle};
      if (write_op) begin
        case (index)
          0: shadow[0] = {31'h0, value[0]};
          2: begin
            if (value[7:0] == 8'd0 || value[7:0] > 8'd128) shadow[5] |= BAD_VALUE;
            else shadow[2] = {24'h0, value[7:0]};
          end
          3: begin
            if (shadow[0][0] || !idle) shadow[5] |= CONFIG_BUSY;
            else shadow[3] = {16'h0, value[15:0]};
          end
          4: begin
            if (shadow[0][0] || !idle) shadow[5] |= CONFIG_BUSY;
            if (value[5:0] < 6'd2) shadow[5] |= BAD_VALUE;
            if (!shadow[0][0] && idle && value[5:0] >= 6'd2) shadow[4] = {26'h0, value[5:0]};
          end
          5: shadow[5] &= ~(value & 32'h0000_FF0F);
          default: ;
        endcase
        write(addr, value);
      end else begin
        access(1'b0, addr, 32'h0, rdata);
        if (rdata !== shadow[index]) begin
          fail($sformatf("random read 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, shadow[index]));
        end
      end
      if ($urandom_range(3, 0) == 0) begin
        repeat ($urandom_range(3, 0)) rclk_cycle();
      end
    end
    idle = 1'b1;
    write(CONTROL, 32'h0);
  endtask

  // Stop a run that hangs
  initial begin
    #500us;
    $fatal(1, "regs_port_tb: time-out");
  end

  initial begin
    $timeformat(-12, 1, " ps", 12);
    #0.1;
    $display("regs_port_tb: MAP_PERIOD %0d", MAP_PERIOD);
    reset_all();
    test_reset_values();
    test_writes();
    test_bad_values();
    test_config_busy();
    test_errors();
    test_gclk_reset_read();
    test_gclk_reset_write();
    test_gclk_reset_wait();
    $display("test: rclk reset during a write");
    for (int delay = 0; delay < 60; delay += 3) begin
      test_rclk_reset(delay);
    end
    test_rclk_reset_ack();
    test_gclk_stopped();
    test_rclk_reset_held();
    test_back_to_back();
    test_random(400);
    $display("acknowledge latency %0d to %0d rclk cycles from the request cycle, resets included", latency_min, latency_max);
    for (int n = 0; n < 16; n++) begin
      if (latency_histogram[n] != 0) begin
        $display("accept to reg_ack in %0d rclk edges: %0d accesses", n, latency_histogram[n]);
      end
    end
    $display("access period with reg_req held %0d to %0d rclk cycles", period_min, period_max);
    $display("accesses accepted %0d, carried out %0d, acknowledged %0d", accepts, carries, acks);
    if (errors != 0) begin
      $fatal(1, "regs_port_tb: %0d errors", errors);
    end
    $display("PASS regs_port_tb");
    $finish;
  end

endmodule
