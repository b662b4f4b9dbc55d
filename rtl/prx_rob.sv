// Reorder buffer

module prx_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         beat_valid,
  input  logic         beat_header,
  input  logic [6:0]   beat_slot,
  input  logic [127:0] beat_data,
  input  logic [7:0]   skip_valid,
  input  logic [55:0]  skip_slot,
  input  logic [15:0]  base_token,
  input  logic         base_load,
  input  logic [5:0]   ras_credits,
  output logic [15:0]  drain_ptr,
  output logic         idle,
  output logic         ras_valid,
  output logic [127:0] ras_data,
  output logic [31:0]  ras_side,
  input  logic         ras_credit
);

  logic [127:0] slot_skipped;
  logic [127:0] slot_ready;
  logic [127:0] skipped_next;
  logic [127:0] ready_next;
  logic [7:0]   mark_skip_valid;
  logic [55:0]  mark_skip_slot;
  logic         mark_ready_valid;
  logic [6:0]   mark_ready_slot;
  logic [127:0] set_skipped;
  logic [127:0] set_ready;
  logic [127:0] slot_clear;
  logic [15:0]  group_enable;

  logic [15:0]  pointer;
  logic [3:0]   group;
  logic [2:0]   offset;
  logic [3:0]   group_plus1;
  logic [12:0]  pointer_high_plus1;
  logic [15:0]  group_hot;
  logic [15:0]  group_hot_plus1;
  logic [15:0]  group_hot_plus2;
  logic [15:0]  near_skipped;
  logic [15:0]  near_ready;
  logic [15:0]  near_skipped_next;
  logic [15:0]  near_ready_next;
  logic [15:0]  near_skipped_set;
  logic [15:0]  near_ready_set;
  logic [7:0]   fetch_skipped;
  logic [7:0]   fetch_ready;

  logic [7:0]   behind;
  logic [15:0]  in_window;
  logic [15:0]  passable;
  logic [15:0]  run;
  logic [15:0]  stop;
  logic [15:0]  started;
  logic [15:0]  passed;
  logic [3:0]   stop_index;
  logic         start;
  logic         carry;
  logic [2:0]   offset_next;
  logic [7:0]   behind_stop;
  logic [7:0]   behind_after;

  logic         can_start;
  logic         credit_ok;
  logic [5:0]   outstanding;
  logic [5:0]   outstanding_left;
  logic         credit_pulse;
  logic         credit_stray;
  logic         credit_error;

  logic         read_request;
  logic [6:0]   read_slot;
  logic         read_valid;
  logic         second_beat;
  logic         ras_valid_q;
  logic [24:0]  side_q;
  logic         sram_clock;
  logic         output_clock;
  logic [63:0]  attr_lo_word;
  logic [63:0]  attr_hi_word;
  logic [63:0]  header_word;
  logic         empty;

  // Register skip marks and header beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_skip_valid <= '0;
      mark_ready_valid <= 1'b0;
    end else begin
      mark_skip_valid <= skip_valid;
      mark_ready_valid <= beat_valid & beat_header;
    end
  end

  always_ff @(posedge clk) begin
    mark_skip_slot <= skip_slot;
    mark_ready_slot <= beat_slot;
  end

  // Decode the marks into slots
  always_comb begin
    set_skipped = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (mark_skip_valid[lane]) begin
        set_skipped[mark_skip_slot[7*lane +: 7]] = 1'b1;
      end
    end
  end

  always_comb begin
    set_ready = '0;
    set_ready[mark_ready_slot] = mark_ready_valid;
  end

  // Split the drain pointer
  assign drain_ptr = pointer;
  assign group = pointer[6:3];
  assign offset = pointer[2:0];
  assign group_plus1 = group + 4'd1;
  assign pointer_high_plus1 = pointer[15:3] + 13'd1;

  assign group_hot_plus1 = {group_hot[14:0], group_hot[15]};
  assign group_hot_plus2 = {group_hot[13:0], group_hot[15:14]};

  // Select the near groups' new marks and fetch the group after them
  always_comb begin
    near_skipped_set = '0;
    near_ready_set = '0;
    fetch_skipped = '0;
    fetch_ready = '0;
    for (int index = 0; index < 16; index++) begin
      near_skipped_set = near_skipped_set
                         | ({16{group_hot[index]}} & {set_skipped[8*((index+1)%16) +: 8], set_skipped[8*index +: 8]});
      near_ready_set = near_ready_set
                       | ({16{group_hot[index]}} & {set_ready[8*((index+1)%16) +: 8], set_ready[8*index +: 8]});
      fetch_skipped = fetch_skipped
                      | ({8{group_hot_plus2[index]}} & (slot_skipped[8*index +: 8] | set_skipped[8*index +: 8]));
      fetch_ready = fetch_ready
                    | ({8{group_hot_plus2[index]}} & (slot_ready[8*index +: 8] | set_ready[8*index +: 8]));
    end
  end

  // Mask the near window to the eight slots from the pointer
  assign in_window = {behind, ~behind};
  assign passable = {behind & near_skipped[15:8], behind | near_skipped[7:0]};

  // Find the first slot that is not skipped
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      run[index] = &(passable | ~(16'hffff >> (15 - index)));
    end
  end

  assign stop = ~passable & {run[14:0], 1'b1};

  always_comb begin
    stop_index = '0;
    for (int index = 0; index < 16; index++) begin
      stop_index = stop_index | ({4{stop[index]}} & 4'(index));
    end
  end

  // Start the slot at the stop when it is ready and the port has credit
  assign started = stop & near_ready & in_window & {16{can_start}};
  assign start = |started;
  assign passed = (run & in_window) | started;
  assign carry = passed[7];
  assign offset_next = start ? stop_index[2:0] + 3'd1 : stop_index[2:0];

  // Form the next offset's mask before the start is known
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      behind_stop[index] = 1'b0;
      behind_after[index] = 1'b0;
      for (int position = 0; position < 16; position++) begin
        behind_stop[index] = behind_stop[index] | (stop[position] & (position % 8 > index));
        behind_after[index] = behind_after[index] | (stop[position] & ((position + 1) % 8 > index));
      end
    end
  end

  // Advance the pointer with its group and offset decoded alongside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      group_hot <= 16'd1;
      behind <= '0;
    end else if (base_load) begin
      pointer <= base_token;
      group_hot <= 16'd1 << base_token[6:3];
      behind <= ~(8'hff << base_token[2:0]);
    end else begin
      pointer[2:0] <= offset_next;
      pointer[15:3] <= carry ? pointer_high_plus1 : pointer[15:3];
      group_hot <= carry ? group_hot_plus1 : group_hot;
      behind <= start ? behind_after : behind_stop;
    end
  end

  // Clear passed slots and shift the near window by one group on a carry
  always_comb begin
    near_skipped_next = (near_skipped | near_skipped_set) & ~passed;
    near_ready_next = (near_ready | near_ready_set) & ~passed;
    if (carry) begin
      near_skipped_next = {fetch_skipped, near_skipped_next[15:8]};
      near_ready_next = {fetch_ready, near_ready_next[15:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || base_load) begin
      near_skipped <= '0;
      near_ready <= '0;
    end else begin
      near_skipped <= near_skipped_next;
      near_ready <= near_ready_next;
    end
  end

  // Clear the slots that the drain passes, in the pointer's two groups
  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      slot_clear[slot] = (group_hot[slot/8] & passed[slot%8]) | (group_hot_plus1[slot/8] & passed[8+slot%8]);
    end
  end

  assign skipped_next = (slot_skipped | set_skipped) & ~slot_clear;
  assign ready_next = (slot_ready | set_ready) & ~slot_clear;

  // Clock each group of eight slots only when it can change
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      group_enable[index] = group_hot[index] | group_hot_plus1[index]
                            | (|set_skipped[8*index +: 8]) | (|set_ready[8*index +: 8]);
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_group
    logic       group_clock;
    logic [7:0] skipped_q;
    logic [7:0] ready_q;

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[index]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!rst_n) begin
        skipped_q <= '0;
        ready_q <= '0;
      end else begin
        skipped_q <= skipped_next[8*index +: 8];
        ready_q <= ready_next[8*index +: 8];
      end
    end

    assign slot_skipped[8*index +: 8] = skipped_q;
    assign slot_ready[8*index +: 8] = ready_q;
  end

  // Count outstanding beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= ras_credit;
    end
  end

  assign outstanding_left = outstanding - {5'b00000, credit_pulse};
  assign can_start = credit_ok & ~read_request;

  // Stop the port on a credit with no beat outstanding
  // The count has wrapped then, so only grst_n starts the port again.
  assign credit_stray = credit_pulse & (outstanding == '0);

  // Compare against the credit limit a cycle ahead. The compare leaves out this
  // cycle's start, because the cycle after a start cannot start again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit_error <= 1'b0;
      credit_ok <= 1'b1;
    end else begin
      outstanding <= start ? outstanding_left + 6'd2 : outstanding_left;
      credit_error <= credit_error | credit_stray;
      credit_ok <= ({1'b0, outstanding_left} + 7'd2 <= {1'b0, ras_credits}) & ~credit_error;
    end
  end

  // Register the read of the started slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_valid <= 1'b0;
      second_beat <= 1'b0;
      ras_valid_q <= 1'b0;
    end else begin
      read_request <= start;
      read_valid <= read_request;
      second_beat <= read_valid;
      ras_valid_q <= read_valid | second_beat;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= {stop_index[3] ? group_plus1 : group, stop_index[2:0]};
  end

  // Store the slot data
  prx_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (read_request | beat_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (sram_clock)
  );

  prx_sram_128x64 u_attr_lo (
    .clk       (sram_clock),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ren       (read_request),
    .raddr     (read_slot),
    .rdata     (attr_lo_word),
    .wen       (beat_valid & ~beat_header),
    .waddr     (beat_slot),
    .wdata     (beat_data[63:0])
  );

  prx_sram_128x64 u_attr_hi (
    .clk       (sram_clock),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ren       (read_request),
    .raddr     (read_slot),
    .rdata     (attr_hi_word),
    .wen       (beat_valid & ~beat_header),
    .waddr     (beat_slot),
    .wdata     (beat_data[127:64])
  );

  prx_sram_128x64 u_header (
    .clk       (sram_clock),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ren       (read_request),
    .raddr     (read_slot),
    .rdata     (header_word),
    .wen       (beat_valid & beat_header),
    .waddr     (beat_slot),
    .wdata     (beat_data[63:0])
  );

  // Send the attribute beat, then the header beat from the held read data
  prx_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid | second_beat),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    ras_data <= second_beat ? {64'd0, header_word} : {attr_hi_word, attr_lo_word};
    side_q <= {second_beat, header_word[63:40]};
  end

  assign ras_valid = ras_valid_q & rst_n;
  assign ras_side = {side_q[24], 7'd0, side_q[23:0]};

  // Report idle a cycle late, counting the marks and beats that arrive meanwhile
  assign empty = ~(|mark_skip_valid) & ~mark_ready_valid & ~(|slot_skipped) & ~(|slot_ready)
                 & ~read_request & ~read_valid & ~second_beat & ~ras_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= empty & ~(|skip_valid) & ~beat_valid;
    end
  end

  // Check the marks, the credits and the near window
  assert property (@(posedge clk) disable iff (!rst_n) group_hot == 16'd1 << group);
  assert property (@(posedge clk) disable iff (!rst_n) behind == ~(8'hff << offset));
  assert property (@(posedge clk) disable iff (!rst_n) base_load |-> idle && empty);
  assert property (@(posedge clk) disable iff (!rst_n) ((set_skipped | set_ready) & slot_clear) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (set_skipped & set_ready) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    near_skipped == {slot_skipped[{group_plus1, 3'b000} +: 8], slot_skipped[{group, 3'b000} +: 8]});
  assert property (@(posedge clk) disable iff (!rst_n)
    near_ready == {slot_ready[{group_plus1, 3'b000} +: 8], slot_ready[{group, 3'b000} +: 8]});
  assert property (@(posedge clk) disable iff (!rst_n) (stop_index + {3'd0, start} >= 4'd8) == carry);
  assert property (@(posedge clk) disable iff (!rst_n) !(credit_pulse && outstanding == '0));
  // A RAS_CREDITS write changes the compare only from the cycle after it
  assert property (@(posedge clk) disable iff (!rst_n)
    !read_request && $stable(ras_credits)
      |-> credit_ok == (({1'b0, outstanding} + 7'd2 <= {1'b0, ras_credits}) && !credit_error));

endmodule
