// Refit divider

module tce_refit_divider (
  input         clk,
  input         load,
  input  [29:0] numerator,
  input         below_zero,
  input         saturate,
  input  [21:0] divisor,
  output [7:0]  quotient
);

  reg [21:0] remainder;
  reg [7:0]  bits;
  reg        negative;
  reg        saturated;

  wire [22:0] shifted = {remainder, bits[7]};
  wire        fits = shifted >= {1'b0, divisor};
  wire [21:0] reduced = shifted[21:0] - divisor;

  // Restore one quotient bit a cycle from the load on
  always @(posedge clk) begin
    if (load) begin
      remainder <= numerator[29:8];
      bits <= numerator[7:0];
    end else if (fits) begin
      remainder <= reduced;
      bits <= {bits[6:0], 1'b1};
    end else begin
      remainder <= shifted[21:0];
      bits <= {bits[6:0], 1'b0};
    end
  end

  // Hold the clamps for the whole division
  always @(posedge clk) begin
    if (load) begin
      negative <= below_zero;
      saturated <= saturate;
    end
  end

  // Read the quotient exactly eight steps after the load, as it keeps stepping
  assign quotient = negative ? 8'd0 : (saturated ? 8'd255 : bits);

endmodule
