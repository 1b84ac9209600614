// BC7 mode 1 endpoint quantizer

module tce_quantize_mode1 (
  input  [47:0] endpoints,
  output [35:0] codes,
  output        pbit
);

  integer i;

  // Round to the nearest even-p-bit level, the lower one on a tie
  function automatic [5:0] nearest;
    input [7:0] value;
    reg   [7:0] rounded;
    begin
      rounded = value + {7'd0, ~value[7]};
      nearest = rounded[7:2];
    end
  endfunction

  // Square the distance to a level, which is never more than two
  function automatic [2:0] error;
    input [7:0] value;
    input [5:0] code;
    input       odd;
    reg   [7:0] level;
    reg   [1:0] distance;
    begin
      level = {code, odd, code[5]};
      distance = (value > level) ? value[1:0] - level[1:0] : level[1:0] - value[1:0];
      error = distance[1] ? 3'd4 : {2'd0, distance[0]};
    end
  endfunction

  reg [5:0] even_code [0:5];
  reg [5:0] odd_code [0:5];
  reg [2:0] even_square [0:5];
  reg [2:0] odd_square [0:5];

  // Quantize for both p-bits, the odd one as the even one two lower
  always @(*) begin
    for (i = 0; i < 6; i = i + 1) begin
      even_code[i] = nearest(endpoints[8 * i +: 8]);
      odd_code[i] = nearest((endpoints[8 * i +: 8] > 8'd2) ? endpoints[8 * i +: 8] - 8'd2 : 8'd0);
      even_square[i] = error(endpoints[8 * i +: 8], nearest(endpoints[8 * i +: 8]), 1'b0);
      odd_square[i] = error(endpoints[8 * i +: 8],
                            nearest((endpoints[8 * i +: 8] > 8'd2) ? endpoints[8 * i +: 8] - 8'd2 : 8'd0), 1'b1);
    end
  end

  // Keep the odd p-bit only when its error is smaller
  reg [4:0]  even_error;
  reg [4:0]  odd_error;
  reg [35:0] chosen;

  always @(*) begin
    even_error = 5'd0;
    odd_error = 5'd0;
    for (i = 0; i < 6; i = i + 1) begin
      even_error = even_error + {2'd0, even_square[i]};
      odd_error = odd_error + {2'd0, odd_square[i]};
    end
    for (i = 0; i < 6; i = i + 1) begin
      chosen[6 * i +: 6] = (odd_error < even_error) ? odd_code[i] : even_code[i];
    end
  end

  assign codes = chosen;
  assign pbit = odd_error < even_error;

endmodule
