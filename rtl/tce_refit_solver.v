// Refit solver for one subset

module tce_refit_solver (
  input             clk,
  input             rst_n,
  input             load,
  input             bc1,
  input      [4:0]  count,
  input      [10:0] weight_sum,
  input      [16:0] square_sum,
  input      [35:0] texel_sums,
  input      [53:0] product_sums,
  output reg [47:0] endpoints,
  output reg        singular,
  output            ready
);

  integer k;

  // Delay the load pulse through the fixed solve timeline
  reg [20:1] timeline;

  always @(posedge clk) begin
    if (!rst_n) begin
      timeline <= 20'd0;
    end else begin
      timeline <= {timeline[19:1], load};
    end
  end

  assign ready = timeline[20];

  // Capture the sums and derive the scaled counts
  reg [4:0]  n;
  reg [10:0] w;
  reg [16:0] c;
  reg [11:0] s [0:2];
  reg [17:0] x [0:2];
  reg [10:0] e;
  reg [14:0] b;

  // Wrap to the result widths, which always hold the true values
  wire [10:0] scaled_count = bc1 ? {5'd0, count, 1'b0} + {6'd0, count} : {count, 6'd0};
  wire [14:0] scaled_weight = bc1 ? {3'd0, weight_sum, 1'b0} + {4'd0, weight_sum} : {weight_sum[8:0], 6'd0};
  wire [10:0] count_term = scaled_count - weight_sum;
  wire [14:0] cross_term = scaled_weight - square_sum[14:0];

  always @(posedge clk) begin
    if (load) begin
      n <= count;
      w <= weight_sum;
      c <= square_sum;
      for (k = 0; k < 3; k = k + 1) begin
        s[k] <= texel_sums[12 * k +: 12];
        x[k] <= product_sums[18 * k +: 18];
      end
      e <= count_term;
      b <= cross_term;
    end
  end

  // Select the multiplier operands, one product pair a cycle
  reg [17:0] left_a;
  reg [11:0] left_b;
  reg [17:0] right_a;
  reg [11:0] right_b;
  reg        operand_first;

  always @(posedge clk) begin
    operand_first <= timeline[1];
    if (timeline[1]) begin
      left_a <= {1'b0, c};
      left_b <= {7'd0, n};
      right_a <= {7'd0, w};
      right_b <= {1'b0, w};
    end
    for (k = 0; k < 3; k = k + 1) begin
      if (timeline[2 + 2 * k]) begin
        left_a <= {1'b0, c};
        left_b <= s[k];
        right_a <= x[k];
        right_b <= {1'b0, w};
      end
      if (timeline[3 + 2 * k]) begin
        left_a <= x[k];
        left_b <= {1'b0, e};
        right_a <= {3'd0, b};
        right_b <= s[k];
      end
    end
  end

  // Form the partial products
  reg [23:0] left_low;
  reg [23:0] left_high;
  reg [23:0] right_low;
  reg [23:0] right_high;
  reg        partial_first;

  always @(posedge clk) begin
    partial_first <= operand_first;
    left_low <= left_a * left_b[5:0];
    left_high <= left_a * left_b[11:6];
    right_low <= right_a * right_b[5:0];
    right_high <= right_a * right_b[11:6];
  end

  // Sum into the determinant or a divider numerator
  wire [30:0] left_product = {7'd0, left_low} + {1'b0, left_high, 6'd0};
  wire [30:0] right_product = {7'd0, right_low} + {1'b0, right_high, 6'd0};
  wire [30:0] difference = left_product - right_product;

  reg [20:0] determinant;
  reg [31:0] numerator;

  always @(posedge clk) begin
    if (partial_first) begin
      determinant <= difference[20:0];
    end
    numerator <= {difference, 1'b0} + {11'd0, determinant};
  end

  // Divide, six quotients with staggered starts
  reg  [21:0] divisor [0:2];
  wire [7:0]  quotient [0:5];

  always @(posedge clk) begin
    for (k = 0; k < 3; k = k + 1) begin
      if (timeline[5 + 2 * k]) begin
        divisor[k] <= {determinant, 1'b0};
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : dividers
      tce_refit_divider divider (
        .clk(clk),
        .rst_n(rst_n),
        .load(timeline[5 + g]),
        .numerator(numerator),
        .check_divisor({determinant, 1'b0}),
        .divisor(divisor[g / 2]),
        .quotient(quotient[g])
      );
    end
  endgenerate

  // Hold the endpoints for the quantizer
  always @(posedge clk) begin
    for (k = 0; k < 3; k = k + 1) begin
      if (timeline[14 + 2 * k]) begin
        endpoints[8 * k +: 8] <= quotient[2 * k];
      end
      if (timeline[15 + 2 * k]) begin
        endpoints[24 + 8 * k +: 8] <= quotient[2 * k + 1];
      end
    end
    if (timeline[19]) begin
      singular <= divisor[2] == 22'd0;
    end
  end

endmodule
