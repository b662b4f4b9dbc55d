// Clock gate

module prx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that a synchronous reset reaches every
  // register behind it, even one whose enable is low at the time.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
