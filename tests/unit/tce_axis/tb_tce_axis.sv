// Principal axis unit test

module tb_tce_axis;

`include "tce_params.vh"
`include "tce_schedule.vh"

  localparam integer RECORD_BITS = 661;
  localparam integer RECORDS_MAX = 8192;
  localparam integer FIRST_AXIS = COV_READY + 5;

  reg                    clk = 1'b0;
  reg                    rst_n = 1'b0;
  reg                    block_start = 1'b0;
  reg  [259:0]           cov;
  reg  [RECORD_BITS-1:0] records [0:RECORDS_MAX-1];
  wire [STEP_BITS-1:0]   step;
  wire                   axis_enable;
  wire                   axis_clk;
  wire [47:0]            axis;
  wire                   stats_enable;
  wire                   score_enable;
  wire                   fit_enable;
  wire                   fit_start;
  wire                   result_load;
  reg  [159:0]           matrix;
  string                 path;
  integer                number;
  integer                iteration;
  integer                entry;
  integer                passed = 0;
  integer                failed = 0;
  reg                    good;

  tce_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_start  (block_start),
    .step         (step),
    .stats_enable (stats_enable),
    .axis_enable  (axis_enable),
    .score_enable (score_enable),
    .fit_enable   (fit_enable),
    .fit_start    (fit_start),
    .result_load  (result_load)
  );

  tce_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (axis_enable),
    .scan_en   (1'b0),
    .gated_clk (axis_clk)
  );

  tce_axis u_axis (
    .clk  (axis_clk),
    .step (step),
    .cov  (cov),
    .axis (axis)
  );

  always #5 clk = ~clk;

  always @(*) begin
    for (entry = 0; entry < 10; entry = entry + 1) begin
      matrix[16 * entry +: 16] = u_axis.matrix[entry];
    end
  end

  task automatic wait_step(input integer target);
    while (step != target[STEP_BITS-1:0]) @(negedge clk);
  endtask

  initial begin
    path = "tests/unit/tce_axis/vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    $readmemh(path, records);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    number = 0;
    while (number < RECORDS_MAX && records[number][RECORD_BITS-1] === 1'b1) begin
      // Start a block with its covariance
      @(negedge clk);
      block_start = 1'b1;
      @(negedge clk);
      block_start = 1'b0;
      cov = 260'd0;
      wait_step(COV_READY);
      cov = records[number][259:0];

      // Compare the scaled matrix and the axis after every iteration
      good = 1'b1;
      wait_step(COV_READY + 2);
      if (matrix !== records[number][419:260]) begin
        good = 1'b0;
        $display("block %0d: matrix %h, expected %h", number, matrix, records[number][419:260]);
      end
      for (iteration = 0; iteration < 5; iteration = iteration + 1) begin
        wait_step(FIRST_AXIS + AXIS_ITERATION_CYCLES * iteration);
        if (axis !== records[number][420 + 48 * iteration +: 48]) begin
          good = 1'b0;
          $display("block %0d: axis step %0d %h, expected %h", number, iteration, axis,
                   records[number][420 + 48 * iteration +: 48]);
        end
      end
      if (FIRST_AXIS + AXIS_ITERATION_CYCLES * 4 != AXIS_READY) begin
        good = 1'b0;
        $display("axis ready at step %0d, schedule says %0d", FIRST_AXIS + AXIS_ITERATION_CYCLES * 4,
                 AXIS_READY);
      end
      wait_step(FRONT_CYCLES);
      if (axis !== records[number][612 +: 48]) begin
        good = 1'b0;
        $display("block %0d: axis not held until step %0d", number, FRONT_CYCLES);
      end

      if (good) passed = passed + 1;
      else failed = failed + 1;
      number = number + 1;
      if (number % 500 == 0) $display("%0d blocks checked", number);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tce_axis test failed");
    $finish;
  end

endmodule
