// Ownership test

module prx_own #(
  parameter int MAP_PERIOD = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   header_valid,
  input  logic [319:0] header_box,

  output logic [7:0]   mask_valid,
  output logic [63:0]  mask,

  input  logic         map_write,
  input  logic [4:0]   map_word,
  // Bit 4e+3 of a map word has no storage
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  map_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  map_rdata,

  output logic         idle
);

  localparam int P = MAP_PERIOD;
  localparam int BITS = $clog2(P);
  localparam int ENTRIES = P * P;
  localparam int WORDS = ENTRIES / 8;

  logic [2:0]         map_q [ENTRIES];
  logic [ENTRIES-1:0] owner [8];
  logic [31:0]        read_word [32];

  logic [7:0]         cover_valid_q;
  logic [P-1:0]       cover_x_q [8];
  logic [P-1:0]       cover_y_q [8];

  // Reset value of an entry: (x mod 4) + 4 * (y mod 2)
  function automatic logic [2:0] reset_entry(input int index);
    return 3'((index % P) % 4 + 4 * ((index / P) % 2));
  endfunction

  // Tiles from lo to hi on one axis, folded onto the map period
  function automatic logic [P-1:0] axis_cover(input logic [9:0] lo, input logic [9:0] hi);
    logic [10:0]   span;
    logic [BITS-1:0] first;
    logic [BITS-1:0] last;
    logic [P-1:0]  from_first;
    logic [P-1:0]  to_last;
    span = {1'b0, hi} - {1'b0, lo};
    first = lo[BITS-1:0];
    last = hi[BITS-1:0];
    for (int tile = 0; tile < P; tile++) begin
      from_first[tile] = BITS'(tile) >= first;
      to_last[tile] = BITS'(tile) <= last;
    end
    if (span[10]) begin
      return '0;
    end else if (span[9:0] >= 10'(P - 1)) begin
      return '1;
    end else if (first <= last) begin
      return from_first & to_last;
    end else begin
      return from_first | to_last;
    end
  endfunction

  // Hold the interleave map, one clock gate per register word
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic word_clock;

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    (map_write & (map_word == 5'(word))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    for (genvar field = 0; field < 8; field++) begin : g_field
      logic [2:0] entry_q;

      always_ff @(posedge word_clock) begin
        if (!rst_n) begin
          entry_q <= reset_entry(8 * word + field);
        end else begin
          entry_q <= map_wdata[4*field +: 3];
        end
      end

      assign map_q[8*word+field] = entry_q;
      assign read_word[word][4*field +: 4] = {1'b0, entry_q};
    end
  end

  // Words past the map read 0
  for (genvar word = WORDS; word < 32; word++) begin : g_empty_word
    assign read_word[word] = '0;
  end

  assign map_rdata = read_word[map_word];

  // Decode the owner of every entry once for all sources
  always_comb begin
    for (int raster = 0; raster < 8; raster++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        owner[raster][index] = (map_q[index] == 3'(raster));
      end
    end
  end

  // Stage 1: per-axis coverage of each header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid_q <= '0;
    end else begin
      cover_valid_q <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      cover_x_q[source] <= axis_cover(header_box[40*source +: 10], header_box[40*source+10 +: 10]);
      cover_y_q[source] <= axis_cover(header_box[40*source+20 +: 10], header_box[40*source+30 +: 10]);
    end
  end

  // Stage 2: OR the covered tiles of each raster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= '0;
    end else begin
      mask_valid <= cover_valid_q;
    end
  end

  for (genvar source = 0; source < 8; source++) begin : g_source
    for (genvar raster = 0; raster < 8; raster++) begin : g_raster
      logic [P-1:0] row_hit;

      always_comb begin
        for (int row = 0; row < P; row++) begin
          row_hit[row] = |(cover_x_q[source] & owner[raster][P*row +: P]);
        end
      end

      always_ff @(posedge clk) begin
        mask[8*source+raster] <= |(cover_y_q[source] & row_hit);
      end
    end
  end

  assign idle = ~(|cover_valid_q) & ~(|mask_valid);

endmodule
