// Reset synchronizer

module prx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_meta;
  logic sync_q;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_meta <= 1'b0;
      sync_q    <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q    <= sync_meta;
    end
  end

  logic test_mode_n;

  // Hand the reset to the scan controls in test mode
  // The select is built from kit cells because synthesis otherwise merges
  // the mux into the reset's loads, which leaves the raw reset on thousands
  // of registers even with test_mode at 0.
  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_reset_select (
    .A1(test_mode),
    .A2(rst_n_async),
    .B1(test_mode_n),
    .B2(sync_q),
    .Y(rst_n)
  );

endmodule
