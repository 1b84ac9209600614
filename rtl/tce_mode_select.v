// BC7 mode select

module tce_mode_select (
  input            clk,
  input  [65:0]    errors,
  input  [3:0]     shape_first,
  input  [3:0]     shape_second,
  output reg [1:0] choice
);

  wire [21:0] mode6_error = errors[0 +: 22];
  wire [21:0] first_error = errors[22 +: 22];
  wire [21:0] second_error = errors[44 +: 22];

  // Order the mode 1 candidates by shape, the first of equal errors wins
  wire        second_lower = shape_second < shape_first;
  wire [1:0]  lower = second_lower ? 2'd3 : 2'd2;
  wire [1:0]  higher = second_lower ? 2'd2 : 2'd3;
  wire [21:0] lower_error = second_lower ? second_error : first_error;
  wire [21:0] higher_error = second_lower ? first_error : second_error;
  wire [1:0]  mode1 = (higher_error < lower_error) ? higher : lower;
  wire [21:0] mode1_error = (higher_error < lower_error) ? higher_error : lower_error;

  always @(posedge clk) begin
    choice <= (mode6_error < mode1_error) ? 2'd1 : mode1;
  end

endmodule
