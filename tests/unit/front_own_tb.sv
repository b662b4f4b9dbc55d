// Ownership unit bench

`timescale 1ns / 1ps

module front_own_tb #(
  parameter int MAP_PERIOD = 16
);

  localparam int P = MAP_PERIOD;
  localparam int WORDS = P * P / 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   header_valid = '0;
  logic [319:0] header_box = '0;
  logic [7:0]   mask_valid;
  logic [63:0]  mask;
  logic         map_write = 1'b0;
  logic [4:0]   map_word = '0;
  logic [31:0]  map_wdata = '0;
  logic [31:0]  map_rdata;
  logic         idle;

  logic [2:0]   model_map [P*P];
  logic [7:0]   expect_mask [3][8];
  logic [7:0]   expect_valid [3];
  int           errors = 0;
  int           checked = 0;
  int           seed = 1;
  int           cycles = 20000;
  int           corrupt = 0;

  always #0.5 clk = ~clk;

  prx_own #(
    .MAP_PERIOD (MAP_PERIOD)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .header_valid (header_valid),
    .header_box   (header_box),
    .mask_valid   (mask_valid),
    .mask         (mask),
    .map_write    (map_write),
    .map_word     (map_word),
    .map_wdata    (map_wdata),
    .map_rdata    (map_rdata),
    .idle         (idle)
  );

  // Reference: walk every covered tile, up to one period on each axis
  function automatic logic [7:0] model(input logic [9:0] x0, input logic [9:0] x1, input logic [9:0] y0, input logic [9:0] y1);
    logic [7:0] result;
    int         x_last;
    int         y_last;
    result = '0;
    if (x0 > x1 || y0 > y1) begin
      return result;
    end
    x_last = (int'(x1) - int'(x0) >= P) ? int'(x0) + P - 1 : int'(x1);
    y_last = (int'(y1) - int'(y0) >= P) ? int'(y0) + P - 1 : int'(y1);
    for (int y = int'(y0); y <= y_last; y++) begin
      for (int x = int'(x0); x <= x_last; x++) begin
        result[model_map[(y % P) * P + (x % P)]] = 1'b1;
      end
    end
    return result;
  endfunction

  // Random coordinate, biased toward short spans and the 10-bit ends
  function automatic logic [9:0] coordinate();
    case ($urandom_range(0, 5))
      0: return 10'($urandom_range(0, 3));
      1: return 10'($urandom_range(1020, 1023));
      default: return 10'($urandom_range(0, 1023));
    endcase
  endfunction

  function automatic logic [9:0] span_end(input logic [9:0] start);
    int length;
    case ($urandom_range(0, 4))
      0: length = $urandom_range(0, 2 * P + 2);
      1: length = P - 1 + $urandom_range(0, 1);
      2: length = -$urandom_range(1, 3);
      default: length = $urandom_range(0, P);
    endcase
    return 10'(int'(start) + length);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    void'($urandom(seed));
    $display("front_own_tb: MAP_PERIOD %0d, seed %0d", P, seed);
    for (int index = 0; index < P * P; index++) begin
      model_map[index] = 3'((index % P) % 4 + 4 * ((index / P) % 2));
    end

    // A corrupt run gives the model a wrong entry, to show that the check can fail
    if (corrupt != 0) begin
      model_map[P+1] = model_map[P+1] ^ 3'd1;
    end
    for (int stage = 0; stage < 3; stage++) begin
      expect_valid[stage] = '0;
    end
    // Drive reset away from the clock edge, because the gated clocks of the
    // map rise a step after the clock in the simulator
    #0.1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // Read back the reset map, every word including those past the end
    for (int word = 0; word < 32; word++) begin
      logic [31:0] expected;
      expected = '0;
      for (int field = 0; field < 8; field++) begin
        if (word < WORDS) begin
          expected[4*field +: 3] = model_map[8*word+field];
        end
      end
      map_word <= 5'(word);
      @(posedge clk);
      #0.1;
      if (map_rdata !== expected) begin
        errors++;
        $display("FAIL reset map word %0d: %h, expected %h", word, map_rdata, expected);
      end
    end

    // Random headers, with map writes in quiet cycles
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      map_write <= 1'b0;
      header_valid <= '0;
      if (idle && $urandom_range(0, 199) == 0) begin
        logic [4:0] word;
        word = 5'($urandom_range(0, 31));
        map_write <= 1'b1;
        map_word <= word;
        map_wdata <= $urandom();
        if (int'(word) < WORDS) begin
          @(posedge clk);
          #0.1;
          for (int field = 0; field < 8; field++) begin
            model_map[8*word+field] = map_wdata[4*field +: 3];
          end
        end
      end else if ($urandom_range(0, 9) != 0) begin
        for (int source = 0; source < 8; source++) begin
          logic [9:0] x0;
          logic [9:0] y0;
          x0 = coordinate();
          y0 = coordinate();
          header_valid[source] <= ($urandom_range(0, 3) != 0);
          header_box[40*source +: 40] <= {span_end(y0), y0, span_end(x0), x0};
        end
      end
    end
    @(negedge clk);
    header_valid <= '0;
    map_write <= 1'b0;
    repeat (4) @(posedge clk);
    if (!idle) begin
      errors++;
      $display("FAIL idle stays low after the last header");
    end
    $display("front_own_tb: %0d masks checked", checked);
    if (errors == 0 && checked > 0) begin
      $display("PASS front_own_tb");
    end else begin
      $display("FAIL front_own_tb: %0d errors", errors);
    end
    $finish;
  end

  // Predict each mask at the header and compare two cycles later
  always @(posedge clk) begin
    if (rst_n) begin
      for (int source = 0; source < 8; source++) begin
        if (expect_valid[1][source] !== mask_valid[source]) begin
          errors++;
          $display("FAIL source %0d mask_valid %b, expected %b", source, mask_valid[source], expect_valid[1][source]);
        end else if (mask_valid[source]) begin
          checked++;
          if (mask[8*source +: 8] !== expect_mask[1][source]) begin
            errors++;
            if (errors < 20) $display("FAIL source %0d mask %b, expected %b", source, mask[8*source +: 8], expect_mask[1][source]);
          end
        end
      end
      expect_valid[1] = expect_valid[0];
      expect_mask[1] = expect_mask[0];
      expect_valid[0] = header_valid;
      for (int source = 0; source < 8; source++) begin
        expect_mask[0][source] = model(header_box[40*source +: 10], header_box[40*source+10 +: 10],
                                       header_box[40*source+20 +: 10], header_box[40*source+30 +: 10]);
      end
    end
  end

endmodule
