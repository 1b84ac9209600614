// Encoder tile

module tce_tile (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input  [127:0] in_w_data,
  input          in_w_valid,
  input  [2:0]   in_w_tag,
  input          in_w_format,
  output [127:0] in_e_data,
  output         in_e_valid,
  output [2:0]   in_e_tag,
  output         in_e_format,
  input  [127:0] res_w_data,
  input          res_w_valid,
  output [127:0] res_e_data,
  output         res_e_valid
);

`include "tce_params.vh"
`include "tce_schedule.vh"

  wire [3:0]           row_load;
  wire [511:0]         block;
  wire                 format;
  wire [STEP_BITS-1:0] step;
  wire                 stats_enable;
  wire                 axis_enable;
  wire                 score_enable;
  wire                 fit_enable;
  wire                 fit_start;
  wire                 result_load;
  wire                 stats_clk;
  wire                 axis_clk;
  wire                 score_clk;
  wire                 fit_clk;
  wire [47:0]          sums;
  wire [259:0]         cov;
  wire [47:0]          axis;
  wire [3:0]           shape_first;
  wire [3:0]           shape_second;
  wire [47:0]          bc1_start;
  wire [63:0]          mode6_start;
  wire [95:0]          first_start;
  wire [95:0]          second_start;
  wire [127:0]         result;
  wire                 result_valid;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  tce_tile_link u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_w_data   (in_w_data),
    .in_w_valid  (in_w_valid),
    .in_w_tag    (in_w_tag),
    .in_w_format (in_w_format),
    .in_e_data   (in_e_data),
    .in_e_valid  (in_e_valid),
    .in_e_tag    (in_e_tag),
    .in_e_format (in_e_format),
    .res_w_data  (res_w_data),
    .res_w_valid (res_w_valid),
    .res_e_data  (res_e_data),
    .res_e_valid (res_e_valid),
    .row_load    (row_load),
    .result_load (result_load),
    .result_data (result)
  );

  tce_block_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .row_data   (in_e_data),
    .row_format (in_e_format),
    .row_load   (row_load),
    .block      (block),
    .format     (format)
  );

  tce_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_start  (row_load[3]),
    .step         (step),
    .stats_enable (stats_enable),
    .axis_enable  (axis_enable),
    .score_enable (score_enable),
    .fit_enable   (fit_enable),
    .fit_start    (fit_start),
    .result_load  (result_load)
  );

  // Gate each datapath group outside its part of the schedule
  tce_clock_gate u_stats_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stats_enable),
    .scan_en   (scan_en),
    .gated_clk (stats_clk)
  );

  tce_clock_gate u_axis_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (axis_enable),
    .scan_en   (scan_en),
    .gated_clk (axis_clk)
  );

  tce_clock_gate u_score_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (score_enable),
    .scan_en   (scan_en),
    .gated_clk (score_clk)
  );

  tce_clock_gate u_fit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fit_enable),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  tce_stats u_stats (
    .clk   (stats_clk),
    .step  (step),
    .block (block),
    .sums  (sums),
    .cov   (cov)
  );

  tce_axis u_axis (
    .clk  (axis_clk),
    .step (step),
    .cov  (cov),
    .axis (axis)
  );

  tce_partition_score u_score (
    .clk          (score_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step         (step),
    .block        (block),
    .sums         (sums[35:0]),
    .axis         (axis),
    .shape_first  (shape_first),
    .shape_second (shape_second),
    .bc1_start    (bc1_start),
    .mode6_start  (mode6_start),
    .first_start  (first_start),
    .second_start (second_start)
  );

  tce_endpoint_fit u_fit (
    .clk          (fit_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (fit_start),
    .texels       (block),
    .format       (format),
    .bc1_start    (bc1_start),
    .mode6_start  (mode6_start),
    .shape_first  (shape_first),
    .shape_second (shape_second),
    .first_start  (first_start),
    .second_start (second_start),
    .result       (result),
    .result_valid (result_valid)
  );

endmodule
