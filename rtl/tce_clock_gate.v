// Clock gate

module tce_clock_gate (
  input  clk,
  input  rst_n,
  input  enable,
  input  scan_en,
  output gated_clk
);

  // Keep the clock running in reset so that gated flops see the reset edge
  wire enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
