// Index pass setup

module tce_fit_setup (
  input              clk,
  input              rst_n,
  input              start,
  input      [1:0]   candidate,
  input      [127:0] colors,
  output reg [87:0]  directions,
  output reg [63:0]  lows,
  output reg [329:0] thresholds,
  output reg [71:0]  bc1_palette
);

  integer s;
  integer c;

  localparam signed [21:0] NEVER = 22'sh1FFFFF;

  // Delay the start through the fixed setup sequence
  reg [12:1] timeline;

  always @(posedge clk) begin
    if (!rst_n) begin
      timeline <= 12'd0;
    end else begin
      timeline <= {timeline[11:1], start};
    end
  end

  // Capture the directions, reading the low colors straight from the store
  reg signed [8:0] difference [0:1][0:3];
  reg        [1:0] kind;
  wire       [7:0] low [0:1][0:3];

  genvar gs;
  genvar gc;
  generate
    for (gs = 0; gs < 2; gs = gs + 1) begin : subsets
      for (gc = 0; gc < 4; gc = gc + 1) begin : channels
        assign low[gs][gc] = colors[64 * gs + 8 * gc +: 8];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (start) begin
      kind <= candidate;
      for (s = 0; s < 2; s = s + 1) begin
        for (c = 0; c < 4; c = c + 1) begin
          difference[s][c] <= $signed({1'b0, colors[64 * s + 32 + 8 * c +: 8]}) - $signed({1'b0, low[s][c]});
        end
      end
    end
  end

  // Scale the BC1 direction by three so that its thresholds stay whole
  function signed [10:0] scaled_direction;
    input signed [8:0] value;
    input              bc1;
    begin
      scaled_direction = bc1 ? {{2{value[8]}}, value} + {value[8], value, 1'b0} : {{2{value[8]}}, value};
    end
  endfunction

  // Square the direction and project the low color, one subset a cycle
  reg        [15:0] square [0:3];
  reg signed [18:0] projection [0:3];

  always @(posedge clk) begin
    for (c = 0; c < 4; c = c + 1) begin
      square[c] <= difference[timeline[2]][c] * difference[timeline[2]][c];
      projection[c] <= $signed({1'b0, low[timeline[2]][c]}) * scaled_direction(difference[timeline[2]][c], kind == 2'd0);
    end
  end

  reg        [17:0] length [0:1];
  reg signed [20:0] base [0:1];

  always @(posedge clk) begin
    if (timeline[2] || timeline[3]) begin
      length[timeline[3]] <= {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]} + {2'd0, square[3]};
      base[timeline[3]] <= {{2{projection[0][18]}}, projection[0]} + {{2{projection[1][18]}}, projection[1]}
                    + {{2{projection[2][18]}}, projection[2]} + {{2{projection[3][18]}}, projection[3]};
    end
  end

  // Form the BC1 thirds
  reg [9:0] third_sum [0:1][0:2];

  always @(posedge clk) begin
    if (timeline[1]) begin
      for (c = 0; c < 3; c = c + 1) begin
        third_sum[0][c] <= {1'b0, low[0][c], 1'b0} + {2'd0, colors[32 + 8 * c +: 8]} + 10'd1;
        third_sum[1][c] <= {2'd0, low[0][c]} + {1'b0, colors[32 + 8 * c +: 8], 1'b0} + 10'd1;
      end
    end
  end

  // Divide by three as a multiply by 683 and a shift by 11
  function [7:0] third;
    input [9:0] value;
    reg   [18:0] product;
    begin
      product = value * 19'd683;
      third = product[18:11];
    end
  endfunction

  always @(posedge clk) begin
    if (timeline[2] && kind == 2'd0) begin
      for (c = 0; c < 3; c = c + 1) begin
        bc1_palette[8 * c +: 8] <= low[0][c] + difference[0][c][7:0];
        bc1_palette[24 + 8 * c +: 8] <= third(third_sum[0][c]);
        bc1_palette[48 + 8 * c +: 8] <= third(third_sum[1][c]);
      end
    end
  end

  // Pick the threshold factors, (w[j] + w[j+1]) for each pair of positions
  function [6:0] factor;
    input [1:0]   candidate_kind;
    input integer index;
    begin
      case (candidate_kind)
        2'd0:    factor = (index < 3) ? 7'd1 + 7'd2 * index[6:0] : 7'd0;
        2'd1:    factor = factor6(index);
        default: factor = (index == 7) ? 7'd0 : factor1(index % 8);
      endcase
    end
  endfunction

  function [6:0] factor6;
    input integer index;
    begin
      case (index)
        0:       factor6 = 7'd4;
        1:       factor6 = 7'd13;
        2:       factor6 = 7'd22;
        3:       factor6 = 7'd30;
        4:       factor6 = 7'd38;
        5:       factor6 = 7'd47;
        6:       factor6 = 7'd56;
        7:       factor6 = 7'd64;
        8:       factor6 = 7'd72;
        9:       factor6 = 7'd81;
        10:      factor6 = 7'd90;
        11:      factor6 = 7'd98;
        12:      factor6 = 7'd106;
        13:      factor6 = 7'd115;
        default: factor6 = 7'd124;
      endcase
    end
  endfunction

  function [6:0] factor1;
    input integer index;
    begin
      case (index)
        0:       factor1 = 7'd9;
        1:       factor1 = 7'd27;
        2:       factor1 = 7'd45;
        3:       factor1 = 7'd64;
        4:       factor1 = 7'd83;
        5:       factor1 = 7'd101;
        default: factor1 = 7'd119;
      endcase
    end
  endfunction

  // Scale the length for three thresholds a cycle, in the gap between passes
  reg [6:0]  factor_now [0:2];
  reg        second_now [0:2];
  reg [24:0] scaled [0:2];
  reg        unused [0:2];
  reg        second [0:2];
  reg        halve;
  integer    g;
  integer    r;

  always @(*) begin
    for (g = 0; g < 3; g = g + 1) begin
      factor_now[g] = 7'd0;
      second_now[g] = 1'b0;
      for (r = 0; r < 5; r = r + 1) begin
        if (timeline[7 + r]) begin
          factor_now[g] = factor(kind, 3 * r + g);
          second_now[g] = kind[1] && 3 * r + g >= 8;
        end
      end
    end
  end

  always @(posedge clk) begin
    halve <= kind == 2'd0;
    for (g = 0; g < 3; g = g + 1) begin
      scaled[g] <= factor_now[g] * (second_now[g] ? length[1] : length[0]);
      unused[g] <= factor_now[g] == 7'd0;
      second[g] <= second_now[g];
    end
  end

  // Shift down to the dot product and add the base
  function signed [21:0] limit;
    input [24:0]        product;
    input               bc1;
    input signed [20:0] offset;
    begin
      limit = (bc1 ? $signed({3'd0, product[19:1]}) : $signed({4'd0, product[24:7]})) + {offset[20], offset};
    end
  endfunction

  // Hand the pass its parameters
  always @(posedge clk) begin
    if (timeline[10]) begin
      for (s = 0; s < 2; s = s + 1) begin
        for (c = 0; c < 4; c = c + 1) begin
          directions[44 * s + 11 * c +: 11] <= scaled_direction(difference[s][c], kind == 2'd0);
          lows[32 * s + 8 * c +: 8] <= low[s][c];
        end
      end
    end
    for (r = 0; r < 5; r = r + 1) begin
      if (timeline[8 + r]) begin
        for (g = 0; g < 3; g = g + 1) begin
          thresholds[22 * (3 * r + g) +: 22] <= unused[g] ? NEVER : limit(scaled[g], halve, second[g] ? base[1] : base[0]);
        end
      end
    end
  end

endmodule
