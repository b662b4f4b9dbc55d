// Reorder buffer unit testbench

module rob_tb;

  localparam int HUB_DELAY = 4;
  localparam int MAX_TOKENS = 65536;
  localparam int STRAY_COUNTS [14] = '{1, 3, 31, 57, 58, 64, 65, 100, 121, 122, 128, 190, 254, 256};

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic         beat_valid;
  logic         beat_header;
  logic [6:0]   beat_slot;
  logic [127:0] beat_data;
  logic [7:0]   skip_valid;
  logic [55:0]  skip_slot;
  logic [15:0]  base_token;
  logic         base_load;
  logic [5:0]   ras_credits;
  logic [15:0]  drain_ptr;
  logic         idle;
  logic         ras_valid;
  logic [127:0] ras_data;
  logic [31:0]  ras_side;
  logic         ras_credit;

  prx_rob dut (.*);

  // Settings of the run
  string   scenario;
  int      seed;
  int      token_count;
  int      owned_percent;
  int      window;
  int      credit_delay_max;
  int      credit_delay_fixed;
  int      admit_percent;
  int      beat_percent;
  int      pool_limit;
  bit      in_order;
  int      hold_source;
  int      hold_end;
  int      hold_period;
  int      errors;
  int      cycle;
  bit      credit_hold;

  // Token stream
  logic [15:0] base;
  bit          decided [MAX_TOKENS];
  bit          owned [MAX_TOKENS];
  logic [127:0] attr_of [MAX_TOKENS];
  logic [63:0] header_of [MAX_TOKENS];
  int          source_next [8];
  int          pool [$];
  int          beat_token;
  bit          beat_second;
  logic [15:0] pointer_seen [HUB_DELAY];
  int          admitted;
  int          counted;

  // Raster side
  int          expect_offset;
  int          received_tokens;
  bit          in_primitive;
  int          current_offset;
  int          credit_due [$];
  int          held_beats;
  int          beats_seen;

  // Reference model of the drain, stepped at every edge
  bit          m_skipped [128];
  bit          m_ready [128];
  logic [15:0] m_pointer;
  logic [7:0]  m_mark_skip_valid;
  logic [55:0] m_mark_skip_slot;
  bit          m_mark_ready_valid;
  logic [6:0]  m_mark_ready_slot;
  bit          m_credit_pulse;
  bit          m_credit_error;
  int          m_outstanding;
  bit          m_read_request;
  bit          m_read_valid;
  bit          m_second_beat;
  bit          m_ras_valid;
  bit          m_idle;
  int          m_started;

  // Inputs applied at the last edge, for the model
  logic [7:0]  a_skip_valid;
  logic [55:0] a_skip_slot;
  bit          a_beat_valid;
  bit          a_beat_header;
  logic [6:0]  a_beat_slot;
  bit          a_base_load;
  logic [15:0] a_base_token;
  bit          a_ras_credit;
  bit          a_rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int offset_of(logic [15:0] token);
    return int'(16'(token - base));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Clear the stream, the raster side and the model
  task automatic clear_stream(logic [15:0] new_base);
    base = new_base;
    for (int index = 0; index < MAX_TOKENS; index++) begin
      decided[index] = 1'b0;
      owned[index] = 1'b0;
    end
    for (int source = 0; source < 8; source++) begin
      source_next[source] = source;
    end
    pool.delete();
    beat_token = -1;
    beat_second = 1'b0;
    for (int index = 0; index < HUB_DELAY; index++) begin
      pointer_seen[index] = new_base;
    end
    admitted = 0;
    counted = 0;
    expect_offset = 0;
    received_tokens = 0;
    in_primitive = 1'b0;
    credit_due.delete();
    held_beats = 0;
  endtask

  task automatic reset_model();
    for (int slot = 0; slot < 128; slot++) begin
      m_skipped[slot] = 1'b0;
      m_ready[slot] = 1'b0;
    end
    m_pointer = '0;
    m_mark_skip_valid = '0;
    m_mark_ready_valid = 1'b0;
    m_credit_pulse = 1'b0;
    m_credit_error = 1'b0;
    m_outstanding = 0;
    m_read_request = 1'b0;
    m_read_valid = 1'b0;
    m_second_beat = 1'b0;
    m_ras_valid = 1'b0;
    m_idle = 1'b1;
  endtask

  // Step the model through one edge with the inputs that the edge sampled
  task automatic step_model();
    int  run;
    bit  start;
    bit  credit_ok;
    bit  set_skip [128];
    bit  set_ready [128];
    if (!a_rst_n) begin
      reset_model();
      return;
    end
    for (int slot = 0; slot < 128; slot++) begin
      set_skip[slot] = 1'b0;
      set_ready[slot] = 1'b0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (m_mark_skip_valid[lane]) begin
        set_skip[m_mark_skip_slot[7*lane +: 7]] = 1'b1;
      end
    end
    if (m_mark_ready_valid) begin
      set_ready[m_mark_ready_slot] = 1'b1;
    end
    m_idle = m_mark_skip_valid == '0 && !m_mark_ready_valid && !m_read_request && !m_read_valid && !m_second_beat
             && !m_ras_valid && a_skip_valid == '0 && !a_beat_valid;
    for (int slot = 0; slot < 128; slot++) begin
      m_idle = m_idle && !m_skipped[slot] && !m_ready[slot];
    end
    run = 0;
    while (run < 8 && m_skipped[7'(m_pointer + 16'(run))]) begin
      run++;
    end
    credit_ok = m_outstanding + 2 <= int'(ras_credits) && !m_credit_error;
    start = run < 8 && m_ready[7'(m_pointer + 16'(run))] && credit_ok && !m_read_request;
    for (int slot = 0; slot < 128; slot++) begin
      m_skipped[slot] = m_skipped[slot] | set_skip[slot];
      m_ready[slot] = m_ready[slot] | set_ready[slot];
    end
    for (int index = 0; index < run + int'(start); index++) begin
      m_skipped[7'(m_pointer + 16'(index))] = 1'b0;
      m_ready[7'(m_pointer + 16'(index))] = 1'b0;
    end
    if (a_base_load) begin
      m_pointer = a_base_token;
    end else begin
      m_pointer = m_pointer + 16'(run) + 16'(start);
    end
    // Stop the port until reset on a credit with no beat outstanding
    if (m_credit_pulse && m_outstanding == 0) begin
      m_credit_error = 1'b1;
    end
    m_outstanding = (m_outstanding - int'(m_credit_pulse) + (start ? 2 : 0)) & 63;
    m_credit_pulse = a_ras_credit;
    m_ras_valid = m_read_valid | m_second_beat;
    m_second_beat = m_read_valid;
    m_read_valid = m_read_request;
    m_read_request = start;
    m_mark_skip_valid = a_skip_valid;
    m_mark_skip_slot = a_skip_slot;
    m_mark_ready_valid = a_beat_valid & a_beat_header;
    m_mark_ready_slot = a_beat_slot;
    m_started += int'(start);
  endtask

  // Compare the design with the model after an edge
  task automatic compare_model();
    if (drain_ptr !== m_pointer) begin
      fail($sformatf("drain_ptr %h, model %h", drain_ptr, m_pointer));
      m_pointer = drain_ptr;
    end
    for (int slot = 0; slot < 128; slot++) begin
      if (dut.slot_skipped[slot] !== m_skipped[slot] || dut.slot_ready[slot] !== m_ready[slot]) begin
        fail($sformatf("slot %0d state %b%b, model %b%b", slot, dut.slot_ready[slot], dut.slot_skipped[slot],
                       m_ready[slot], m_skipped[slot]));
      end
    end
    if (idle !== m_idle) begin
      fail($sformatf("idle %b, model %b", idle, m_idle));
    end
    if (ras_valid !== (m_ras_valid & rst_n)) begin
      fail($sformatf("ras_valid %b, model %b", ras_valid, m_ras_valid));
    end
    if (rst_n && dut.read_request && int'(dut.outstanding) > int'(ras_credits)) begin
      fail($sformatf("started with %0d beats outstanding over %0d credits", dut.outstanding, ras_credits));
    end
  endtask

  // Check the raster port and return credits
  task automatic check_raster();
    if (ras_valid === 1'b1) begin
      beats_seen++;
      held_beats++;
      if (held_beats > int'(ras_credits)) begin
        fail($sformatf("raster holds %0d beats over %0d credits", held_beats, ras_credits));
      end
      credit_due.push_back(cycle + (credit_delay_fixed >= 0 ? credit_delay_fixed
                                    : credit_delay_max > 0 ? $urandom_range(credit_delay_max) : 0));
      if (!in_primitive) begin
        while (expect_offset < token_count && decided[expect_offset] && !owned[expect_offset]) begin
          expect_offset++;
        end
        if (expect_offset >= token_count || !decided[expect_offset]) begin
          fail($sformatf("beat 0 of token %h with none expected", ras_side[15:0]));
        end else begin
          current_offset = expect_offset;
          if (ras_side !== {1'b0, 7'd0, header_of[current_offset][63:40]}) begin
            fail($sformatf("beat 0 side %h, expected token %h", ras_side, 16'(base + 16'(current_offset))));
          end
          if (ras_data !== attr_of[current_offset]) begin
            fail($sformatf("beat 0 data of token %h", 16'(base + 16'(current_offset))));
          end
          expect_offset++;
        end
        in_primitive = 1'b1;
      end else begin
        if (ras_side !== {1'b1, 7'd0, header_of[current_offset][63:40]}) begin
          fail($sformatf("beat 1 side %h of token %h", ras_side, 16'(base + 16'(current_offset))));
        end
        if (ras_data !== {64'd0, header_of[current_offset]}) begin
          fail($sformatf("beat 1 data of token %h", 16'(base + 16'(current_offset))));
        end
        in_primitive = 1'b0;
        received_tokens++;
      end
    end else if (in_primitive && rst_n) begin
      fail("beat 1 did not follow beat 0");
      in_primitive = 1'b0;
    end
    ras_credit = 1'b0;
    if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      ras_credit = 1'b1;
      held_beats--;
    end
  endtask

  // Admit tokens inside the window as the hub would, and drive the beats. A
  // source that is held back lets the others run ahead, so that the drain then
  // meets a burst of marked slots.
  task automatic drive_hub();
    logic [15:0] oldest;
    if (hold_period > 0 && cycle % hold_period == 0) begin
      hold_source = $urandom_range(7);
      hold_end = cycle + $urandom_range(hold_period / 4);
    end
    skip_valid = '0;
    skip_slot = '0;
    beat_valid = 1'b0;
    beat_header = 1'b0;
    oldest = pointer_seen[HUB_DELAY-1];
    for (int turn = 0; turn < 8; turn++) begin
      int source;
      int offset;
      logic [15:0] token;
      source = in_order ? admitted % 8 : turn;
      offset = source_next[source];
      token = base + 16'(offset);
      if (in_order && offset != admitted) begin
        break;
      end
      if (source == hold_source && cycle < hold_end) begin
        continue;
      end
      if (offset < token_count && 16'(token - oldest) < 16'(window) && $urandom_range(99) < admit_percent
          && pool.size() < pool_limit) begin
        decided[offset] = 1'b1;
        owned[offset] = owner(offset);
        attr_of[offset] = {$urandom, $urandom, $urandom, $urandom};
        header_of[offset] = {8'($urandom), token, 8'($urandom), $urandom};
        if (owned[offset]) begin
          pool.push_back(offset);
        end else begin
          skip_valid[source] = 1'b1;
          skip_slot[7*source +: 7] = token[6:0];
        end
        source_next[source] = offset + 8;
        admitted++;
      end
    end
    if (beat_second) begin
      beat_valid = 1'b1;
      beat_header = 1'b1;
      beat_slot = 7'(base + 16'(beat_token));
      beat_data = {64'($urandom), header_of[beat_token]};
      beat_second = 1'b0;
    end else if (pool.size() > 0 && $urandom_range(99) < beat_percent) begin
      int pick;
      pick = in_order ? 0 : $urandom_range(pool.size() - 1);
      beat_token = pool[pick];
      pool.delete(pick);
      beat_valid = 1'b1;
      beat_header = 1'b0;
      beat_slot = 7'(base + 16'(beat_token));
      beat_data = attr_of[beat_token];
      beat_second = 1'b1;
    end else begin
      beat_slot = 7'($urandom);
      beat_data = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int index = HUB_DELAY - 1; index > 0; index--) begin
      pointer_seen[index] = pointer_seen[index-1];
    end
    pointer_seen[0] = drain_ptr;
  endtask

  function automatic bit owner(int offset);
    if (scenario == "skip7") begin
      return offset % 8 == 0;
    end
    if (scenario == "all_skip") begin
      return 1'b0;
    end
    if (scenario == "full_rate" || scenario == "full_rate_late") begin
      return 1'b1;
    end
    return $urandom_range(99) < owned_percent;
  endfunction

  // Record the inputs of the coming edge for the model
  task automatic record_inputs();
    a_skip_valid = skip_valid;
    a_skip_slot = skip_slot;
    a_beat_valid = beat_valid;
    a_beat_header = beat_header;
    a_beat_slot = beat_slot;
    a_base_load = base_load;
    a_base_token = base_token;
    a_ras_credit = ras_credit;
    a_rst_n = rst_n;
  endtask

  // Run one cycle: check what the last edge did, then drive the next
  task automatic tick(bit drive);
    @(negedge clk);
    cycle++;
    step_model();
    compare_model();
    check_raster();
    base_load = 1'b0;
    if (drive) begin
      drive_hub();
    end else begin
      skip_valid = '0;
      beat_valid = 1'b0;
    end
    record_inputs();
  endtask

  task automatic hold_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      ras_credit = $urandom_range(1);
      skip_valid = '0;
      beat_valid = 1'b0;
      step_model();
      if (ras_valid !== 1'b0) begin
        fail("ras_valid high in reset");
      end
      record_inputs();
    end
    rst_n = 1'b1;
    a_rst_n = 1'b0;
    ras_credit = 1'b0;
    record_inputs();
    a_rst_n = 1'b0;
  endtask

  task automatic load_base(logic [15:0] token);
    base_token = token;
    base_load = 1'b1;
    record_inputs();
    tick(1'b0);
    clear_stream(token);
  endtask

  // Run a stream until every token has drained
  task automatic run_stream(int limit);
    int start_cycle;
    start_cycle = cycle;
    while ((admitted < token_count || 16'(drain_ptr - base) != 16'(token_count) || !idle)
           && cycle - start_cycle < limit) begin
      tick(1'b1);
    end
    if (admitted < token_count || 16'(drain_ptr - base) != 16'(token_count)) begin
      fail($sformatf("stream stuck: admitted %0d of %0d, drain at %h", admitted, token_count, drain_ptr));
    end
    if (!idle) begin
      fail("not idle after the stream");
    end
    for (int offset = counted; offset < token_count; offset++) begin
      if (owned[offset]) begin
        received_tokens--;
      end
    end
    counted = token_count;
    if (received_tokens != 0) begin
      fail($sformatf("%0d primitives missing or extra", received_tokens));
    end
  endtask

  // Measure the steady rate of beats and of pointer steps
  task automatic measure(int cycles, real min_beats, real min_steps);
    int beats_before;
    logic [15:0] pointer_before;
    real beat_rate;
    real step_rate;
    repeat (200) tick(1'b1);
    beats_before = beats_seen;
    pointer_before = drain_ptr;
    repeat (cycles) tick(1'b1);
    beat_rate = real'(beats_seen - beats_before) / real'(cycles);
    step_rate = real'(16'(drain_ptr - pointer_before)) / real'(cycles);
    $display("rob_tb: %s rate %.3f beats and %.3f tokens per cycle over %0d cycles", scenario, beat_rate, step_rate,
             cycles);
    if (beat_rate < min_beats) begin
      fail($sformatf("beat rate %.3f below %.3f", beat_rate, min_beats));
    end
    if (step_rate < min_steps) begin
      fail($sformatf("pointer rate %.3f below %.3f", step_rate, min_steps));
    end
  endtask

  // Leave marks in far groups, then reset with those groups' clocks stopped
  task automatic reset_in_traffic();
    int wait_cycles;
    repeat (400) tick(1'b1);
    wait_cycles = 0;
    while (ras_valid !== 1'b1 && wait_cycles < 100) begin
      tick(1'b0);
      wait_cycles++;
    end
    $display("rob_tb: reset with %0d slots marked, ras_valid %b", $countones(dut.slot_skipped | dut.slot_ready),
             ras_valid);
    #1;
    rst_n = 1'b0;
    #1;
    if (ras_valid !== 1'b0) begin
      fail("ras_valid did not fall with the reset");
    end
    hold_reset(3);
    clear_stream(16'd0);
    repeat (2) tick(1'b0);
    if (dut.slot_skipped !== '0 || dut.slot_ready !== '0 || drain_ptr !== 16'd0 || dut.outstanding !== '0) begin
      fail("state left after reset");
    end
  endtask

  // Send stray credits from reset, then offer owned primitives to a stopped port
  task automatic stray_credit_case(int pulses);
    int errors_before;
    int beats_before;
    int beats_stopped;
    int credit_high;
    errors_before = errors;
    ras_credits = 6'd8;
    hold_reset(3);
    clear_stream(16'd0);
    repeat (2) tick(1'b0);

    // Hold ras_credit high with nothing sent
    repeat (pulses) begin
      ras_credit = 1'b1;
      record_inputs();
      tick(1'b0);
    end

    // Offer primitives until the pool is full
    beats_before = beats_seen;
    credit_high = 0;
    owned_percent = 100;
    token_count = 40;
    repeat (300) begin
      tick(1'b1);
      if (dut.credit_ok !== 1'b0) begin
        credit_high++;
      end
    end
    beats_stopped = beats_seen - beats_before;
    if (beats_stopped != 0) begin
      fail($sformatf("port sent %0d beats after %0d stray credits", beats_stopped, pulses));
    end
    if (credit_high != 0) begin
      fail($sformatf("credit check high for %0d cycles after %0d stray credits", credit_high, pulses));
    end

    // Expect normal delivery after the next reset
    hold_reset(3);
    clear_stream(16'd0);
    repeat (2) tick(1'b0);
    if (dut.credit_ok !== 1'b1) begin
      fail($sformatf("credit check low after the reset that followed %0d stray credits", pulses));
    end
    owned_percent = 30;
    token_count = 300;
    run_stream(100000);
    $display("rob_tb: %0d stray credits, %0d beats sent while stopped, credit check high %0d cycles, %0s", pulses,
             beats_stopped, credit_high, errors == errors_before ? "ok" : "FAIL");
  endtask

  // Hold beats, write RAS_CREDITS while idle, then return the credits and send more
  task automatic credits_write_case(int credits_before, int credits_after, int held);
    int errors_before;
    errors_before = errors;
    ras_credits = 6'(credits_before);
    hold_reset(3);
    clear_stream(16'd0);
    repeat (2) tick(1'b0);

    // Send primitives with no credit returned
    credit_hold = 1'b1;
    owned_percent = 100;
    token_count = held / 2;
    run_stream(20000);
    repeat (4) tick(1'b0);
    if (held_beats != held || int'(dut.outstanding) != held || !idle) begin
      fail($sformatf("%0d beats held, %0d outstanding, idle %b before the write, expected %0d held and idle",
                     held_beats, dut.outstanding, idle, held));
    end

    // Write the new limit and let the credit check settle
    ras_credits = 6'(credits_after);
    record_inputs();
    repeat (20) tick(1'b0);
    if (dut.credit_ok !== (held + 2 <= credits_after)) begin
      fail($sformatf("credit check %b with %0d held over %0d credits", dut.credit_ok, held, credits_after));
    end

    // Return the held credits while more primitives arrive
    credit_hold = 1'b0;
    owned_percent = 60;
    credit_delay_max = 4;
    token_count += 300;
    run_stream(100000);
    $display("rob_tb: RAS_CREDITS %0d to %0d with %0d beats held, %0s", credits_before, credits_after, held,
             errors == errors_before ? "ok" : "FAIL");
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    token_count = 4000;
    owned_percent = 30;
    window = 128;
    credit_delay_max = 3;
    credit_delay_fixed = -1;
    void'($value$plusargs("credit_delay=%d", credit_delay_fixed));
    admit_percent = 60;
    beat_percent = 80;
    pool_limit = 12;
    in_order = 1'b0;
    hold_source = 0;
    hold_end = 0;
    hold_period = 400;
    ras_credits = 6'd8;
    credit_hold = 1'b0;
    errors = 0;
    cycle = 0;
    m_started = 0;
    beats_seen = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    base_load = 1'b0;
    base_token = '0;
    ras_credit = 1'b0;
    skip_valid = '0;
    skip_slot = '0;
    beat_valid = 1'b0;
    beat_header = 1'b0;
    beat_slot = '0;
    beat_data = '0;
    clear_stream(16'd0);
    reset_model();
    record_inputs();
    $display("rob_tb: scenario %s, seed %0d", scenario, seed);
    hold_reset(4);

    case (scenario)
      "random": begin
        credit_delay_max = 6;
        run_stream(200000);
      end
      "wrap": begin
        load_base(16'hffc3);
        run_stream(200000);
        load_base(16'h7fe1);
        run_stream(200000);
      end
      "full_rate": begin
        in_order = 1'b1;
        hold_period = 0;
        token_count = 3000;
        credit_delay_max = 0;
        admit_percent = 100;
        beat_percent = 100;
        measure(1000, 0.99, 0.49);
        run_stream(100000);
      end
      "full_rate_late": begin
        token_count = 3000;
        if (credit_delay_fixed < 0) begin
          credit_delay_fixed = 2;
        end
        admit_percent = 100;
        beat_percent = 100;
        in_order = 1'b1;
        hold_period = 0;
        measure(1000, credit_delay_fixed <= 2 ? 0.99 : 0.0, 0.0);
        run_stream(100000);
      end
      "skip7": begin
        in_order = 1'b1;
        hold_period = 0;
        token_count = 12000;
        credit_delay_max = 0;
        admit_percent = 100;
        beat_percent = 100;
        pool_limit = 4;
        measure(1000, 0.99, 3.96);
        run_stream(100000);
      end
      "all_skip": begin
        token_count = 20000;
        admit_percent = 100;
        hold_period = 0;
        hold_end = cycle + 40;
        measure(1000, 0.0, 7.9);
        run_stream(100000);
      end
      "credit_min": begin
        ras_credits = 6'd2;
        credit_delay_max = 8;
        owned_percent = 60;
        run_stream(400000);
      end
      "small_window": begin
        window = 3;
        owned_percent = 50;
        run_stream(400000);
      end
      "reset": begin
        credit_delay_max = 10;
        reset_in_traffic();
        run_stream(200000);
      end
      // Run with assertions off, because the design flags a stray credit itself
      "stray_credit": begin
        foreach (STRAY_COUNTS[index]) begin
          stray_credit_case(STRAY_COUNTS[index]);
        end
      end
      "credits_write": begin
        credits_write_case(12, 20, 12);
        credits_write_case(12, 6, 6);
        credits_write_case(12, 7, 6);
        credits_write_case(12, 20, 2);
        credits_write_case(12, 4, 12);
        credits_write_case(12, 8, 6);
      end
      default: begin
        fail($sformatf("unknown scenario %s", scenario));
      end
    endcase

    $display("rob_tb: %0d primitives started, %0d beats, %0d cycles", m_started, beats_seen, cycle);
    if (errors == 0) begin
      $display("rob_tb: PASS %s", scenario);
    end else begin
      $fatal(1, "rob_tb: FAIL %s with %0d errors", scenario, errors);
    end
    $finish;
  end

endmodule
