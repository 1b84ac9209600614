// Statistics unit test

module tb_tce_stats;

`include "tce_params.vh"
`include "tce_schedule.vh"

  localparam integer RECORD_BITS = 821;
  localparam integer RECORDS_MAX = 8192;

  reg                  clk = 1'b0;
  reg                  rst_n = 1'b0;
  reg                  block_start = 1'b0;
  reg  [511:0]         block;
  reg  [RECORD_BITS-1:0] records [0:RECORDS_MAX-1];
  wire [STEP_BITS-1:0] step;
  wire                 stats_enable;
  wire                 stats_clk;
  wire [47:0]          sums;
  wire [259:0]         cov;
  wire                 axis_enable;
  wire                 score_enable;
  wire                 fit_enable;
  wire                 fit_start;
  wire                 result_load;
  string               path;
  integer              number;
  integer              passed = 0;
  integer              failed = 0;
  reg                  good;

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
    .enable    (stats_enable),
    .scan_en   (1'b0),
    .gated_clk (stats_clk)
  );

  tce_stats u_stats (
    .clk   (stats_clk),
    .step  (step),
    .block (block),
    .sums  (sums),
    .cov   (cov)
  );

  always #5 clk = ~clk;

  task automatic wait_step(input integer target);
    while (step != target[STEP_BITS-1:0]) @(negedge clk);
  endtask

  initial begin
    path = "tests/unit/tce_stats/vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    $readmemh(path, records);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    number = 0;
    while (number < RECORDS_MAX && records[number][RECORD_BITS-1] === 1'b1) begin
      // Start a block
      @(negedge clk);
      block = records[number][511:0];
      block_start = 1'b1;
      @(negedge clk);
      block_start = 1'b0;

      // Compare the sums and, later, the covariance
      good = 1'b1;
      wait_step(SUMS_READY);
      if (sums !== records[number][559:512]) begin
        good = 1'b0;
        $display("block %0d: sums %h, expected %h", number, sums, records[number][559:512]);
      end
      wait_step(COV_READY);
      if (cov !== records[number][819:560]) begin
        good = 1'b0;
        $display("block %0d: cov %h, expected %h", number, cov, records[number][819:560]);
      end
      wait_step(FRONT_CYCLES);
      if (cov !== records[number][819:560] || sums !== records[number][559:512]) begin
        good = 1'b0;
        $display("block %0d: statistics not held until step %0d", number, FRONT_CYCLES);
      end

      if (good) passed = passed + 1;
      else failed = failed + 1;
      number = number + 1;
      if (number % 500 == 0) $display("%0d blocks checked", number);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tce_stats test failed");
    $finish;
  end

endmodule
