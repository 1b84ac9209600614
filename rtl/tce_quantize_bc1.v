// BC1 endpoint quantizer

module tce_quantize_bc1 (
  input  [47:0] endpoints,
  output [31:0] codes
);

  integer e;

  // Round to the nearest 5-bit or 6-bit level, the lower one on a tie
  function automatic [4:0] nearest5;
    input [7:0] value;
    reg   [12:0] scaled;
    begin
      scaled = {value, 5'd0} - {5'd0, value} + 13'd131;
      nearest5 = scaled[12:8];
    end
  endfunction

  function automatic [5:0] nearest6;
    input [7:0] value;
    reg   [13:0] scaled;
    begin
      scaled = {value, 6'd0} - {6'd0, value} + 14'd129;
      nearest6 = scaled[13:8];
    end
  endfunction

  reg [15:0] nearest [0:1];

  always @(*) begin
    for (e = 0; e < 2; e = e + 1) begin
      nearest[e] = {nearest5(endpoints[24 * e +: 8]), nearest6(endpoints[24 * e + 8 +: 8]),
                    nearest5(endpoints[24 * e + 16 +: 8])};
    end
  end

  // Put the larger code first
  assign codes = (nearest[0] < nearest[1]) ? {nearest[0], nearest[1]} : {nearest[1], nearest[0]};

endmodule
