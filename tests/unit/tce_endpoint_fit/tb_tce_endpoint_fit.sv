// Endpoint fit testbench

module tb_tce_endpoint_fit;

`include "tce_params.vh"
`include "tce_schedule.vh"

  localparam integer RECORDS_MAX = 4096;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          start = 1'b0;
  reg  [511:0] texels = 512'd0;
  reg          format = 1'b0;
  reg  [47:0]  bc1_start = 48'd0;
  reg  [63:0]  mode6_start = 64'd0;
  reg  [3:0]   shape_first = 4'd0;
  reg  [3:0]   shape_second = 4'd1;
  reg  [95:0]  first_start = 96'd0;
  reg  [95:0]  second_start = 96'd0;
  wire [127:0] result;
  wire         result_valid;

  tce_endpoint_fit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .texels(texels),
    .format(format),
    .bc1_start(bc1_start),
    .mode6_start(mode6_start),
    .shape_first(shape_first),
    .shape_second(shape_second),
    .first_start(first_start),
    .second_start(second_start),
    .result(result),
    .result_valid(result_valid)
  );

  always #0.5 clk = ~clk;

  reg [1023:0] records [0:RECORDS_MAX - 1];
  reg [1023:0] record;
  reg [127:0]  expected;
  string       path;
  integer      count;
  integer      passed = 0;
  integer      failed = 0;
  integer      waited;
  integer      number;
  integer      kind;
  integer      gap;
  integer      seed = 1;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/tce_endpoint_fit/vectors.hex";
    end
    void'($value$plusargs("seed=%d", seed));
    for (number = 0; number < RECORDS_MAX; number = number + 1) begin
      records[number] = 1024'd0;
    end
    $readmemh(path, records);
    count = 0;
    while (count < RECORDS_MAX && records[count][1023]) begin
      count = count + 1;
    end
    $display("LANES=%0d, FIT_CYCLES=%0d, %0d blocks from %s", LANES, FIT_CYCLES, count, path);
    if (count == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors");
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (number = 0; number < count; number = number + 1) begin
      record = records[number];
      for (kind = 0; kind < 2; kind = kind + 1) begin
        // Present the block and pulse start, driving and sampling at the falling edge
        @(negedge clk);
        texels = record[511:0];
        bc1_start = record[559:512];
        mode6_start = record[623:560];
        shape_first = record[627:624];
        shape_second = record[631:628];
        first_start = record[727:632];
        second_start = record[823:728];
        format = kind[0];
        expected = kind ? record[1015:888] : {64'd0, record[887:824]};
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;

        // Wait for the result and check its cycle and value
        waited = 1;
        while (!result_valid && waited < 2 * FIT_CYCLES) begin
          @(negedge clk);
          waited = waited + 1;
        end
        if (waited != FIT_CYCLES || result !== expected) begin
          failed = failed + 1;
          if (failed <= 10) begin
            $display("block %0d format %0d: result %032h after %0d cycles, expected %032h after %0d",
                     number, kind, result, waited, expected, FIT_CYCLES);
          end
        end else begin
          passed = passed + 1;
        end

        // Check the result is held and the valid pulse is one cycle long
        @(negedge clk);
        if (result_valid || result !== expected) begin
          failed = failed + 1;
          if (failed <= 10) begin
            $display("block %0d format %0d: result not held after the valid pulse", number, kind);
          end
        end
        gap = $urandom(seed + number) % 3;
        repeat (gap) @(posedge clk);
      end
      if ((number + 1) % 250 == 0) begin
        $display("%0d blocks, %0d passed, %0d failed", number + 1, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "endpoint fit mismatches");
    end
    $finish;
  end

endmodule
