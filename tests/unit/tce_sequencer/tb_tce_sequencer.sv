// Tile schedule test

module tb_tce_sequencer;

`include "tce_params.vh"
`include "tce_schedule.vh"

  localparam integer FRONT_LIMIT = (LANES == 1) ? 110 : (LANES == 2) ? 72 : FRONT_CYCLES;

  reg                  clk = 1'b0;
  reg                  rst_n = 1'b0;
  reg                  block_start = 1'b0;
  wire [STEP_BITS-1:0] step;
  wire                 stats_enable;
  wire                 axis_enable;
  wire                 score_enable;
  wire                 fit_enable;
  wire                 fit_start;
  wire                 result_load;
  integer              cycle;
  integer              block;
  integer              start_cycle;
  integer              result_cycle;
  integer              length;
  integer              fit_first;
  integer              fit_last;
  integer              errors = 0;
  reg                  legal;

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

  always #5 clk = ~clk;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("LANES=%0d block %0d: %s", LANES, block, message);
  endtask

  // Run one block from cycle 0 and record when each strobe falls
  task automatic run_block(input integer gap);
    start_cycle = -1;
    result_cycle = -1;
    length = -1;
    fit_first = -1;
    fit_last = -1;
    @(negedge clk);
    block_start = 1'b1;
    for (cycle = 0; cycle < gap; cycle = cycle + 1) begin
      @(negedge clk);
      block_start = 1'b0;
      if (fit_start) begin
        if (start_cycle >= 0) fail("second fit start");
        start_cycle = cycle + 1;
      end
      if (result_load) begin
        if (result_cycle >= 0) fail("second result load");
        result_cycle = cycle + 2;
      end
      if (fit_enable && fit_first < 0) fit_first = cycle + 1;
      if (fit_enable) fit_last = cycle + 1;
      if (step == 0 && length < 0) length = cycle + 1;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("LANES=%0d: front %0d, fit %0d, result step %0d, block time %0d, limit %0d",
             LANES, FRONT_CYCLES, FIT_CYCLES, RESULT_CYCLE, BLOCK_CYCLES, RESULT_LIMIT);

    // Measure one block after a long gap, then blocks back to back at the block time if it fits
    legal = 1'b1;
    for (block = 0; block < 3 && legal; block = block + 1) begin
      run_block((block == 0) ? 2 * RESULT_CYCLE + 2 : BLOCK_CYCLES);
      $display("block %0d: fit start %0d, fit clock %0d to %0d, result register %0d, schedule length %0d",
               block, start_cycle, fit_first, fit_last, result_cycle, length);
      if (start_cycle != FRONT_CYCLES) fail("fit start off the schedule");
      if (result_cycle != RESULT_CYCLE) fail("result off the schedule");
      if (fit_first != FRONT_CYCLES || fit_last != FRONT_CYCLES + FIT_CYCLES) fail("fit clock window");
      if (result_cycle != FRONT_CYCLES + FIT_CYCLES + 1) fail("result not one cycle after the fit");
      legal = result_cycle <= RESULT_LIMIT && length <= BLOCK_CYCLES && start_cycle <= FRONT_LIMIT;
    end

    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "schedule test failed");
    end
    if (legal) begin
      $display("LANES=%0d legal: result at %0d, limit %0d", LANES, result_cycle, RESULT_LIMIT);
    end else if (LANES <= 2) begin
      $display("LANES=%0d illegal: result at %0d, limit %0d, front %0d, front limit %0d",
               LANES, result_cycle, RESULT_LIMIT, start_cycle, FRONT_LIMIT);
      $display("0 passed, 1 failed");
      $fatal(1, "schedule test failed");
    end else begin
      $display("LANES=%0d illegal: result at %0d, limit %0d", LANES, result_cycle, RESULT_LIMIT);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
