// BC1 quantizer testbench

module tb_tce_quantize_bc1;

  localparam integer RECORDS_MAX = 8192;

  reg          clk = 1'b0;
  reg  [47:0]  endpoints = 48'd0;
  wire [31:0] actual;

  tce_quantize_bc1 dut (
    .endpoints(endpoints),
    .codes(actual)
  );

  always #0.5 clk = ~clk;

  reg [127:0] records [0:RECORDS_MAX - 1];
  string      path;
  integer     count;
  integer     number;
  integer     passed = 0;
  integer     failed = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/tce_quantize_bc1/vectors.hex";
    end
    for (number = 0; number < RECORDS_MAX; number = number + 1) begin
      records[number] = 128'd0;
    end
    $readmemh(path, records);
    count = 0;
    while (count < RECORDS_MAX && records[count][127]) begin
      count = count + 1;
    end
    $display("%0d endpoint pairs from %s", count, path);

    // Apply a pair, clock it into the quantizer, then compare
    for (number = 0; number < count; number = number + 1) begin
      @(negedge clk);
      endpoints = records[number][47:0];
      @(negedge clk);
      if (actual !== records[number][95:64]) begin
        failed = failed + 1;
        if (failed <= 10) begin
          $display("pair %0d: endpoints %h gave %h, expected %h", number, endpoints, actual,
                   records[number][95:64]);
        end
      end else begin
        passed = passed + 1;
      end
      if ((number + 1) % 1000 == 0) begin
        $display("%0d pairs, %0d failed", number + 1, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || count == 0) begin
      $fatal(1, "quantizer mismatches");
    end
    $finish;
  end

endmodule
