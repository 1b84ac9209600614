// Index pass setup

module tce_fit_setup (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              start,
  input      [1:0]   candidate,
  input      [127:0] colors,
  output reg [87:0]  directions,
  output reg [63:0]  lows,
  output     [284:0] thresholds,
  output reg [41:0]  bases,
  output reg [71:0]  bc1_palette
);

  integer s;
  integer c;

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

  wire difference_clk;

  tce_clock_gate difference_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  always @(posedge difference_clk) begin
    kind <= candidate;
    for (s = 0; s < 2; s = s + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        difference[s][c] <= $signed({1'b0, colors[64 * s + 32 + 8 * c +: 8]}) - $signed({1'b0, low[s][c]});
      end
    end
  end

  // Scale the BC1 direction by three so that its thresholds stay whole
  function automatic signed [10:0] scaled_direction;
    input signed [8:0] value;
    input              bc1;
    begin
      scaled_direction = bc1 ? {{2{value[8]}}, value} + {value[8], value, 1'b0} : {{2{value[8]}}, value};
    end
  endfunction

  // Pick one channel a cycle, a cycle ahead of its square and projection. Subset 1 takes
  // three channels, as only mode 1 uses it and its alpha direction is zero.
  reg signed [8:0] channel_difference;
  reg        [7:0] channel_low;

  always @(posedge clk) begin
    channel_difference <= difference[1][2];
    channel_low <= low[1][2];
    for (s = 0; s < 2; s = s + 1) begin
      for (c = 0; c < 4 - s; c = c + 1) begin
        if (timeline[1 + 4 * s + c]) begin
          channel_difference <= difference[s][c];
          channel_low <= low[s][c];
        end
      end
    end
  end

  wire        [15:0] channel_square = channel_difference * channel_difference;
  wire signed [18:0] channel_projection = $signed({1'b0, channel_low}) * scaled_direction(channel_difference, kind == 2'd0);

  // Sum the channels of each subset
  wire        [17:0] length [0:1];
  wire signed [20:0] base [0:1];

  genvar gs2;
  generate
    for (gs2 = 0; gs2 < 2; gs2 = gs2 + 1) begin : lengths
      wire              subset_clk;
      wire              subset_first = timeline[2 + 4 * gs2];
      reg        [17:0] held_length;
      reg signed [20:0] held_base;

      tce_clock_gate subset_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(|timeline[5 + 3 * gs2:2 + 4 * gs2]),
        .scan_en(scan_en),
        .gated_clk(subset_clk)
      );

      always @(posedge subset_clk) begin
        held_length <= (subset_first ? 18'd0 : held_length) + {2'd0, channel_square};
        held_base <= (subset_first ? 21'sd0 : held_base) + {{2{channel_projection[18]}}, channel_projection};
      end

      assign length[gs2] = held_length;
      assign base[gs2] = held_base;
    end
  endgenerate

  // Form the BC1 palette from the handed-over low color, after the pass has started
  reg [7:0] high [0:2];

  always @(*) begin
    for (c = 0; c < 3; c = c + 1) begin
      high[c] = lows[8 * c +: 8] + difference[0][c][7:0];
    end
  end

  // Divide by three as a multiply by 683 and a shift by 11
  function automatic [7:0] third;
    input [9:0] value;
    reg   [18:0] product;
    begin
      product = value * 19'd683;
      third = product[18:11];
    end
  endfunction

  wire palette_clk;

  tce_clock_gate palette_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(timeline[10] && kind == 2'd0),
    .scan_en(scan_en),
    .gated_clk(palette_clk)
  );

  always @(posedge palette_clk) begin
    for (c = 0; c < 3; c = c + 1) begin
      bc1_palette[8 * c +: 8] <= high[c];
      bc1_palette[24 + 8 * c +: 8] <= third({1'b0, lows[8 * c +: 8], 1'b0} + {2'd0, high[c]} + 10'd1);
      bc1_palette[48 + 8 * c +: 8] <= third({2'd0, lows[8 * c +: 8]} + {1'b0, high[c], 1'b0} + 10'd1);
    end
  end

  // Pick the threshold factors, (w[j] + w[j+1]) for each pair of positions. The lanes
  // ignore the thresholds that a candidate does not have, so those take any factor.
  function automatic [6:0] factor;
    input [1:0]   candidate_kind;
    input integer index;
    begin
      case (candidate_kind)
        2'd0:    factor = 7'd1 + 7'd2 * index[6:0];
        2'd1:    factor = factor6(index);
        default: factor = factor1(index % 8);
      endcase
    end
  endfunction

  function automatic [6:0] factor6;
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

  function automatic [6:0] factor1;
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

  // Scale the length for three thresholds a cycle, in the gap between passes, with the
  // factors picked a cycle ahead
  reg [6:0]  factor_next [0:2];
  reg        second_next [0:2];
  reg [6:0]  factor_now [0:2];
  reg        second_now [0:2];
  reg [24:0] scaled [0:2];
  reg        halve;
  integer    g;
  integer    r;

  always @(*) begin
    for (g = 0; g < 3; g = g + 1) begin
      factor_next[g] = 7'd0;
      second_next[g] = 1'b0;
      for (r = 0; r < 5; r = r + 1) begin
        if (timeline[6 + r]) begin
          factor_next[g] = factor(kind, 3 * r + g);
          second_next[g] = kind[1] && 3 * r + g >= 8;
        end
      end
    end
  end

  always @(posedge clk) begin
    halve <= kind == 2'd0;
    for (g = 0; g < 3; g = g + 1) begin
      factor_now[g] <= factor_next[g];
      second_now[g] <= second_next[g];
      scaled[g] <= factor_now[g] * {7'd0, second_now[g] ? length[1] : length[0]};
    end
  end

  // Shift down to the dot product, which the lanes take relative to the low color
  function automatic [18:0] limit;
    input [24:0] product;
    input        bc1;
    begin
      limit = bc1 ? product[19:1] : {1'b0, product[24:7]};
    end
  endfunction

  // Hand the pass its parameters, the cycle before its first texel
  wire hand_clk;

  tce_clock_gate hand_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(timeline[9]),
    .scan_en(scan_en),
    .gated_clk(hand_clk)
  );

  always @(posedge hand_clk) begin
    for (s = 0; s < 2; s = s + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        directions[44 * s + 11 * c +: 11] <= scaled_direction(difference[s][c], kind == 2'd0);
        lows[32 * s + 8 * c +: 8] <= low[s][c];
      end
      bases[21 * s +: 21] <= base[s];
    end
  end

  // Load three thresholds a cycle
  genvar gr;
  generate
    for (gr = 0; gr < 5; gr = gr + 1) begin : rows
      wire row_clk;

      tce_clock_gate row_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(timeline[8 + gr]),
        .scan_en(scan_en),
        .gated_clk(row_clk)
      );

      reg [56:0] row;

      always @(posedge row_clk) begin
        for (g = 0; g < 3; g = g + 1) begin
          row[19 * g +: 19] <= limit(scaled[g], halve);
        end
      end

      assign thresholds[57 * gr +: 57] = row;
    end
  endgenerate

endmodule
