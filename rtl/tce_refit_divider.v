// Refit divider

module tce_refit_divider (
  input             clk,
  input             rst_n,
  input             load,
  input      [31:0] numerator,
  input      [21:0] check_divisor,
  input      [21:0] divisor,
  output     [7:0]  quotient
);

  reg [21:0] remainder;
  reg [7:0]  bits;
  reg        negative;
  reg        saturated;
  reg [3:0]  count;

  wire [22:0] shifted = {remainder, bits[7]};
  wire        fits = shifted >= {1'b0, divisor};
  wire [21:0] reduced = shifted[21:0] - divisor;

  // Clamp below zero and at 255, else restore one quotient bit a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (load) begin
      count <= 4'd8;
    end else if (count != 4'd0) begin
      count <= count - 4'd1;
    end
    if (load) begin
      remainder <= numerator[29:8];
      bits <= numerator[7:0];
      negative <= numerator[31];
      saturated <= numerator[30:8] >= {1'b0, check_divisor};
    end else if (count != 4'd0) begin
      if (fits) begin
        remainder <= reduced;
        bits <= {bits[6:0], 1'b1};
      end else begin
        remainder <= shifted[21:0];
        bits <= {bits[6:0], 1'b0};
      end
    end
  end

  assign quotient = negative ? 8'd0 : (saturated ? 8'd255 : bits);

endmodule
