// Tile schedule

// Endpoint fit
localparam integer FIT_PASS_CYCLES = (16 + LANES - 1) / LANES;
localparam integer FIT_SLOT_CYCLES = (FIT_PASS_CYCLES + 4 > 12) ? FIT_PASS_CYCLES + 4 : 12;
localparam integer FIT_ROUND_CYCLES = 4 * FIT_SLOT_CYCLES;
localparam integer FIT_LEAD_CYCLES = 13;
localparam integer FIT_TAIL_CYCLES = 11;
localparam integer FIT_CYCLES = FIT_LEAD_CYCLES + 2 * FIT_ROUND_CYCLES + 3 * FIT_SLOT_CYCLES
                              + FIT_PASS_CYCLES + FIT_TAIL_CYCLES;

// Front half
localparam integer STATS_START = 1;
localparam integer SUMS_READY = STATS_START + 4;
localparam integer COV_READY = STATS_START + 17;
localparam integer AXIS_ITERATION_CYCLES = 7;
localparam integer AXIS_READY = COV_READY + 5 + 4 * AXIS_ITERATION_CYCLES;
localparam integer SCORE_START = SUMS_READY;
localparam integer SCORE_READY = SCORE_START + 20;
localparam integer PROJECT_START = AXIS_READY - 1;
localparam integer FRONT_CYCLES = PROJECT_START + 19;
localparam integer RESULT_CYCLE = FRONT_CYCLES + FIT_CYCLES + 1;
localparam integer STEP_BITS = $clog2(RESULT_CYCLE + 1);
