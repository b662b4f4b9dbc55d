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

  // Hand the reset to the scan controls in test mode
  assign rst_n = test_mode ? rst_n_async : sync_q;

endmodule
