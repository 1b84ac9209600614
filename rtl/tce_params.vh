// Engine sizing

// Set the lane count once for both levels; a test may override it with a define.
`ifndef TCE_LANES
`define TCE_LANES 1
`endif

localparam integer LANES = `TCE_LANES;

// Block time of a tile, in clk cycles
localparam integer BLOCK_CYCLES = (LANES == 1) ? 400 :
                                  (LANES == 2) ? 256 :
                                  (LANES == 3) ? 192 : 160;

// Latest result step, within both the block time and the scaled latency limit
localparam integer RESULT_LIMIT = (LANES == 1) ? 399 :
                                  (LANES == 2) ? 250 :
                                  (LANES == 3) ? 188 : 154;

// Array size
localparam integer TILES = 8;
