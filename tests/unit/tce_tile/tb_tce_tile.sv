// Tile unit test through the bus pins

module tb_tce_tile;

`include "tce_params.vh"
`include "tce_schedule.vh"

  localparam integer RECORD_BITS = 954;
  localparam integer RECORDS_MAX = 2048;
  localparam integer EDGES_MAX = 1200000;
  localparam integer RESET_BLOCK = 5;

  // Space blocks by the block time, or by the schedule where a lane count is too slow for it
  localparam integer SPACING = (RESULT_CYCLE + 1 > BLOCK_CYCLES) ? RESULT_CYCLE + 1 : BLOCK_CYCLES;

  reg                    clk = 1'b0;
  reg                    rst_n = 1'b0;
  reg  [127:0]           in_w_data = 128'd0;
  reg                    in_w_valid = 1'b0;
  reg  [2:0]             in_w_tag = 3'd0;
  reg                    in_w_format = 1'b0;
  reg  [127:0]           res_w_data = 128'd0;
  reg                    res_w_valid = 1'b0;
  wire [3:0]             scan_out;
  wire [127:0]           in_e_data;
  wire                   in_e_valid;
  wire [2:0]             in_e_tag;
  wire                   in_e_format;
  wire [127:0]           res_e_data;
  wire                   res_e_valid;
  reg  [RECORD_BITS-1:0] records [0:RECORDS_MAX-1];
  string                 path;
  integer                blocks;
  integer                number;
  integer                edge_number;
  integer                fourth [0:RECORDS_MAX-1];
  integer                passed = 0;
  integer                failed = 0;
  integer                bus_errors = 0;
  integer                row;
  integer                plan_row;
  integer                plan_edge;
  integer                gap;
  integer                seed = 1;

  // Planned traffic, by the edge that samples it
  reg  [7:0]             beat_kind [0:EDGES_MAX-1];
  reg  [15:0]            beat_block [0:EDGES_MAX-1];
  reg                    result_due [0:EDGES_MAX-1];
  reg                    reset_due [0:EDGES_MAX-1];
  reg                    started = 1'b0;

  tce_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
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
    .res_e_valid (res_e_valid)
  );

  always #5 clk = ~clk;

  initial begin
    path = "tests/unit/tce_tile/vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(path, records);
    blocks = 0;
    while (blocks < RECORDS_MAX && records[blocks][RECORD_BITS-1] === 1'b1) blocks = blocks + 1;
    $display("LANES=%0d: %0d blocks, result at step %0d, block time %0d", LANES, blocks, RESULT_CYCLE,
             BLOCK_CYCLES);

    // Plan each block's rows: row 3 one block time or a little more after the last,
    // rows 0 to 2 spread over the schedule before it
    for (plan_edge = 0; plan_edge < EDGES_MAX; plan_edge = plan_edge + 1) begin
      beat_kind[plan_edge] = 8'd0;
      result_due[plan_edge] = 1'b0;
      reset_due[plan_edge] = 1'b0;
    end
    for (number = 0; number < blocks; number = number + 1) begin
      fourth[number] = (number == 0) ? 40 : fourth[number - 1] + SPACING + (($urandom % 4 == 0) ? $urandom % 20 : 0);
      gap = (number == 0 || number == RESET_BLOCK + 1) ? 1 : 1 + $urandom % ((SPACING - 8) / 3);
      for (plan_row = 0; plan_row < 4; plan_row = plan_row + 1) begin
        plan_edge = fourth[number] - (3 - plan_row) * gap;
        beat_kind[plan_edge] = 8'd1 + plan_row[7:0];
        beat_block[plan_edge] = number[15:0];
      end
      if (number != RESET_BLOCK) result_due[fourth[number] + RESULT_CYCLE] = 1'b1;
    end

    // Reset in the middle of one block's schedule, after a stray row of the next, which
    // must both be forgotten
    beat_kind[fourth[RESET_BLOCK] + FRONT_CYCLES + 20] = 8'd1;
    beat_block[fourth[RESET_BLOCK] + FRONT_CYCLES + 20] = 16'd0;
    for (plan_edge = 0; plan_edge < 3; plan_edge = plan_edge + 1) begin
      reset_due[fourth[RESET_BLOCK] + FRONT_CYCLES + 30 + plan_edge] = 1'b1;
    end
  end

  // Drive each edge's beat: a row of ours, a beat for another tile, or an idle bus
  always @(negedge clk) begin
    if (started && edge_number < EDGES_MAX) begin
      rst_n <= !reset_due[edge_number];
      if (beat_kind[edge_number] != 8'd0) begin
        row = beat_kind[edge_number] - 1;
        in_w_valid <= 1'b1;
        in_w_tag <= 3'd0;
        in_w_data <= records[beat_block[edge_number]][128 * row +: 128];
        in_w_format <= records[beat_block[edge_number]][512];
      end else begin
        in_w_valid <= ($urandom % 3 == 0);
        in_w_tag <= 3'd1 + 3'($urandom % 7);
        in_w_data <= {$urandom, $urandom, $urandom, $urandom};
        in_w_format <= 1'($urandom);
      end
      res_w_valid <= !result_due[edge_number] && ($urandom % 5 == 0);
      res_w_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Check what the front half hands to the fit at its start
  integer starts_seen = 0;
  integer front_errors = 0;
  wire [311:0] fit_inputs = {u_tile.second_start, u_tile.first_start, u_tile.mode6_start, u_tile.bc1_start,
                             u_tile.shape_second, u_tile.shape_first};

  always @(negedge clk) begin
    if (rst_n && u_tile.fit_start) begin
      if (fit_inputs !== records[starts_seen][952:641] || u_tile.block !== records[starts_seen][511:0]
          || u_tile.format !== records[starts_seen][512]) begin
        front_errors = front_errors + 1;
        $display("block %0d: fit inputs %h, expected %h", starts_seen, fit_inputs, records[starts_seen][952:641]);
      end
      starts_seen = starts_seen + 1;
    end
    if (rst_n && u_tile.result_load && starts_seen > 0) begin
      if (fit_inputs !== records[starts_seen - 1][952:641] || u_tile.block !== records[starts_seen - 1][511:0]
          || u_tile.format !== records[starts_seen - 1][512]) begin
        front_errors = front_errors + 1;
        $display("block %0d: fit inputs not held until the result", starts_seen - 1);
      end
    end
  end

  // Check every register of both buses one edge later
  reg  [127:0] last_in_data;
  reg          last_in_valid;
  reg  [2:0]   last_in_tag;
  reg          last_in_format;
  reg  [127:0] last_res_data;
  reg          last_res_valid;
  integer      due_block;

  always @(posedge clk) begin
    if (started) begin
      last_in_data <= in_w_data;
      last_in_valid <= in_w_valid;
      last_in_tag <= in_w_tag;
      last_in_format <= in_w_format;
      last_res_data <= res_w_data;
      last_res_valid <= res_w_valid;
      edge_number <= edge_number + 1;
    end
  end

  always @(negedge clk) begin
    if (started && edge_number > 1 && reset_due[edge_number - 1]) begin
      if (res_e_valid !== 1'b0 || in_e_valid !== 1'b0 || u_tile.step != 0) begin
        bus_errors = bus_errors + 1;
        $display("edge %0d: reset left a valid bit or the schedule running", edge_number - 1);
      end
    end else if (started && edge_number > 1) begin
      if (in_e_data !== last_in_data || in_e_tag !== last_in_tag - 3'd1 || in_e_format !== last_in_format
          || in_e_valid !== (last_in_valid && last_in_tag != 3'd0)) begin
        bus_errors = bus_errors + 1;
        if (bus_errors < 10) $display("edge %0d: input bus passed on wrongly", edge_number - 1);
      end
      if (result_due[edge_number - 1]) begin
        due_block = -1;
        for (number = 0; number < blocks; number = number + 1) begin
          if (fourth[number] + RESULT_CYCLE == edge_number - 1) due_block = number;
        end
        if (res_e_valid === 1'b1 && res_e_data === records[due_block][640:513]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          $display("block %0d format %0d: result %h valid %b, expected %h", due_block,
                   records[due_block][512], res_e_data, res_e_valid, records[due_block][640:513]);
        end
        if ((passed + failed) % 50 == 0) $display("%0d blocks checked", passed + failed);
        if (passed + failed == blocks - 1) begin
          $display("front half: %0d fit starts checked, %0d wrong; bus errors %0d", starts_seen, front_errors,
                   bus_errors);
          $display("%0d passed, %0d failed", passed, failed + (bus_errors != 0) + (front_errors != 0));
          if (failed != 0 || bus_errors != 0 || front_errors != 0) $fatal(1, "tce_tile test failed");
          $finish;
        end
      end else if (res_e_valid !== last_res_valid || (last_res_valid && res_e_data !== last_res_data)) begin
        bus_errors = bus_errors + 1;
        if (bus_errors < 10) $display("edge %0d: result bus passed on wrongly", edge_number - 1);
      end
    end
  end

  initial begin
    edge_number = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
  end

endmodule
