// BC7 mode select

module tce_mode_select (
  input            clk,
  input  [2:0]     decide,
  input  [21:0]    error,
  input  [3:0]     shape_first,
  input  [3:0]     shape_second,
  output reg [1:0] choice
);

  reg [21:0] best_error;

  // Keep the best candidate so far, taken in the order mode 6, first shape, second shape.
  // Mode 1 wins a tie with mode 6, and the lower shape a tie between the two mode 1 shapes.
  wire second_lower = shape_second < shape_first;
  wire below = error < best_error;
  wire equal = error == best_error;
  wire wins = (choice == 2'd1) ? below || equal : below || (equal && second_lower);

  always @(posedge clk) begin
    if (decide[0]) begin
      choice <= 2'd1;
      best_error <= error;
    end else if ((decide[1] || decide[2]) && wins) begin
      choice <= decide[1] ? 2'd2 : 2'd3;
      best_error <= error;
    end
  end

endmodule
