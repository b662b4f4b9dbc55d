// Beat crossbar

module prx_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [63:0]   grant,
  input  logic [1023:0] source_data,
  input  logic [55:0]   source_slot,

  output logic [7:0]    beat_valid,
  output logic [7:0]    beat_header,
  output logic [55:0]   beat_slot,
  output logic [1023:0] beat_data,

  output logic          idle
);

  logic [7:0] first_q [8];
  logic [7:0] second_q [8];
  logic [7:0] busy;

  // Delay each grant to the cycles in which the source drives beat 0 and 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int raster = 0; raster < 8; raster++) begin
        first_q[raster] <= '0;
        second_q[raster] <= '0;
      end
      beat_valid <= '0;
      beat_header <= '0;
    end else begin
      for (int raster = 0; raster < 8; raster++) begin
        first_q[raster] <= grant[8*raster +: 8];
        second_q[raster] <= first_q[raster];
        beat_valid[raster] <= busy[raster];
        beat_header[raster] <= |second_q[raster];
      end
    end
  end

  // Select and register one beat per raster
  for (genvar raster = 0; raster < 8; raster++) begin : g_raster
    logic [7:0]   select;
    logic [127:0] data;
    logic [6:0]   slot;
    logic         beat_clock;
    logic [127:0] data_q;
    logic [6:0]   slot_q;

    assign select = first_q[raster] | second_q[raster];
    assign busy[raster] = |select;

    always_comb begin
      data = '0;
      slot = '0;
      for (int source = 0; source < 8; source++) begin
        data = data | ({128{select[source]}} & source_data[128*source +: 128]);
        slot = slot | ({7{select[source]}} & source_slot[7*source +: 7]);
      end
    end

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy[raster]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    // Beat contents have no reset, because they are read only with beat_valid
    always_ff @(posedge beat_clock) begin
      data_q <= data;
      slot_q <= slot;
    end

    assign beat_data[128*raster +: 128] = data_q;
    assign beat_slot[7*raster +: 7] = slot_q;

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select));
    assert property (@(posedge clk) disable iff (!rst_n) !(|first_q[raster] && |second_q[raster]));
  end

  assign idle = ~(|busy) & ~(|beat_valid);

endmodule
