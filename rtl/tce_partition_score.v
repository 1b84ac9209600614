// Shape scores and start endpoints

module tce_partition_score (
  clk,
  rst_n,
  scan_en,
  step,
  block,
  sums,
  axis,
  shape_first,
  shape_second,
  bc1_start,
  mode6_start,
  first_start,
  second_start
);

`include "tce_params.vh"
`include "tce_schedule.vh"

  input                  clk;
  input                  rst_n;
  input                  scan_en;
  input  [STEP_BITS-1:0] step;
  input  [511:0]         block;
  input  [35:0]          sums;
  input  [47:0]          axis;
  output reg [3:0]       shape_first;
  output reg [3:0]       shape_second;
  output [47:0]          bc1_start;
  output [63:0]          mode6_start;
  output [95:0]          first_start;
  output [95:0]          second_start;

  localparam integer RANK_STEP = SCORE_START + 4;
  localparam integer TRACK_STEP = PROJECT_START + 2;

  wire [31:0] at = {{(32 - STEP_BITS){1'b0}}, step};

  // BC7 two-subset shapes, bit i set when texel i is in subset 1
  function automatic [15:0] shape_mask;
    input [3:0] shape;
    begin
      case (shape)
        4'd0: shape_mask = 16'hCCCC;
        4'd1: shape_mask = 16'h8888;
        4'd2: shape_mask = 16'hEEEE;
        4'd3: shape_mask = 16'hECC8;
        4'd4: shape_mask = 16'hC880;
        4'd5: shape_mask = 16'hFEEC;
        4'd6: shape_mask = 16'hFEC8;
        4'd7: shape_mask = 16'hEC80;
        4'd8: shape_mask = 16'hC800;
        4'd9: shape_mask = 16'hFFEC;
        4'd10: shape_mask = 16'hFE80;
        4'd11: shape_mask = 16'hE800;
        4'd12: shape_mask = 16'hFFE8;
        4'd13: shape_mask = 16'hFF00;
        4'd14: shape_mask = 16'hFFF0;
        default: shape_mask = 16'hF000;
      endcase
    end
  endfunction

  // Texels in subset 0
  function automatic [3:0] subset_size;
    input [3:0] shape;
    begin
      case (shape)
        4'd2, 4'd5, 4'd12, 4'd14: subset_size = 4'd4;
        4'd1, 4'd4, 4'd11, 4'd15: subset_size = 4'd12;
        4'd6: subset_size = 4'd6;
        4'd7: subset_size = 4'd10;
        4'd8: subset_size = 4'd13;
        4'd9: subset_size = 4'd3;
        default: subset_size = 4'd8;
      endcase
    end
  endfunction

  // Square a magnitude from its partial products, each pair of bits once
  function automatic [27:0] square;
    input [13:0] value;
    reg   [27:0] row;
    integer      bit_number;
    begin
      square = 28'd0;
      for (bit_number = 0; bit_number < 14; bit_number = bit_number + 1) begin
        row = ({14'd0, value >> (bit_number + 1)} << (2 * bit_number + 2)) | (28'd1 << (2 * bit_number));
        square = square + ({28{value[bit_number]}} & row);
      end
    end
  endfunction

  // Multiply by 65536 / (n0 * n1), rounded down, as a sum of shifts
  // The weights are 1024, 1092 = 1024 + 64 + 4, 1680 = 1024 + 512 + 128 + 16 and
  // 1365 = 1024 + 256 + 64 + 16 + 4 + 1.
  function automatic [2:0] weight_class;
    input [3:0] shape;
    reg         middle;
    reg         wide;
    reg         odd;
    begin
      middle = (shape == 4'd6) || (shape == 4'd7);
      wide = (shape == 4'd8) || (shape == 4'd9);
      odd = !(middle || wide || shape == 4'd0 || shape == 4'd3 || shape == 4'd10 || shape == 4'd13);
      weight_class = {odd, wide, middle};
    end
  endfunction

  function automatic [39:0] weigh;
    input [29:0] energy;
    input [2:0]  weights;
    begin
      weigh = {energy, 10'd0}
            + ({40{weights[1]}} & {1'b0, energy, 9'd0})
            + ({40{weights[2]}} & {2'd0, energy, 8'd0})
            + ({40{weights[1]}} & {3'd0, energy, 7'd0})
            + ({40{weights[0] || weights[2]}} & {4'd0, energy, 6'd0})
            + ({40{weights[1] || weights[2]}} & {6'd0, energy, 4'd0})
            + ({40{weights[0] || weights[2]}} & {8'd0, energy, 2'd0})
            + ({40{weights[2]}} & {10'd0, energy});
    end
  endfunction

  // Load the subset mask of the next shape
  wire [3:0]  mask_number = at[3:0] - SCORE_START[3:0] + 4'd1;
  reg  [15:0] issue_mask;

  always @(posedge clk) begin
    issue_mask <= shape_mask(mask_number);
  end

  // Sum the subset-0 texels of one shape a cycle
  // Only the low 11 bits are kept, because the difference below is exact modulo 2^15.
  wire [3:0]  shape_issue = at[3:0] - SCORE_START[3:0];
  reg  [10:0] masked_sum [0:2];
  reg  [10:0] partial [0:2];
  reg  [3:0]  partial_size;
  integer     texel;
  integer     channel;

  always @(*) begin
    for (channel = 0; channel < 3; channel = channel + 1) begin
      masked_sum[channel] = 11'd0;
      for (texel = 0; texel < 16; texel = texel + 1) begin
        masked_sum[channel] = masked_sum[channel] + {3'd0, {8{!issue_mask[texel]}} & block[32 * texel + 8 * channel +: 8]};
      end
    end
  end

  always @(posedge clk) begin
    partial[0] <= masked_sum[0];
    partial[1] <= masked_sum[1];
    partial[2] <= masked_sum[2];
    partial_size <= subset_size(shape_issue);
  end

  // Weigh the subset sums against the block sums and keep the magnitude
  reg  [13:0] magnitude [0:2];

  genvar lane;
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_difference
      wire [14:0]        scaled_sum = partial_size * sums[12 * lane +: 12];
      wire signed [14:0] difference = {partial[lane], 4'd0} - scaled_sum;
      wire [13:0]        negated = -difference[13:0];

      always @(posedge clk) begin
        if (difference[14]) begin
          magnitude[lane] <= negated[13:0];
        end else begin
          magnitude[lane] <= difference[13:0];
        end
      end
    end
  endgenerate

  // Add the squares, then weigh the shape
  wire [3:0]  shape_square = at[3:0] - SCORE_START[3:0] - 4'd2;
  reg  [29:0] energy;
  reg  [2:0]  energy_class;
  reg  [39:0] score;

  always @(posedge clk) begin
    energy <= {2'd0, square(magnitude[0])} + {2'd0, square(magnitude[1])} + {2'd0, square(magnitude[2])};
    energy_class <= weight_class(shape_square);
    score <= weigh(energy, energy_class);
  end

  // Rank the scores, the lower shape winning a tie
  wire [3:0]  shape_score = at[3:0] - RANK_STEP[3:0];
  reg  [39:0] first_score;
  reg  [39:0] second_score;

  always @(posedge clk) begin
    if (at == RANK_STEP) begin
      first_score <= score;
      shape_first <= shape_score;
    end else if (at > RANK_STEP && at < RANK_STEP + 16) begin
      if (score > first_score) begin
        first_score <= score;
        shape_first <= shape_score;
        second_score <= first_score;
        shape_second <= shape_first;
      end else if (at == RANK_STEP + 1 || score > second_score) begin
        second_score <= score;
        shape_second <= shape_score;
      end
    end
  end

  // Project one texel a cycle on the axis
  wire [3:0]         project_number = at[3:0] - PROJECT_START[3:0];
  reg  [31:0]        texel_project;
  reg  [31:0]        texel_hold;
  reg  [31:0]        texel_track;
  reg  signed [21:0] rgb;
  reg  signed [19:0] alpha_product;

  always @(posedge clk) begin
    texel_project <= block[32 * project_number +: 32];
  end

  always @(posedge clk) begin
    rgb <= $signed(axis[11:0]) * $signed({1'b0, texel_project[7:0]})
         + $signed(axis[23:12]) * $signed({1'b0, texel_project[15:8]})
         + $signed(axis[35:24]) * $signed({1'b0, texel_project[23:16]});
    alpha_product <= $signed(axis[47:36]) * $signed({1'b0, texel_project[31:24]});
    texel_hold <= texel_project;
    texel_track <= texel_hold;
  end

  wire signed [22:0] rgba = {rgb[21], rgb} + {{3{alpha_product[19]}}, alpha_product};

  // Track the extremes of both subsets of the two best shapes, and of the block in RGBA
  wire [3:0]  track_number = at[3:0] - TRACK_STEP[3:0];
  wire        track = at >= TRACK_STEP && at < TRACK_STEP + 16;
  wire        track_first = at == TRACK_STEP;
  wire [15:0] first_mask = shape_mask(shape_first);
  wire [15:0] second_mask = shape_mask(shape_second);
  wire [3:0]  member;

  assign member[0] = !first_mask[track_number];
  assign member[1] = first_mask[track_number];
  assign member[2] = !second_mask[track_number];
  assign member[3] = second_mask[track_number];

  reg  signed [21:0] low_value [0:3];
  reg  signed [21:0] high_value [0:3];
  reg  [3:0]         empty;
  reg  [4:0]         low_taken;
  reg  [4:0]         high_taken;
  wire [4:0]         low_clk;
  wire [4:0]         high_clk;

  genvar tracker;
  generate
    for (tracker = 0; tracker < 4; tracker = tracker + 1) begin : g_track
      wire take = track && member[tracker];
      wire take_low = take && (track_first || empty[tracker] || rgb < low_value[tracker]);
      wire take_high = take && (track_first || empty[tracker] || rgb > high_value[tracker]);

      always @(posedge clk) begin
        if (track_first) begin
          empty[tracker] <= !member[tracker];
        end else if (take) begin
          empty[tracker] <= 1'b0;
        end
        if (take_low) begin
          low_value[tracker] <= rgb;
        end
        if (take_high) begin
          high_value[tracker] <= rgb;
        end
        low_taken[tracker] <= take_low;
        high_taken[tracker] <= take_high;
      end
    end
  endgenerate

  reg signed [22:0] low_rgba;
  reg signed [22:0] high_rgba;
  reg [31:0]        low_rgba_bar;
  reg [31:0]        high_rgba_bar;

  always @(posedge clk) begin
    if (track && (track_first || rgba < low_rgba)) begin
      low_rgba <= rgba;
    end
    if (track && (track_first || rgba > high_rgba)) begin
      high_rgba <= rgba;
    end
    low_taken[4] <= track && (track_first || rgba < low_rgba);
    high_taken[4] <= track && (track_first || rgba > high_rgba);
  end

  // Load the texel of each new extreme a cycle later through its own clock gate
  // The colours are held inverted because the library's flops have only an inverting output.
  generate
    for (tracker = 0; tracker < 5; tracker = tracker + 1) begin : g_colour_gate
      tce_clock_gate u_low_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (low_taken[tracker]),
        .scan_en   (scan_en),
        .gated_clk (low_clk[tracker])
      );

      tce_clock_gate u_high_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (high_taken[tracker]),
        .scan_en   (scan_en),
        .gated_clk (high_clk[tracker])
      );
    end

    for (tracker = 0; tracker < 4; tracker = tracker + 1) begin : g_colour
      reg [23:0] low_bar;
      reg [23:0] high_bar;

      always @(posedge low_clk[tracker]) begin
        low_bar <= ~texel_track[23:0];
      end

      always @(posedge high_clk[tracker]) begin
        high_bar <= ~texel_track[23:0];
      end
    end
  endgenerate

  always @(posedge low_clk[4]) begin
    low_rgba_bar <= ~texel_track;
  end

  always @(posedge high_clk[4]) begin
    high_rgba_bar <= ~texel_track;
  end

  assign first_start = ~{g_colour[1].high_bar, g_colour[1].low_bar, g_colour[0].high_bar, g_colour[0].low_bar};
  assign second_start = ~{g_colour[3].high_bar, g_colour[3].low_bar, g_colour[2].high_bar, g_colour[2].low_bar};
  assign mode6_start = ~{high_rgba_bar, low_rgba_bar};

  // Take the block extremes in RGB from the subsets of the first shape
  // On equal values the subset that took its extreme earlier holds the lower texel.
  reg low_later1;
  reg high_later1;

  always @(posedge clk) begin
    if (low_taken[0] || low_taken[1]) begin
      low_later1 <= low_taken[1];
    end
    if (high_taken[0] || high_taken[1]) begin
      high_later1 <= high_taken[1];
    end
  end

  wire low_from1 = (low_value[1] < low_value[0]) || (low_value[1] == low_value[0] && !low_later1);
  wire high_from1 = (high_value[1] > high_value[0]) || (high_value[1] == high_value[0] && !high_later1);

  assign bc1_start[23:0] = low_from1 ? first_start[71:48] : first_start[23:0];
  assign bc1_start[47:24] = high_from1 ? first_start[95:72] : first_start[47:24];

endmodule
