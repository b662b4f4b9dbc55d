// Source port

module prx_src (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  output logic         header_valid,
  output logic [39:0]  header_box,
  output logic [15:0]  header_token,

  input  logic         drive,
  input  logic [2:0]   drive_entry,
  input  logic         free_entry,

  output logic [127:0] beat_data,
  output logic [6:0]   beat_slot,

  output logic         idle
);

  localparam int DEPTH = 6;

  logic         ready_q;
  logic         phase_q;
  logic         accept;
  logic         start;
  logic         phase_next;
  logic [2:0]   used_q;
  logic [2:0]   used_next;
  logic [2:0]   used_kept;
  logic         room_kept;
  logic         room_started;

  logic         ingress_valid_q;
  logic         ingress_header_q;
  logic [127:0] ingress_data_q;
  logic         ingress_clock;

  logic [2:0]   write_entry_q;
  logic [127:0] attr_q [DEPTH];
  logic [63:0]  header_q [DEPTH];

  logic         second_beat_q;
  logic [2:0]   beat_entry_q;
  logic         beat_clock;
  logic [127:0] drive_attr;
  logic [6:0]   drive_slot;
  logic [63:0]  second_header;

  // Count entries from the first beat of a primitive to its release
  assign accept = src_valid & ready_q;
  assign start = accept & ~phase_q;
  assign phase_next = phase_q ^ accept;
  assign used_kept = used_q - {2'b00, free_entry};
  assign used_next = used_kept + {2'b00, start};

  // Take beat 1 of a started primitive, and beat 0 only with room and enable
  // Both outcomes of the late start at the pins are formed ahead of it.
  assign room_kept = enable & (used_kept < 3'(DEPTH));
  assign room_started = enable & (used_kept < 3'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      phase_q <= 1'b0;
      used_q <= '0;
    end else begin
      ready_q <= phase_next | (start ? room_started : room_kept);
      phase_q <= phase_next;
      used_q <= used_next;
    end
  end

  assign src_ready = ready_q & rst_n;

  // Register every beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
      ingress_header_q <= 1'b0;
    end else begin
      ingress_valid_q <= accept;
      ingress_header_q <= phase_q;
    end
  end

  prx_clock_gate u_ingress_gate (
    .clk       (clk),
    .enable    (accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (ingress_clock)
  );

  // Beat data has no reset, because nothing reads it before it is written
  always_ff @(posedge ingress_clock) begin
    ingress_data_q <= src_data;
  end

  // Present the header to ownership and the hub
  assign header_valid = ingress_valid_q & ingress_header_q;
  assign header_box = ingress_data_q[39:0];
  assign header_token = ingress_data_q[55:40];

  // Advance the write entry after each header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q <= '0;
    end else if (header_valid) begin
      write_entry_q <= (write_entry_q == 3'(DEPTH - 1)) ? 3'd0 : write_entry_q + 3'd1;
    end
  end

  // Write the primitive queue
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         attr_clock;
    logic         header_clock;
    logic         selected;
    logic [127:0] attr_store;
    logic [63:0]  header_store;

    assign selected = ingress_valid_q & (write_entry_q == 3'(entry));

    prx_clock_gate u_attr_gate (
      .clk       (clk),
      .enable    (selected & ~ingress_header_q),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (attr_clock)
    );

    prx_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (selected & ingress_header_q),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    always_ff @(posedge attr_clock) begin
      attr_store <= ingress_data_q;
    end

    always_ff @(posedge header_clock) begin
      header_store <= ingress_data_q[63:0];
    end

    assign attr_q[entry] = attr_store;
    assign header_q[entry] = header_store;
  end

  // Follow beat 0 with beat 1 of the same entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
    end else begin
      second_beat_q <= drive;
    end
  end

  always_ff @(posedge clk) begin
    if (drive) begin
      beat_entry_q <= drive_entry;
    end
  end

  // Read the scheduled entry
  always_comb begin
    drive_attr = '0;
    drive_slot = '0;
    second_header = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (drive_entry == 3'(entry)) begin
        drive_attr = attr_q[entry];
        drive_slot = header_q[entry][46:40];
      end
      if (beat_entry_q == 3'(entry)) begin
        second_header = header_q[entry];
      end
    end
  end

  // Drive the scheduled beat toward the crossbar
  prx_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (drive | second_beat_q),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (second_beat_q) begin
      beat_data <= {64'd0, second_header};
    end else begin
      beat_data <= drive_attr;
      beat_slot <= drive_slot;
    end
  end

  assign idle = (used_q == '0);

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) !(drive && second_beat_q));
  assert property (@(posedge clk) disable iff (!rst_n) drive |-> drive_entry < 3'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) free_entry |-> used_q != '0);
  assert property (@(posedge clk) disable iff (!rst_n) used_q <= 3'(DEPTH));

endmodule
