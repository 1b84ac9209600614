// Shape score and start endpoint unit test

module tb_tce_partition_score;

`include "tce_params.vh"
`include "tce_schedule.vh"

  localparam integer RECORD_BITS = 2301;
  localparam integer RECORDS_MAX = 4096;
  localparam integer RANK_STEP = SCORE_START + 4;
  localparam integer TRACK_STEP = PROJECT_START + 2;

  // Field offsets in a record
  localparam integer SUMS_AT = 512;
  localparam integer AXIS_AT = 548;
  localparam integer SHAPES_AT = 596;
  localparam integer STARTS_AT = 604;
  localparam integer SCORES_AT = 908;
  localparam integer RGB_AT = 1580;
  localparam integer RGBA_AT = 1932;

  reg                    clk = 1'b0;
  reg                    rst_n = 1'b0;
  reg                    block_start = 1'b0;
  reg  [511:0]           block;
  reg  [35:0]            sums;
  reg  [47:0]            axis;
  reg  [RECORD_BITS-1:0] records [0:RECORDS_MAX-1];
  reg  [RECORD_BITS-1:0] record;
  wire [STEP_BITS-1:0]   step;
  wire                   score_enable;
  wire                   score_clk;
  wire [3:0]             shape_first;
  wire [3:0]             shape_second;
  wire [47:0]            bc1_start;
  wire [63:0]            mode6_start;
  wire [95:0]            first_start;
  wire [95:0]            second_start;
  wire                   stats_enable;
  wire                   axis_enable;
  wire                   fit_enable;
  wire                   fit_start;
  wire                   result_load;
  wire [303:0]           starts = {second_start, first_start, mode6_start, bc1_start};
  reg  [671:0]           scores;
  reg  [351:0]           rgb;
  reg  [367:0]           rgba;
  string                 path;
  integer                number;
  integer                at;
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
    .enable    (score_enable),
    .scan_en   (1'b0),
    .gated_clk (score_clk)
  );

  tce_partition_score u_score (
    .clk          (score_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step         (step),
    .block        (block),
    .sums         (sums),
    .axis         (axis),
    .shape_first  (shape_first),
    .shape_second (shape_second),
    .bc1_start    (bc1_start),
    .mode6_start  (mode6_start),
    .first_start  (first_start),
    .second_start (second_start)
  );

  always #5 clk = ~clk;

  task automatic check(input string name, input [671:0] value, input [671:0] expected);
    if (value !== expected) begin
      good = 1'b0;
      $display("block %0d: %s %h, expected %h", number, name, value, expected);
    end
  endtask

  initial begin
    path = "tests/unit/tce_partition_score/vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    $readmemh(path, records);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    number = 0;
    while (number < RECORDS_MAX && records[number][RECORD_BITS-1] === 1'b1) begin
      record = records[number];

      // Start a block; the sums and the axis arrive when the schedule has them
      @(negedge clk);
      block = record[511:0];
      sums = 36'd0;
      axis = 48'd0;
      block_start = 1'b1;
      @(negedge clk);
      block_start = 1'b0;

      // Capture the scores and projections as they pass
      good = 1'b1;
      at = 1;
      while (at <= FRONT_CYCLES) begin
        if (at == SUMS_READY) sums = record[SUMS_AT +: 36];
        if (at == AXIS_READY) axis = record[AXIS_AT +: 48];
        if (at >= RANK_STEP && at < RANK_STEP + 16) scores[42 * (at - RANK_STEP) +: 42] = u_score.score;
        if (at >= TRACK_STEP && at < TRACK_STEP + 16) begin
          rgb[22 * (at - TRACK_STEP) +: 22] = u_score.rgb;
          rgba[23 * (at - TRACK_STEP) +: 23] = u_score.rgba;
        end
        if (at == SCORE_READY) check("shapes", {shape_second, shape_first}, record[SHAPES_AT +: 8]);
        @(negedge clk);
        at = at + 1;
      end

      // Compare everything at the fit start
      check("scores", scores, record[SCORES_AT +: 672]);
      check("rgb", rgb, record[RGB_AT +: 352]);
      check("rgba", rgba, record[RGBA_AT +: 368]);
      check("shapes", {shape_second, shape_first}, record[SHAPES_AT +: 8]);
      check("starts", starts, record[STARTS_AT +: 304]);

      if (good) passed = passed + 1;
      else failed = failed + 1;
      number = number + 1;
      if (number % 500 == 0) $display("%0d blocks checked", number);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tce_partition_score test failed");
    $finish;
  end

endmodule
