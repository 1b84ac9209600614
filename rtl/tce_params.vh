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

// Latest schedule step at which the result register may load
localparam integer RESULT_LIMIT = (LANES == 1) ? 409 :
                                  (LANES == 2) ? 250 :
                                  (LANES == 3) ? 188 : 154;

// Array size
localparam integer TILES = 8;
