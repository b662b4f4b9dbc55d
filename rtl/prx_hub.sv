// Admission and allocation hub

module prx_hub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   header_valid,
  input  logic [127:0] header_token,

  input  logic [7:0]   mask_valid,
  input  logic [63:0]  mask,

  input  logic [15:0]  window_base,
  input  logic [15:0]  window_limit,
  input  logic         base_load,

  output logic [7:0]   drive,
  output logic [23:0]  drive_entry,
  output logic [7:0]   free_entry,

  output logic [63:0]  grant,

  output logic [63:0]  skip_valid,
  output logic [55:0]  skip_slot,

  output logic [7:0]   drop_dup,
  output logic [7:0]   drop_late,

  output logic         idle
);

  localparam int DEPTH = 6;

  // Per-source admission candidates
  logic [15:0]  candidate_token [8];
  logic [7:0]   candidate_mask [8];
  logic [7:0]   candidate_valid;
  logic [7:0]   in_window;
  logic [7:0]   behind;
  logic [7:0]   admitted_before;
  logic [7:0]   admitted_recently;
  logic [7:0]   admit_q;
  logic [7:0]   same_token;
  logic [7:0]   admit;
  logic [7:0]   duplicate;
  logic [7:0]   late;
  logic [7:0]   decide;
  logic [7:0]   source_idle;

  // Window and slot map
  logic [2:0]   holdoff_q;
  logic         holdoff;
  logic [7:0]   base_prev_q;
  logic [127:0] slot_map_q;
  logic [127:0] slot_set;
  logic [127:0] slot_clear;
  logic [127:0] from_prev;
  logic [127:0] from_base;

  // Requests and grants
  logic [7:0]   request [8];
  logic [7:0]   grant_q [8];
  logic [7:0]   grant_next [8];
  logic [7:0]   priority_q [8];
  logic [7:0]   source_busy;
  logic [7:0]   granted [8];

  // Thermometer over the 128 slots: bit j set when j >= value
  function automatic logic [127:0] slots_from(input logic [6:0] value);
    logic [7:0]  above;
    logic [7:0]  equal;
    logic [15:0] low_from;
    for (int high = 0; high < 8; high++) begin
      above[high] = 3'(high) > value[6:4];
      equal[high] = 3'(high) == value[6:4];
    end
    for (int low = 0; low < 16; low++) begin
      low_from[low] = 4'(low) >= value[3:0];
    end
    for (int slot = 0; slot < 128; slot++) begin
      slots_from[slot] = above[slot/16] | (equal[slot/16] & low_from[slot%16]);
    end
  endfunction

  // Lowest set bit
  function automatic logic [7:0] first_set(input logic [7:0] bits);
    for (int index = 0; index < 8; index++) begin
      first_set[index] = bits[index] & ~(|(bits & 8'((1 << index) - 1)));
    end
  endfunction

  // Sources granted in the last cycle are sending beat 1 now
  always_comb begin
    for (int source = 0; source < 8; source++) begin
      for (int raster = 0; raster < 8; raster++) begin
        granted[source][raster] = grant_q[raster][source];
      end
      source_busy[source] = |granted[source];
    end
  end

  // Per-source control queue, admission state and service
  for (genvar source = 0; source < 8; source++) begin : g_source
    logic [15:0] token_q [DEPTH];
    logic [7:0]  mask_q [DEPTH];
    logic [DEPTH-1:0] keep_q;
    logic [2:0]  tail_q;
    logic [2:0]  mask_entry_q;
    logic [2:0]  admit_entry_q;
    logic [2:0]  admit_entry_next;
    logic [2:0]  head_q;
    logic [2:0]  head_next;
    logic [2:0]  occupied_q;
    logic [2:0]  waiting_q;
    logic [2:0]  admitted_q;
    logic        active_q;
    logic [7:0]  request_q;
    logic [7:0]  remaining;
    logic        done;
    logic        load;
    logic        free_q;
    logic        decided_q;
    logic [15:0] token_here;
    logic [7:0]  mask_here;
    logic [7:0]  head_mask;
    logic [15:0] candidate_q;
    logic [8:0]  candidate_high_next_q;
    logic        borrow_base;
    logic        borrow_limit;
    logic [2:0]  waiting_same;
    logic [2:0]  waiting_less;
    logic [2:0]  admitted_same;
    logic [2:0]  admitted_more;
    logic        passed_prev;

    // Step an entry index around the queue
    function automatic logic [2:0] step(input logic [2:0] index);
      return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
    endfunction

    // Token from the source header, mask from ownership two cycles later
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        token_clock;
      logic        mask_clock;
      logic [15:0] token_store;
      logic [7:0]  mask_store;

      prx_clock_gate u_token_gate (
        .clk       (clk),
        .enable    (header_valid[source] & (tail_q == 3'(entry))),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (token_clock)
      );

      prx_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_valid[source] & (mask_entry_q == 3'(entry))),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (mask_clock)
      );

      // Queue contents have no reset, because the counts guard every read
      always_ff @(posedge token_clock) begin
        token_store <= header_token[16*source +: 16];
      end

      always_ff @(posedge mask_clock) begin
        mask_store <= mask[8*source +: 8];
      end

      assign token_q[entry] = token_store;
      assign mask_q[entry] = mask_store;
    end

    // Move the queue pointers and counts, with both outcomes of the late
    // decision formed ahead of it
    assign waiting_same = waiting_q + {2'b00, mask_valid[source]};
    assign waiting_less = waiting_same - 3'd1;
    assign admitted_same = admitted_q - {2'b00, load};
    assign admitted_more = admitted_same + 3'd1;
    assign remaining = request_q & ~granted[source];
    assign done = active_q & (remaining == '0);
    assign load = (~active_q | done) & (admitted_q != '0);
    assign head_next = done ? step(head_q) : head_q;
    assign admit_entry_next = decide[source] ? step(admit_entry_q) : admit_entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q <= '0;
        mask_entry_q <= '0;
        admit_entry_q <= '0;
        head_q <= '0;
        occupied_q <= '0;
        waiting_q <= '0;
        admitted_q <= '0;
        active_q <= 1'b0;
        request_q <= '0;
        free_q <= 1'b0;
      end else begin
        if (header_valid[source]) begin
          tail_q <= step(tail_q);
        end
        if (mask_valid[source]) begin
          mask_entry_q <= step(mask_entry_q);
        end
        admit_entry_q <= admit_entry_next;
        head_q <= head_next;
        occupied_q <= occupied_q + {2'b00, header_valid[source]} - {2'b00, done};
        waiting_q <= decide[source] ? waiting_less : waiting_same;
        admitted_q <= decide[source] ? admitted_more : admitted_same;
        active_q <= load | (active_q & ~done);
        if (load) begin
          request_q <= head_mask;
        end else begin
          request_q <= remaining;
        end
        free_q <= done;
      end
    end

    // Record whether a decided entry was admitted or dropped
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep_q <= '0;
      end else begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (decide[source] && admit_entry_q == 3'(entry)) begin
            keep_q[entry] <= admit[source];
          end
        end
      end
    end

    // Read the candidate and head entries
    always_comb begin
      token_here = '0;
      mask_here = '0;
      head_mask = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (admit_entry_q == 3'(entry)) begin
          token_here = token_q[entry];
          mask_here = mask_q[entry];
        end
        if (head_next == 3'(entry)) begin
          head_mask = mask_q[entry] & {8{keep_q[entry]}};
        end
      end
    end

    always_ff @(posedge clk) begin
      candidate_q <= token_here;
      candidate_high_next_q <= token_here[15:7] + 9'd1;
    end

    // Rest for one cycle after a decision while the register takes the next
    // token, so that the late decision does not steer the register. One
    // decision in two cycles matches the fastest service of a source.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        decided_q <= 1'b0;
      end else begin
        decided_q <= decide[source];
      end
    end

    assign candidate_token[source] = candidate_q;
    assign candidate_mask[source] = mask_here;
    assign candidate_valid[source] = (waiting_q != '0) & ~decided_q & ~holdoff;

    // Test the window against the oldest drain pointer
    // With a window of at most 128, t is inside when bits 15:7 of t - limit
    // are all ones and those of t - base are not. Each such test compares high
    // parts with t or t + 128 from registers, to avoid a 16-bit subtraction.
    assign borrow_base = candidate_q[6:0] < window_base[6:0];
    assign borrow_limit = candidate_q[6:0] < window_limit[6:0];
    assign behind[source] = borrow_base ? (candidate_q[15:7] == window_base[15:7]) : (candidate_high_next_q == window_base[15:7]);
    assign in_window[source] = ~behind[source] & (borrow_limit ? (candidate_q[15:7] == window_limit[15:7]) : (candidate_high_next_q == window_limit[15:7]));

    // Ignore a slot bit that the map clears at the coming edge, because it
    // belongs to the token 128 earlier, which the base has just passed.
    assign passed_prev = 8'(candidate_q[7:0] - base_prev_q) >= 8'd128;
    assign admitted_before[source] = (slot_map_q[candidate_q[6:0]] & ~passed_prev) | admitted_recently[source];

    // Hand the schedule to the source
    assign request[source] = request_q;
    assign drive[source] = source_busy[source];
    assign drive_entry[3*source +: 3] = head_q;
    assign free_entry[source] = free_q;
    assign source_idle[source] = (occupied_q == '0);

    assert property (@(posedge clk) disable iff (!rst_n) occupied_q <= 3'(DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) !(header_valid[source] && occupied_q == 3'(DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n) !(mask_valid[source] && waiting_q + admitted_q + {2'b00, active_q} >= occupied_q));
    assert property (@(posedge clk) disable iff (!rst_n) waiting_q != '0 && !decided_q |-> candidate_q == token_here);
    assert property (@(posedge clk) disable iff (!rst_n) behind[source] == (16'(candidate_q - window_base) >= 16'hff80));
    assert property (@(posedge clk) disable iff (!rst_n) in_window[source] == (16'(candidate_q - window_base) < 16'(window_limit - window_base)));
    assert property (@(posedge clk) disable iff (!rst_n) (|granted[source]) |-> active_q);
  end

  // Compare with the slots admitted in the last cycle, which the map does not
  // hold yet. Two tokens in the window never share a slot.
  always_comb begin
    for (int source = 0; source < 8; source++) begin
      admitted_recently[source] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        admitted_recently[source] = admitted_recently[source] | (admit_q[other] & (skip_slot[7*other +: 7] == candidate_token[source][6:0]));
      end
    end
  end

  // Let the lowest source win when several present one token
  always_comb begin
    for (int source = 0; source < 8; source++) begin
      same_token[source] = 1'b0;
      for (int lower = 0; lower < source; lower++) begin
        same_token[source] = same_token[source] | (candidate_valid[lower] & (candidate_token[lower] == candidate_token[source]));
      end
    end
  end

  // Decide admission
  assign admit = candidate_valid & in_window & ~admitted_before & ~same_token;
  assign duplicate = candidate_valid & in_window & (admitted_before | same_token);
  assign late = candidate_valid & behind;
  assign decide = admit | duplicate | late;

  // Hold decisions for five cycles after a base load: four for the new base
  // to come through the pointer path, one more for the previous base that
  // the slot map compares with
  assign holdoff = base_load | (holdoff_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (base_load) begin
      holdoff_q <= 3'd4;
    end else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 3'd1;
    end
  end

  // Mark the slots admitted in the last cycle and clear those that the
  // oldest pointer has passed
  always_comb begin
    slot_set = '0;
    for (int source = 0; source < 8; source++) begin
      for (int slot = 0; slot < 128; slot++) begin
        slot_set[slot] = slot_set[slot] | (admit_q[source] & (skip_slot[7*source +: 7] == 7'(slot)));
      end
    end
  end

  assign from_prev = slots_from(base_prev_q[6:0]);
  assign from_base = slots_from(window_base[6:0]);
  assign slot_clear = (base_prev_q[6:0] <= window_base[6:0]) ? (from_prev & ~from_base) : (from_prev | ~from_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_prev_q <= '0;
      slot_map_q <= '0;
    end else begin
      base_prev_q <= window_base[7:0];
      slot_map_q <= (slot_map_q & ~slot_clear) | slot_set;
    end
  end

  // Send skip marks and drop reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid <= '0;
      admit_q <= '0;
      drop_dup <= '0;
      drop_late <= '0;
    end else begin
      for (int raster = 0; raster < 8; raster++) begin
        for (int source = 0; source < 8; source++) begin
          skip_valid[8*raster+source] <= admit[source] & ~candidate_mask[source][raster];
        end
      end
      admit_q <= admit;
      drop_dup <= duplicate;
      drop_late <= late;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      skip_slot[7*source +: 7] <= candidate_token[source][6:0];
    end
  end

  // Allocate each raster by round robin
  // A raster granted in the last cycle is taking beat 1 and grants nothing.
  always_comb begin
    for (int raster = 0; raster < 8; raster++) begin
      logic [7:0] eligible;
      logic [7:0] preferred;
      for (int source = 0; source < 8; source++) begin
        eligible[source] = request[source][raster] & ~source_busy[source];
      end
      preferred = eligible & priority_q[raster];
      if (|grant_q[raster]) begin
        grant_next[raster] = '0;
      end else if (|preferred) begin
        grant_next[raster] = first_set(preferred);
      end else begin
        grant_next[raster] = first_set(eligible);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int raster = 0; raster < 8; raster++) begin
        grant_q[raster] <= '0;
        priority_q[raster] <= '0;
      end
    end else begin
      for (int raster = 0; raster < 8; raster++) begin
        grant_q[raster] <= grant_next[raster];
        if (|grant_next[raster]) begin
          for (int source = 0; source < 8; source++) begin
            priority_q[raster][source] <= |(grant_next[raster] & 8'((1 << source) - 1));
          end
        end
      end
    end
  end

  always_comb begin
    for (int raster = 0; raster < 8; raster++) begin
      grant[8*raster +: 8] = grant_q[raster];
    end
  end

  assign idle = &source_idle;

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) !holdoff |-> 8'(window_base[7:0] - base_prev_q) < 8'd128);

  for (genvar raster = 0; raster < 8; raster++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_q[raster]));
  end

endmodule
