// BC7 mode 6 endpoint quantizer

module tce_quantize_mode6 (
  input  [63:0] endpoints,
  output [55:0] codes,
  output [1:0]  pbits
);

  integer e;
  integer c;

  // Set the p-bit when most channels are odd
  function automatic odd_majority;
    input [3:0] lsbs;
    reg   [2:0] odd;
    begin
      odd = {2'd0, lsbs[0]} + {2'd0, lsbs[1]} + {2'd0, lsbs[2]} + {2'd0, lsbs[3]};
      odd_majority = odd > 3'd2;
    end
  endfunction

  // Drop the p-bit and halve, stopping at zero
  function automatic [6:0] halve;
    input [7:0] value;
    input       pbit;
    begin
      if (pbit && value != 8'd0) begin
        halve = value[7:1] - {6'd0, ~value[0]};
      end else begin
        halve = value[7:1];
      end
    end
  endfunction

  reg [1:0]  pbit;
  reg [55:0] halved;

  always @(*) begin
    for (e = 0; e < 2; e = e + 1) begin
      pbit[e] = odd_majority({endpoints[32 * e + 24], endpoints[32 * e + 16], endpoints[32 * e + 8], endpoints[32 * e]});
      for (c = 0; c < 4; c = c + 1) begin
        halved[28 * e + 7 * c +: 7] = halve(endpoints[32 * e + 8 * c +: 8], odd_majority({endpoints[32 * e + 24], endpoints[32 * e + 16], endpoints[32 * e + 8], endpoints[32 * e]}));
      end
    end
  end

  assign codes = halved;
  assign pbits = pbit;

endmodule
