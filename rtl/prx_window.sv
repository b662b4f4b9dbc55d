// Window limit

module prx_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] drain_ptr,
  input  logic [7:0]   window_size,
  output logic [15:0]  window_base,
  output logic [15:0]  window_limit,
  output logic [7:0]   window_size_q
);

  logic [127:0] pointer_repeat;
  logic [63:0]  pair_oldest;
  logic [15:0]  oldest [4];
  logic         older_01;
  logic         older_23;
  logic         older_02;
  logic         older_03;
  logic         older_12;
  logic         older_13;
  logic         left_first;
  logic [15:0]  left;
  logic [15:0]  right;
  logic [15:0]  base;

  // Serial-number order: a is older than b when b - a, modulo 2^16, is below 2^15
  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    return 16'(b - a) < 16'h8000;
  endfunction

  // Repeat every drain pointer
  always_ff @(posedge clk) begin
    pointer_repeat <= drain_ptr;
  end

  // Keep the older pointer of each pair
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_oldest[16*pair +: 16] <= older(pointer_repeat[32*pair +: 16], pointer_repeat[32*pair+16 +: 16])
                                    ? pointer_repeat[32*pair +: 16]
                                    : pointer_repeat[32*pair+16 +: 16];
    end
  end

  // Play the final two rounds from all six comparisons at once
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      oldest[pair] = pair_oldest[16*pair +: 16];
    end
  end

  assign older_01 = older(oldest[0], oldest[1]);
  assign older_23 = older(oldest[2], oldest[3]);
  assign older_02 = older(oldest[0], oldest[2]);
  assign older_03 = older(oldest[0], oldest[3]);
  assign older_12 = older(oldest[1], oldest[2]);
  assign older_13 = older(oldest[1], oldest[3]);
  assign left = older_01 ? oldest[0] : oldest[1];
  assign right = older_23 ? oldest[2] : oldest[3];
  assign left_first = older_01 ? (older_23 ? older_02 : older_03) : (older_23 ? older_12 : older_13);
  assign base = left_first ? left : right;

  // Register the base, the limit and the size that goes with them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= '0;
      window_limit <= 16'd128;
      window_size_q <= 8'd128;
    end else begin
      window_base <= base;
      window_limit <= base + {8'd0, window_size};
      window_size_q <= window_size;
    end
  end

endmodule
