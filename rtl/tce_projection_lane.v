// Projection lane

module tce_projection_lane (
  input             clk,
  input             rst_n,
  input             issue_valid,
  input             issue_first,
  input             issue_pass3,
  input      [1:0]  issue_candidate,
  input             issue_subset,
  input      [3:0]  issue_index,
  input      [511:0] texels,
  input      [87:0] directions,
  input      [63:0] lows,
  input      [284:0] thresholds,
  input      [41:0] bases,
  input      [71:0] bc1_palette,
  output reg        sum_valid,
  output reg        sum_first,
  output reg        sum_pass3,
  output reg [1:0]  sum_candidate,
  output reg [1:0]  sum_member,
  output reg        sum_alpha,
  output reg [3:0]  sum_index,
  output reg [3:0]  sum_position,
  output reg [6:0]  sum_weight,
  output reg [12:0] sum_weight_square,
  output reg [31:0] sum_texel,
  output     [63:0] sum_products,
  output reg        error_valid,
  output reg        error_first,
  output reg [17:0] error_value
);

  integer c;

  // Fetch the texel and its subset direction
  reg               valid1;
  reg               first1;
  reg               pass3_1;
  reg [1:0]         candidate1;
  reg               subset1;
  reg [3:0]         index1;
  reg [31:0]        texel1;
  reg signed [10:0] direction1 [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= issue_valid;
    end
    first1 <= issue_first;
    pass3_1 <= issue_pass3;
    candidate1 <= issue_candidate;
    subset1 <= issue_subset;
    index1 <= issue_index;
    texel1 <= texels[issue_index * 32 +: 32];
    for (c = 0; c < 4; c = c + 1) begin
      direction1[c] <= directions[issue_subset * 44 + c * 11 +: 11];
    end
  end

  // Form the dot product with the subset direction, relative to the low color
  reg               valid3;
  reg               first3;
  reg               pass3_3;
  reg [1:0]         candidate3;
  reg               subset3;
  reg [3:0]         index3;
  reg [31:0]        texel3;
  reg signed [20:0] dot3;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid1;
    end
    first3 <= first1;
    pass3_3 <= pass3_1;
    candidate3 <= candidate1;
    subset3 <= subset1;
    index3 <= index1;
    texel3 <= texel1;
    dot3 <= $signed({1'b0, texel1[7:0]}) * direction1[0] + $signed({1'b0, texel1[15:8]}) * direction1[1]
          + $signed({1'b0, texel1[23:16]}) * direction1[2] + $signed({1'b0, texel1[31:24]}) * direction1[3]
          - $signed(bases[21 * subset1 +: 21]);
  end

  // Compare against the thresholds
  reg [14:0] above;
  reg [3:0]  position;

  always @(*) begin
    for (c = 0; c < 15; c = c + 1) begin
      above[c] = !dot3[20] && (dot3[19] || dot3[18:0] > thresholds[c * 19 +: 19]);
    end
    if (candidate3 == 2'd1) begin
      position[3] = above[7];
      position[2] = above[3] ^ above[7] ^ above[11];
      position[1] = above[1] ^ above[3] ^ above[5] ^ above[7] ^ above[9] ^ above[11] ^ above[13];
      position[0] = ^above;
    end else if (candidate3 == 2'd0) begin
      position[3] = 1'b0;
      position[2] = 1'b0;
      position[1] = above[1];
      position[0] = ^above[2:0];
    end else if (subset3) begin
      position[3] = 1'b0;
      position[2] = above[11];
      position[1] = above[9] ^ above[11] ^ above[13];
      position[0] = ^above[14:8];
    end else begin
      position[3] = 1'b0;
      position[2] = above[3];
      position[1] = above[1] ^ above[3] ^ above[5];
      position[0] = ^above[6:0];
    end
  end

  // Look up the weight
  reg [6:0] weight;

  always @(*) begin
    if (candidate3 == 2'd0) begin
      weight = {3'd0, position};
    end else if (candidate3 == 2'd1) begin
      case (position)
        4'd0:    weight = 7'd0;
        4'd1:    weight = 7'd4;
        4'd2:    weight = 7'd9;
        4'd3:    weight = 7'd13;
        4'd4:    weight = 7'd17;
        4'd5:    weight = 7'd21;
        4'd6:    weight = 7'd26;
        4'd7:    weight = 7'd30;
        4'd8:    weight = 7'd34;
        4'd9:    weight = 7'd38;
        4'd10:   weight = 7'd43;
        4'd11:   weight = 7'd47;
        4'd12:   weight = 7'd51;
        4'd13:   weight = 7'd55;
        4'd14:   weight = 7'd60;
        default: weight = 7'd64;
      endcase
    end else begin
      case (position[2:0])
        3'd0:    weight = 7'd0;
        3'd1:    weight = 7'd9;
        3'd2:    weight = 7'd18;
        3'd3:    weight = 7'd27;
        3'd4:    weight = 7'd37;
        3'd5:    weight = 7'd46;
        3'd6:    weight = 7'd55;
        default: weight = 7'd64;
      endcase
    end
  end

  // Hold the position and its weight
  reg               valid4;
  reg               first4;
  reg               pass3_4;
  reg [1:0]         candidate4;
  reg               subset4;
  reg [3:0]         index4;
  reg [31:0]        texel4;
  reg [3:0]         position4;
  reg [6:0]         weight4;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    first4 <= first3;
    pass3_4 <= pass3_3;
    candidate4 <= candidate3;
    subset4 <= subset3;
    index4 <= index3;
    texel4 <= texel3;
    position4 <= position;
    weight4 <= weight;
  end

  // Share the multipliers between the refit sums and the palette
  reg signed [17:0] product5 [0:3];
  reg signed [9:0]  factor [0:3];
  reg signed [17:0] addend [0:3];

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      if (pass3_4) begin
        factor[c] = directions[subset4 * 44 + c * 11 +: 10];
        addend[c] = $signed({4'd0, lows[subset4 * 32 + c * 8 +: 8], 6'd32});
      end else begin
        factor[c] = $signed({2'b00, texel4[8 * c +: 8]});
        addend[c] = 18'sd0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid4;
    end
    sum_first <= first4;
    sum_pass3 <= pass3_4;
    sum_candidate <= candidate4;
    sum_member[0] <= valid4 && (candidate4 == 2'd1 || !subset4);
    sum_member[1] <= valid4 && (candidate4 == 2'd1 || subset4);
    sum_alpha <= candidate4 == 2'd1;
    sum_index <= index4;
    sum_position <= position4;
    sum_weight <= weight4;
    sum_weight_square <= weight4 * weight4;
    sum_texel <= texel4;
    for (c = 0; c < 4; c = c + 1) begin
      product5[c] <= $signed({1'b0, weight4}) * factor[c] + addend[c];
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : products
      assign sum_products[16 * g +: 16] = product5[g][15:0];
    end
  endgenerate

  // Take the palette entry and the distance to it
  reg [7:0] entry [0:3];
  reg [7:0] distance6 [0:3];
  reg       valid6;
  reg       first6;

  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      entry[c] = product5[c][13:6];
      if (sum_candidate == 2'd0) begin
        if (c == 3) begin
          entry[c] = sum_texel[31:24];
        end else begin
          case (sum_position[1:0])
            2'd0:    entry[c] = lows[c * 8 +: 8];
            2'd1:    entry[c] = bc1_palette[24 + c * 8 +: 8];
            2'd2:    entry[c] = bc1_palette[48 + c * 8 +: 8];
            default: entry[c] = bc1_palette[c * 8 +: 8];
          endcase
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= sum_valid & sum_pass3;
    end
    first6 <= sum_first;
    for (c = 0; c < 4; c = c + 1) begin
      if (sum_texel[8 * c +: 8] > entry[c]) begin
        distance6[c] <= sum_texel[8 * c +: 8] - entry[c];
      end else begin
        distance6[c] <= entry[c] - sum_texel[8 * c +: 8];
      end
    end
  end

  // Square and sum the error
  always @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= valid6;
    end
    error_first <= first6;
    error_value <= {10'd0, distance6[0]} * {10'd0, distance6[0]} + {10'd0, distance6[1]} * {10'd0, distance6[1]}
                 + {10'd0, distance6[2]} * {10'd0, distance6[2]} + {10'd0, distance6[3]} * {10'd0, distance6[3]};
  end

endmodule
