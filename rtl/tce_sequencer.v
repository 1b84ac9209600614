// Tile sequencer

module tce_sequencer (
  clk,
  rst_n,
  block_start,
  step,
  stats_enable,
  axis_enable,
  score_enable,
  fit_enable,
  fit_start,
  result_load
);

`include "tce_params.vh"
`include "tce_schedule.vh"

  input                      clk;
  input                      rst_n;
  input                      block_start;
  output reg [STEP_BITS-1:0] step;
  output reg                 stats_enable;
  output reg                 axis_enable;
  output reg                 score_enable;
  output reg                 fit_enable;
  output reg                 fit_start;
  output reg                 result_load;

  localparam integer LAST_STEP = RESULT_CYCLE - 1;

  reg  [STEP_BITS-1:0] next_step;
  wire [31:0]          next = {{(32 - STEP_BITS){1'b0}}, next_step};

  // Count from 1 at the cycle after the fourth row until the result leaves
  always @(*) begin
    if (block_start) begin
      next_step = 1;
    end else if (step != 0 && step != LAST_STEP[STEP_BITS-1:0]) begin
      next_step = step + 1'b1;
    end else begin
      next_step = 0;
    end
  end

  // Register every strobe and gate enable from the next step
  always @(posedge clk) begin
    if (!rst_n) begin
      step <= 0;
      stats_enable <= 1'b0;
      axis_enable <= 1'b0;
      score_enable <= 1'b0;
      fit_enable <= 1'b0;
      fit_start <= 1'b0;
      result_load <= 1'b0;
    end else begin
      step <= next_step;
      stats_enable <= next >= STATS_START && next < COV_READY;
      axis_enable <= next >= COV_READY && next < AXIS_READY;
      score_enable <= (next >= SCORE_START - 1 && next < SCORE_READY)
                   || (next >= PROJECT_START && next < FRONT_CYCLES);
      fit_enable <= next >= FRONT_CYCLES && next <= FRONT_CYCLES + FIT_CYCLES;
      fit_start <= next == FRONT_CYCLES;
      result_load <= next == LAST_STEP;
    end
  end

endmodule
