// Block statistics

module tce_stats (
  clk,
  step,
  block,
  sums,
  cov
);

`include "tce_params.vh"
`include "tce_schedule.vh"

  input                  clk;
  input  [STEP_BITS-1:0] step;
  input  [511:0]         block;
  output [47:0]          sums;
  output [259:0]         cov;

  localparam integer PRODUCT_FIRST = STATS_START + 1;
  localparam integer SUBTRACT_FIRST = SUMS_READY + 2;

  // Number the covariance entries along the rows of the upper triangle
  function automatic [1:0] pair_first;
    input [3:0] pair;
    begin
      case (pair)
        4'd0, 4'd1, 4'd2, 4'd3: pair_first = 2'd0;
        4'd4, 4'd5, 4'd6: pair_first = 2'd1;
        4'd7, 4'd8: pair_first = 2'd2;
        default: pair_first = 2'd3;
      endcase
    end
  endfunction

  function automatic [1:0] pair_second;
    input [3:0] pair;
    begin
      case (pair)
        4'd0: pair_second = 2'd0;
        4'd1, 4'd4: pair_second = 2'd1;
        4'd2, 4'd5, 4'd7: pair_second = 2'd2;
        default: pair_second = 2'd3;
      endcase
    end
  endfunction

  wire [31:0] at = {{(32 - STEP_BITS){1'b0}}, step};
  wire [3:0]  texel_number = at[3:0] - STATS_START[3:0];
  wire [3:0]  pair_number = at[3:0] - SUMS_READY[3:0];

  reg  [127:0]       row;
  reg  [31:0]        texel;
  reg  [31:0]        texel_q;
  reg  [11:0]        sum [0:3];
  reg  [11:0]        sum_first;
  reg  [11:0]        sum_second;
  reg  [23:0]        sum_product;
  reg  signed [25:0] entry [0:9];
  reg  [9:0]         subtract;

  // Select rows in turn and texels column by column, so that the row sums come first
  always @(*) begin
    case (texel_number[1:0])
      2'd0: row = block[127:0];
      2'd1: row = block[255:128];
      2'd2: row = block[383:256];
      default: row = block[511:384];
    endcase
    case (texel_number[3:2])
      2'd0: texel = row[31:0];
      2'd1: texel = row[63:32];
      2'd2: texel = row[95:64];
      default: texel = row[127:96];
    endcase
  end

  always @(posedge clk) begin
    texel_q <= texel;
  end

  // Add up the channel sums from the first four rows
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_sum
      wire [9:0] row_sum = {2'b00, row[8 * channel +: 8]} + {2'b00, row[32 + 8 * channel +: 8]}
                         + {2'b00, row[64 + 8 * channel +: 8]} + {2'b00, row[96 + 8 * channel +: 8]};

      always @(posedge clk) begin
        if (at == STATS_START) begin
          sum[channel] <= {2'b00, row_sum};
        end else if (at < SUMS_READY) begin
          sum[channel] <= sum[channel] + {2'b00, row_sum};
        end
      end

      assign sums[12 * channel +: 12] = sum[channel];
    end
  endgenerate

  // Multiply the sum pairs one a cycle
  always @(posedge clk) begin
    sum_first <= sum[pair_first(pair_number)];
    sum_second <= sum[pair_second(pair_number)];
    sum_product <= sum_first * sum_second;
  end

  // Decode the accumulator controls a cycle ahead
  reg clear;

  always @(posedge clk) begin
    clear <= at == PRODUCT_FIRST - 1;
    subtract <= 10'd0;
    if (at >= SUBTRACT_FIRST - 1 && at < SUBTRACT_FIRST + 9) begin
      subtract[at - SUBTRACT_FIRST + 1] <= 1'b1;
    end
  end

  // Accumulate 16 times every texel product, minus the product of the sums
  genvar pair;
  generate
    for (pair = 0; pair < 10; pair = pair + 1) begin : g_pair
      wire [7:0]  first = texel_q[8 * pair_first(pair) +: 8];
      wire [7:0]  second = texel_q[8 * pair_second(pair) +: 8];
      wire [15:0] product = first * second;
      wire signed [25:0] base = clear ? 26'sd0 : entry[pair];
      wire signed [25:0] removed = subtract[pair] ? $signed({2'b00, sum_product}) : 26'sd0;

      always @(posedge clk) begin
        entry[pair] <= base + $signed({6'd0, product, 4'd0}) - removed;
      end

      assign cov[26 * pair +: 26] = entry[pair];
    end
  endgenerate

endmodule
