// Block packing

module tce_pack (
  input          format,
  input  [1:0]   choice,
  input  [3:0]   shape_first,
  input  [3:0]   shape_second,
  input  [31:0]  bc1_codes,
  input  [31:0]  bc1_positions,
  input  [55:0]  mode6_codes,
  input  [1:0]   mode6_pbits,
  input  [63:0]  mode6_positions,
  input  [71:0]  first_codes,
  input  [1:0]   first_pbits,
  input  [47:0]  first_positions,
  input  [71:0]  second_codes,
  input  [1:0]   second_pbits,
  input  [47:0]  second_positions,
  output [127:0] block
);

  integer i;
  integer c;
  integer s;

  function automatic [15:0] shape_mask;
    input [3:0] shape;
    begin
      case (shape)
        4'd0:    shape_mask = 16'hCCCC;
        4'd1:    shape_mask = 16'h8888;
        4'd2:    shape_mask = 16'hEEEE;
        4'd3:    shape_mask = 16'hECC8;
        4'd4:    shape_mask = 16'hC880;
        4'd5:    shape_mask = 16'hFEEC;
        4'd6:    shape_mask = 16'hFEC8;
        4'd7:    shape_mask = 16'hEC80;
        4'd8:    shape_mask = 16'hC800;
        4'd9:    shape_mask = 16'hFFEC;
        4'd10:   shape_mask = 16'hFE80;
        4'd11:   shape_mask = 16'hE800;
        4'd12:   shape_mask = 16'hFFE8;
        4'd13:   shape_mask = 16'hFF00;
        4'd14:   shape_mask = 16'hFFF0;
        default: shape_mask = 16'hF000;
      endcase
    end
  endfunction

  // Pack BC1, mapping line positions to index codes
  reg [63:0] bc1_block;

  always @(*) begin
    bc1_block[31:0] = bc1_codes;
    for (i = 0; i < 16; i = i + 1) begin
      case (bc1_positions[2 * i +: 2])
        2'd0:    bc1_block[32 + 2 * i +: 2] = 2'd0;
        2'd1:    bc1_block[32 + 2 * i +: 2] = 2'd2;
        2'd2:    bc1_block[32 + 2 * i +: 2] = 2'd3;
        default: bc1_block[32 + 2 * i +: 2] = 2'd1;
      endcase
    end
  end

  // Pack mode 6, swapping the endpoints when the anchor index is high
  reg [127:0] mode6_block;
  reg         mode6_swap;
  reg [6:0]   mode6_code [0:1][0:3];

  always @(*) begin
    mode6_swap = mode6_positions[3];
    for (c = 0; c < 4; c = c + 1) begin
      mode6_code[0][c] = mode6_swap ? mode6_codes[28 + 7 * c +: 7] : mode6_codes[7 * c +: 7];
      mode6_code[1][c] = mode6_swap ? mode6_codes[7 * c +: 7] : mode6_codes[28 + 7 * c +: 7];
    end
    mode6_block[6:0] = 7'b1000000;
    for (c = 0; c < 4; c = c + 1) begin
      mode6_block[7 + 14 * c +: 7] = mode6_code[0][c];
      mode6_block[14 + 14 * c +: 7] = mode6_code[1][c];
    end
    mode6_block[63] = mode6_swap ? mode6_pbits[1] : mode6_pbits[0];
    mode6_block[64] = mode6_swap ? mode6_pbits[0] : mode6_pbits[1];
    mode6_block[67:65] = mode6_positions[2:0] ^ {3{mode6_swap}};
    for (i = 1; i < 16; i = i + 1) begin
      mode6_block[64 + 4 * i +: 4] = mode6_positions[4 * i +: 4] ^ {4{mode6_swap}};
    end
  end

  // Pack mode 1, swapping each subset whose anchor index is high
  wire        second_chosen = choice == 2'd3;
  wire [3:0]  shape = second_chosen ? shape_second : shape_first;
  wire [71:0] codes = second_chosen ? second_codes : first_codes;
  wire [1:0]  pbits = second_chosen ? second_pbits : first_pbits;
  wire [47:0] positions = second_chosen ? second_positions : first_positions;
  wire [15:0] mask = shape_mask(shape);

  reg [127:0] mode1_block;
  reg [1:0]   mode1_swap;
  reg [5:0]   mode1_code [0:1][0:1][0:2];
  reg [2:0]   mode1_index [0:15];

  always @(*) begin
    mode1_swap[0] = positions[2];
    mode1_swap[1] = positions[47];
    for (s = 0; s < 2; s = s + 1) begin
      for (c = 0; c < 3; c = c + 1) begin
        mode1_code[s][0][c] = mode1_swap[s] ? codes[36 * s + 18 + 6 * c +: 6] : codes[36 * s + 6 * c +: 6];
        mode1_code[s][1][c] = mode1_swap[s] ? codes[36 * s + 6 * c +: 6] : codes[36 * s + 18 + 6 * c +: 6];
      end
    end
    for (i = 0; i < 16; i = i + 1) begin
      mode1_index[i] = positions[3 * i +: 3] ^ {3{mode1_swap[mask[i]]}};
    end
    mode1_block[1:0] = 2'b10;
    mode1_block[7:2] = {2'b00, shape};
    for (c = 0; c < 3; c = c + 1) begin
      for (s = 0; s < 2; s = s + 1) begin
        mode1_block[8 + 24 * c + 12 * s +: 6] = mode1_code[s][0][c];
        mode1_block[14 + 24 * c + 12 * s +: 6] = mode1_code[s][1][c];
      end
    end
    mode1_block[80] = pbits[0];
    mode1_block[81] = pbits[1];
    mode1_block[83:82] = mode1_index[0][1:0];
    for (i = 1; i < 15; i = i + 1) begin
      mode1_block[81 + 3 * i +: 3] = mode1_index[i];
    end
    mode1_block[127:126] = mode1_index[15][1:0];
  end

  assign block = !format ? {64'd0, bc1_block} : ((choice == 2'd1) ? mode6_block : mode1_block);

endmodule
