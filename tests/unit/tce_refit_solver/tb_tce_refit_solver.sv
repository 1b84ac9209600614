// Refit solver testbench

module tb_tce_refit_solver;

  localparam integer RECORDS_MAX = 8192;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         load = 1'b0;
  reg         bc1 = 1'b0;
  reg  [4:0]  count = 5'd0;
  reg  [10:0] weight_sum = 11'd0;
  reg  [16:0] square_sum = 17'd0;
  reg  [35:0] texel_sums = 36'd0;
  reg  [53:0] product_sums = 54'd0;
  wire [47:0] endpoints;
  wire        singular;
  wire        finishing;
  reg         ready = 1'b0;

  tce_refit_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(load),
    .bc1(bc1),
    .count(count),
    .weight_sum(weight_sum),
    .square_sum(square_sum),
    .texel_sums(texel_sums),
    .product_sums(product_sums),
    .endpoints(endpoints),
    .singular(singular),
    .finishing(finishing)
  );

  always #0.5 clk = ~clk;

  reg [255:0] records [0:RECORDS_MAX - 1];
  string      path;
  integer     total;
  integer     number;
  integer     checked = 0;
  integer     passed = 0;
  integer     failed = 0;
  integer     spacing = 12;
  reg [48:0]  expected;

  // Compare each solve with its record, in load order, the cycle after it finishes
  always @(posedge clk) begin
    ready <= finishing;
  end

  always @(negedge clk) begin
    if (ready) begin
      expected = records[checked][176:128];
      if (singular !== expected[48] || (!expected[48] && endpoints !== expected[47:0])) begin
        failed = failed + 1;
        if (failed <= 10) begin
          $display("solve %0d: endpoints %h singular %0d, expected %h singular %0d",
                   checked, endpoints, singular, expected[47:0], expected[48]);
        end
      end else begin
        passed = passed + 1;
      end
      checked = checked + 1;
      if (checked % 1000 == 0) begin
        $display("%0d solves, %0d failed", checked, failed);
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/tce_refit_solver/vectors.hex";
    end
    void'($value$plusargs("spacing=%d", spacing));
    for (number = 0; number < RECORDS_MAX; number = number + 1) begin
      records[number] = 256'd0;
    end
    $readmemh(path, records);
    total = 0;
    while (total < RECORDS_MAX && records[total][255]) begin
      total = total + 1;
    end
    $display("%0d solves from %s, one load every %0d cycles", total, path, spacing);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Load the sums one slot apart so that the solves overlap, holding them for five cycles
    // as the accumulators do
    for (number = 0; number < total; number = number + 1) begin
      @(negedge clk);
      {product_sums, texel_sums, square_sum, weight_sum, count, bc1} = records[number][123:0];
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      repeat (4) @(negedge clk);
      {product_sums, texel_sums, square_sum, weight_sum, count, bc1} = 124'd0;
      repeat (spacing - 6) @(negedge clk);
    end
    repeat (30) @(negedge clk);

    if (checked != total) begin
      failed = failed + 1;
      $display("%0d solves came back out of %0d", checked, total);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || total == 0) begin
      $fatal(1, "refit solver mismatches");
    end
    $finish;
  end

endmodule
