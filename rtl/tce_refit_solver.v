// Refit solver for one subset

module tce_refit_solver (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             load,
  input             bc1,
  input      [4:0]  count,
  input      [10:0] weight_sum,
  input      [16:0] square_sum,
  input      [35:0] texel_sums,
  input      [53:0] product_sums,
  output     [47:0] endpoints,
  output reg        singular,
  output            finishing
);

  integer k;

  // Delay the load pulse through the fixed solve timeline
  reg [17:1] timeline;

  always @(posedge clk) begin
    if (!rst_n) begin
      timeline <= 17'd0;
    end else begin
      timeline <= {timeline[16:1], load};
    end
  end

  assign finishing = timeline[17];

  // Capture the sums and derive the scaled counts
  wire capture_clk;

  tce_clock_gate capture_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  reg [10:0] w;
  reg [16:0] c;
  reg [11:0] s2;
  reg [17:0] x2;
  reg [10:0] e;
  reg [14:0] b;

  // Wrap to the result widths, which always hold the true values
  wire [10:0] scaled_count = bc1 ? {5'd0, count, 1'b0} + {6'd0, count} : {count, 6'd0};
  wire [14:0] scaled_weight = bc1 ? {3'd0, weight_sum, 1'b0} + {4'd0, weight_sum} : {weight_sum[8:0], 6'd0};
  wire [10:0] count_term = scaled_count - weight_sum;
  wire [14:0] cross_term = scaled_weight - square_sum[14:0];

  // Keep only what is used after the sums may change, five cycles from the load
  always @(posedge capture_clk) begin
    w <= weight_sum;
    c <= square_sum;
    s2 <= texel_sums[35:24];
    x2 <= product_sums[53:36];
    e <= count_term;
    b <= cross_term;
  end

  wire [11:0] s0 = texel_sums[11:0];
  wire [11:0] s1 = texel_sums[23:12];
  wire [17:0] x0 = product_sums[17:0];
  wire [17:0] x1 = product_sums[35:18];

  // Select the multiplier operands, the determinant's straight from the sums
  reg [17:0] left_a;
  reg [11:0] left_b;
  reg [17:0] right_a;
  reg [11:0] right_b;
  reg        operand_first;

  always @(posedge clk) begin
    operand_first <= load;
    if (load) begin
      left_a <= {1'b0, square_sum};
      left_b <= {7'd0, count};
      right_a <= {7'd0, weight_sum};
      right_b <= {1'b0, weight_sum};
    end else if (timeline[1]) begin
      left_a <= {1'b0, c};
      left_b <= s0;
      right_a <= x0;
      right_b <= {1'b0, w};
    end else if (timeline[2]) begin
      left_a <= x0;
      left_b <= {1'b0, e};
      right_a <= {3'd0, b};
      right_b <= s0;
    end else if (timeline[3]) begin
      left_a <= {1'b0, c};
      left_b <= s1;
      right_a <= x1;
      right_b <= {1'b0, w};
    end else if (timeline[4]) begin
      left_a <= x1;
      left_b <= {1'b0, e};
      right_a <= {3'd0, b};
      right_b <= s1;
    end else if (timeline[5]) begin
      left_a <= {1'b0, c};
      left_b <= s2;
      right_a <= x2;
      right_b <= {1'b0, w};
    end else begin
      left_a <= x2;
      left_b <= {1'b0, e};
      right_a <= {3'd0, b};
      right_b <= s2;
    end
  end

  // Form the determinant or a divider numerator in one step
  reg  [30:0] difference;
  reg         difference_first;

  always @(posedge clk) begin
    difference <= left_a * left_b - right_a * right_b;
    difference_first <= operand_first;
  end

  wire        determinant_clk;
  reg  [20:0] determinant;

  tce_clock_gate determinant_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(difference_first),
    .scan_en(scan_en),
    .gated_clk(determinant_clk)
  );

  always @(posedge determinant_clk) begin
    determinant <= difference[20:0];
  end

  wire [31:0] numerator = {difference, 1'b0} + {11'd0, determinant};

  // Check the clamp at 255 once for every divider
  wire saturate = numerator[30:8] >= {1'b0, determinant, 1'b0};

  // Keep a copy of the determinant for the later dividers, which outlast it
  wire       late_clk;
  reg [20:0] late_divisor;

  tce_clock_gate late_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(timeline[6]),
    .scan_en(scan_en),
    .gated_clk(late_clk)
  );

  always @(posedge late_clk) begin
    late_divisor <= determinant;
  end

  // Divide, six quotients with staggered starts
  wire [7:0] quotient [0:5];

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : dividers
      tce_refit_divider divider (
        .clk(clk),
        .load(timeline[3 + g]),
        .numerator(numerator[29:0]),
        .below_zero(numerator[31]),
        .saturate(saturate),
        .divisor(g < 3 ? {determinant, 1'b0} : {late_divisor, 1'b0}),
        .quotient(quotient[g])
      );
    end
  endgenerate

  // Shift the quotients in as they finish, low and high endpoint of each channel in turn
  wire       result_clk;
  reg  [7:0] finished;
  reg  [47:0] results;

  always @(*) begin
    finished = quotient[5];
    for (k = 0; k < 5; k = k + 1) begin
      if (timeline[12 + k]) begin
        finished = quotient[k];
      end
    end
  end

  tce_clock_gate result_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(|timeline[17:12]),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk) begin
    results <= {finished, results[47:8]};
  end

  generate
    for (g = 0; g < 3; g = g + 1) begin : channels
      assign endpoints[8 * g +: 8] = results[16 * g +: 8];
      assign endpoints[24 + 8 * g +: 8] = results[16 * g + 8 +: 8];
    end
  endgenerate

  // Flag a singular system a cycle ahead of the endpoints, for the store enables
  always @(posedge clk) begin
    if (timeline[16]) begin
      singular <= late_divisor == 21'd0;
    end
  end

endmodule
