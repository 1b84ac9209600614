// Shape scores and start endpoints

module tce_partition_score (
  clk,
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
  localparam integer TRACK_STEP = PROJECT_START + 3;

  wire [31:0] at = {{(32 - STEP_BITS){1'b0}}, step};

  // BC7 two-subset shapes, bit i set when texel i is in subset 1
  function [15:0] shape_mask;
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
  function [3:0] subset_size;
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

  // 65536 / (n0 * n1), rounded down
  function [12:0] shape_weight;
    input [3:0] shape;
    begin
      case (shape)
        4'd0, 4'd3, 4'd10, 4'd13: shape_weight = 13'd1024;
        4'd6, 4'd7: shape_weight = 13'd1092;
        4'd8, 4'd9: shape_weight = 13'd1680;
        default: shape_weight = 13'd1365;
      endcase
    end
  endfunction

  // Sum the subset-0 texels of one shape a cycle
  wire [3:0]  shape_number = at[3:0] - SCORE_START[3:0];
  wire [15:0] issue_mask = shape_mask(shape_number);

  reg  [11:0]        partial [0:2];
  reg  [3:0]         shape_partial;
  reg  signed [15:0] difference [0:2];
  reg  [3:0]         shape_difference;
  reg  [29:0]        energy;
  reg  [3:0]         shape_energy;
  reg  [41:0]        score;
  reg  [3:0]         shape_score;
  reg  [41:0]        first_score;
  reg  [41:0]        second_score;
  reg                second_empty;
  reg  [11:0]        masked_sum [0:2];
  integer            texel;
  integer            channel;

  always @(*) begin
    for (channel = 0; channel < 3; channel = channel + 1) begin
      masked_sum[channel] = 12'd0;
      for (texel = 0; texel < 16; texel = texel + 1) begin
        if (!issue_mask[texel]) begin
          masked_sum[channel] = masked_sum[channel] + {4'd0, block[32 * texel + 8 * channel +: 8]};
        end
      end
    end
  end

  always @(posedge clk) begin
    partial[0] <= masked_sum[0];
    partial[1] <= masked_sum[1];
    partial[2] <= masked_sum[2];
    shape_partial <= shape_number;
  end

  // Weigh the subset sums against the block sums
  genvar lane;
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_difference
      wire [15:0] scaled_sum = subset_size(shape_partial) * sums[12 * lane +: 12];

      always @(posedge clk) begin
        difference[lane] <= $signed({partial[lane], 4'd0}) - $signed(scaled_sum);
      end
    end
  endgenerate

  always @(posedge clk) begin
    shape_difference <= shape_partial;
    energy <= difference[0] * difference[0] + difference[1] * difference[1]
            + difference[2] * difference[2];
    shape_energy <= shape_difference;
    score <= energy * shape_weight(shape_energy);
    shape_score <= shape_energy;
  end

  // Rank the scores, the lower shape winning a tie
  always @(posedge clk) begin
    if (at == RANK_STEP) begin
      first_score <= score;
      shape_first <= shape_score;
      second_empty <= 1'b1;
    end else if (at > RANK_STEP && at < RANK_STEP + 16) begin
      if (score > first_score) begin
        first_score <= score;
        shape_first <= shape_score;
        second_score <= first_score;
        shape_second <= shape_first;
        second_empty <= 1'b0;
      end else if (second_empty || score > second_score) begin
        second_score <= score;
        shape_second <= shape_score;
        second_empty <= 1'b0;
      end
    end
  end

  // Project one texel a cycle on the axis
  wire [3:0]  project_number = at[3:0] - PROJECT_START[3:0];
  reg  [31:0] texel_select;
  reg  [31:0] texel_project;
  reg  [31:0] texel_sum;
  reg  [31:0] texel_track;
  reg  signed [20:0] product [0:3];
  reg  signed [21:0] rgb;
  reg  signed [22:0] rgba;

  always @(*) begin
    texel_select = block[32 * project_number +: 32];
  end

  always @(posedge clk) begin
    texel_project <= texel_select;
  end

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_project
      always @(posedge clk) begin
        product[lane] <= $signed(axis[12 * lane +: 12]) * $signed({1'b0, texel_project[8 * lane +: 8]});
      end
    end
  endgenerate

  always @(posedge clk) begin
    texel_sum <= texel_project;
    rgb <= 22'(product[0]) + 22'(product[1]) + 22'(product[2]);
    rgba <= 23'(product[0]) + 23'(product[1]) + 23'(product[2]) + 23'(product[3]);
    texel_track <= texel_sum;
  end

  // Track the extremes of the block and of both subsets of the two best shapes
  wire [3:0]  track_number = at[3:0] - TRACK_STEP[3:0];
  wire        track = at >= TRACK_STEP && at < TRACK_STEP + 16;
  wire        track_first = at == TRACK_STEP;
  wire [15:0] first_mask = shape_mask(shape_first);
  wire [15:0] second_mask = shape_mask(shape_second);
  wire        in_first = first_mask[track_number];
  wire        in_second = second_mask[track_number];

  tce_front_extreme #(.VALUE_BITS(22), .COLOUR_BITS(24)) u_bc1 (
    .clk         (clk),
    .update      (track),
    .first       (track_first),
    .member      (1'b1),
    .value       (rgb),
    .colour      (texel_track[23:0]),
    .low_colour  (bc1_start[23:0]),
    .high_colour (bc1_start[47:24])
  );

  tce_front_extreme #(.VALUE_BITS(23), .COLOUR_BITS(32)) u_mode6 (
    .clk         (clk),
    .update      (track),
    .first       (track_first),
    .member      (1'b1),
    .value       (rgba),
    .colour      (texel_track),
    .low_colour  (mode6_start[31:0]),
    .high_colour (mode6_start[63:32])
  );

  tce_front_extreme #(.VALUE_BITS(22), .COLOUR_BITS(24)) u_first0 (
    .clk         (clk),
    .update      (track),
    .first       (track_first),
    .member      (!in_first),
    .value       (rgb),
    .colour      (texel_track[23:0]),
    .low_colour  (first_start[23:0]),
    .high_colour (first_start[47:24])
  );

  tce_front_extreme #(.VALUE_BITS(22), .COLOUR_BITS(24)) u_first1 (
    .clk         (clk),
    .update      (track),
    .first       (track_first),
    .member      (in_first),
    .value       (rgb),
    .colour      (texel_track[23:0]),
    .low_colour  (first_start[71:48]),
    .high_colour (first_start[95:72])
  );

  tce_front_extreme #(.VALUE_BITS(22), .COLOUR_BITS(24)) u_second0 (
    .clk         (clk),
    .update      (track),
    .first       (track_first),
    .member      (!in_second),
    .value       (rgb),
    .colour      (texel_track[23:0]),
    .low_colour  (second_start[23:0]),
    .high_colour (second_start[47:24])
  );

  tce_front_extreme #(.VALUE_BITS(22), .COLOUR_BITS(24)) u_second1 (
    .clk         (clk),
    .update      (track),
    .first       (track_first),
    .member      (in_second),
    .value       (rgb),
    .colour      (texel_track[23:0]),
    .low_colour  (second_start[71:48]),
    .high_colour (second_start[95:72])
  );

endmodule
