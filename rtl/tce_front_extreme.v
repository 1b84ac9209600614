// Projection extremes

module tce_front_extreme #(
  parameter integer VALUE_BITS = 22,
  parameter integer COLOUR_BITS = 24
) (
  input                          clk,
  input                          update,
  input                          first,
  input                          member,
  input  signed [VALUE_BITS-1:0] value,
  input         [COLOUR_BITS-1:0] colour,
  output reg    [COLOUR_BITS-1:0] low_colour,
  output reg    [COLOUR_BITS-1:0] high_colour
);

  reg                          empty;
  reg signed [VALUE_BITS-1:0]  low_value;
  reg signed [VALUE_BITS-1:0]  high_value;

  // Keep the first texel of the smallest and of the largest value
  wire take = update && member;
  wire take_low = take && (first || empty || value < low_value);
  wire take_high = take && (first || empty || value > high_value);

  always @(posedge clk) begin
    if (update && first) begin
      empty <= !member;
    end else if (take) begin
      empty <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take_low) begin
      low_value <= value;
      low_colour <= colour;
    end
    if (take_high) begin
      high_value <= value;
      high_colour <= colour;
    end
  end

endmodule
