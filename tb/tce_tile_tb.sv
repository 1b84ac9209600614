// Encoder tile testbench

`timescale 1ns / 1ps

module tce_tile_tb;

  `include "tce_params.vh"

  // Result step of the plan's schedule table
  localparam integer PLAN_RESULT_CYCLE = (LANES == 1) ? 330 : (LANES == 2) ? 234 : (LANES == 3) ? 232 : 230;

  // Latency limit of the requirements at a 256-cycle block time, scaled to this block time
  localparam integer LATENCY_LIMIT = 272 * BLOCK_CYCLES / 256;

  localparam integer MAX_BLOCKS = 1024;
  localparam integer MAX_PENDING = 8;
  localparam integer MAX_ERRORS_SHOWN = 20;

  // Run settings
  string test_name;
  integer seed;
  real period_ns;
  integer cycle_limit;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [127:0] in_w_data;
  logic in_w_valid;
  logic [2:0] in_w_tag;
  logic in_w_format;
  wire [127:0] in_e_data;
  wire in_e_valid;
  wire [2:0] in_e_tag;
  wire in_e_format;
  logic [127:0] res_w_data;
  logic res_w_valid;
  wire [127:0] res_e_data;
  wire res_e_valid;

  tce_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_w_data(in_w_data),
    .in_w_valid(in_w_valid),
    .in_w_tag(in_w_tag),
    .in_w_format(in_w_format),
    .in_e_data(in_e_data),
    .in_e_valid(in_e_valid),
    .in_e_tag(in_e_tag),
    .in_e_format(in_e_format),
    .res_w_data(res_w_data),
    .res_w_valid(res_w_valid),
    .res_e_data(res_e_data),
    .res_e_valid(res_e_valid)
  );

  // Case data
  logic [131:0] row_mem [0:4 * MAX_BLOCKS - 1];
  logic [127:0] result_mem [0:MAX_BLOCKS - 1];
  integer block_count;

  // Results
  integer passed;
  integer failed;
  integer errors_shown;

  // Edge numbers and the values that the last edge saw
  integer edge_number;
  bit last_rst_n;
  bit last_in_valid;
  logic [2:0] last_in_tag;
  bit last_in_format;
  logic [127:0] last_in_data;
  bit last_res_valid;
  logic [127:0] last_res_data;

  // Plan for the next edge
  bit plan_row;
  logic [131:0] plan_row_word;
  bit plan_rst_n;

  // Blocks taken and waiting for their result
  integer rows_taken;
  integer pending_count;
  integer pending_start [0:MAX_PENDING - 1];
  logic [127:0] pending_result [0:MAX_PENDING - 1];
  integer pending_block [0:MAX_PENDING - 1];
  integer result_cycle;
  integer results_checked;

  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic integer random_below(integer limit);
    return integer'(next_random() % limit);
  endfunction

  function automatic bit chance(integer percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic report_error(string message);
    failed = failed + 1;
    if (errors_shown < MAX_ERRORS_SHOWN) begin
      $display("ERROR edge %0d: %s", edge_number, message);
      errors_shown = errors_shown + 1;
    end
  endtask

  task automatic check(bit condition, string message);
    if (condition) begin
      passed = passed + 1;
      $display("edge %0d: pass: %s", edge_number, message);
    end else begin
      report_error(message);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Generate the clock
  // Read the period here as well, because this process may start before the one that reads the other settings.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Check the east pins against what the last edge loaded
  task automatic check_edge();
    integer due;

    if (!last_rst_n) begin
      if (in_e_valid !== 1'b0 || res_e_valid !== 1'b0) begin
        report_error($sformatf("in_e_valid %b res_e_valid %b after a reset edge", in_e_valid, res_e_valid));
      end
      return;
    end

    // Input bus register
    if (in_e_data !== last_in_data || in_e_format !== last_in_format || in_e_tag !== last_in_tag - 3'd1
        || in_e_valid !== (last_in_valid && last_in_tag != 0)) begin
      report_error($sformatf("input bus: west valid %b tag %0d format %b data %h, east valid %b tag %0d format %b data %h",
                             last_in_valid, last_in_tag, last_in_format, last_in_data,
                             in_e_valid, in_e_tag, in_e_format, in_e_data));
    end

    // Find the block whose result is due at this edge, measuring the result cycle on the first
    due = -1;
    if (pending_count > 0) begin
      if (result_cycle < 0) begin
        if (res_e_valid === 1'b1 && !last_res_valid) begin
          result_cycle = edge_number - pending_start[0];
          $display("FIGURE result_cycle %0d", result_cycle);
          check(result_cycle == PLAN_RESULT_CYCLE && result_cycle <= RESULT_LIMIT,
                $sformatf("result cycle %0d, planned %0d, limit %0d", result_cycle, PLAN_RESULT_CYCLE,
                          RESULT_LIMIT));
          due = 0;
        end else if (edge_number - pending_start[0] >= BLOCK_CYCLES) begin
          report_error($sformatf("no result within %0d cycles of block %0d", BLOCK_CYCLES, pending_block[0]));
          result_cycle = BLOCK_CYCLES;
        end
      end else if (pending_start[0] + result_cycle == edge_number) begin
        due = 0;
      end
    end

    // Result bus register
    if (due == 0) begin
      if (res_e_valid === 1'b1 && res_e_data === pending_result[0]) begin
        passed = passed + 1;
      end else begin
        report_error($sformatf("block %0d at cycle %0d: res_e_valid %b data %h, model %h",
                               pending_block[0], edge_number - pending_start[0], res_e_valid, res_e_data,
                               pending_result[0]));
      end
      results_checked = results_checked + 1;
      if (results_checked % 10 == 0) begin
        $display("edge %0d: %0d blocks checked", edge_number, results_checked);
      end
      for (int k = 1; k < pending_count; k++) begin
        pending_start[k - 1] = pending_start[k];
        pending_result[k - 1] = pending_result[k];
        pending_block[k - 1] = pending_block[k];
      end
      pending_count = pending_count - 1;
    end else if (res_e_valid !== last_res_valid || res_e_data !== last_res_data) begin
      report_error($sformatf("result bus: west valid %b data %h, east valid %b data %h",
                             last_res_valid, last_res_data, res_e_valid, res_e_data));
    end
  endtask

  // Keep the west result bus quiet where a result is due, or while the result cycle is unknown
  function automatic bit result_slot_free(integer next_edge);
    if (pending_count == 0) begin
      return 1'b1;
    end
    if (result_cycle < 0) begin
      return 1'b0;
    end
    for (int k = 0; k < pending_count; k++) begin
      if (pending_start[k] + result_cycle == next_edge) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Advance one cycle: drive the plan for the next edge, then check what the last edge loaded
  task automatic tick(integer block);
    @(negedge clk);
    last_rst_n = rst_n;
    last_in_valid = in_w_valid;
    last_in_tag = in_w_tag;
    last_in_format = in_w_format;
    last_in_data = in_w_data;
    last_res_valid = res_w_valid;
    last_res_data = res_w_data;

    // Drive the next edge
    rst_n = plan_rst_n;
    if (plan_row) begin
      in_w_valid = 1'b1;
      in_w_tag = 3'd0;
      in_w_format = plan_row_word[128];
      in_w_data = plan_row_word[127:0];
    end else begin
      in_w_data = random_word();
      in_w_format = next_random() % 2 == 1;
      if (chance(35)) begin
        in_w_valid = 1'b1;
        in_w_tag = 3'(1 + random_below(7));
      end else begin
        in_w_valid = 1'b0;
        in_w_tag = chance(50) ? 3'd0 : 3'(random_below(8));
      end
    end
    res_w_data = random_word();
    res_w_valid = result_slot_free(edge_number + 1) && chance(40);

    // Book a row that the tile takes at the next edge
    if (plan_rst_n && plan_row) begin
      rows_taken = rows_taken + 1;
      if (rows_taken == 4) begin
        rows_taken = 0;
        if (pending_count == MAX_PENDING) begin
          report_error("bench pending list full");
        end else begin
          pending_start[pending_count] = edge_number + 1;
          pending_result[pending_count] = result_mem[block];
          pending_block[pending_count] = block;
          pending_count = pending_count + 1;
        end
      end
    end
    plan_row = 1'b0;

    #(period_ns / 4.0);
    check_edge();
    if (!rst_n) begin
      rows_taken = 0;
      pending_count = 0;
    end
    if (edge_number > cycle_limit) begin
      report_error($sformatf("watchdog: run not finished after %0d edges", cycle_limit));
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    edge_number = edge_number + 1;
  end

  // Send the first rows of a block at the given edges, the fourth at edge fourth
  task automatic send_block(integer block, integer rows, integer first, integer second, integer third,
                            integer fourth);
    integer row;
    integer last;

    row = 0;
    last = rows == 1 ? first : rows == 2 ? second : rows == 3 ? third : fourth;
    while (edge_number + 1 <= last) begin
      if (row < rows && (edge_number + 1 == (row == 0 ? first : row == 1 ? second : row == 2 ? third : fourth))) begin
        plan_row = 1'b1;
        plan_row_word = row_mem[4 * block + row];
        row = row + 1;
      end
      tick(block);
    end
  endtask

  // Pick three edges for rows 0 to 2 in (after, fourth)
  task automatic scatter_rows(integer after, integer fourth, output integer first, output integer second,
                              output integer third);
    integer span;

    span = fourth - after - 1;
    if (span < 3 || chance(25)) begin
      first = fourth - 3;
      second = fourth - 2;
      third = fourth - 1;
    end else if (chance(30)) begin
      first = after + 1;
      second = after + 2;
      third = after + 3;
    end else begin
      first = after + 1 + random_below(span - 2);
      second = first + 1 + random_below(fourth - first - 2);
      third = second + 1 + random_below(fourth - second - 1);
    end
  endtask

  task automatic idle(integer cycles);
    repeat (cycles) tick(0);
  endtask

  task automatic reset_tile(integer length);
    plan_rst_n = 1'b0;
    repeat (length) tick(0);
    plan_rst_n = 1'b1;
  endtask

  initial begin
    integer previous_start;
    integer first;
    integer second;
    integer third;
    integer fourth;
    integer gap;
    integer kind;
    integer failed_before;
    integer after;
    integer late;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "spaced";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    random_state = 32'h6C078965 ^ (32'(seed) * 32'h9E3779B9);
    for (int k = 0; k < test_name.len(); k++) begin
      random_state = (random_state ^ 32'(test_name[k])) * 32'h01000193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    for (int k = 0; k < MAX_BLOCKS; k++) begin
      result_mem[k] = '1;
    end
    $readmemh("tests/cases/tile/rows.hex", row_mem);
    $readmemh("tests/cases/tile/results.hex", result_mem);
    block_count = 0;
    // Count the blocks up to the first word left at all ones, which no BC1 or BC7 block can be
    while (block_count < MAX_BLOCKS && result_mem[block_count] !== '1) begin
      block_count = block_count + 1;
    end

    passed = 0;
    failed = 0;
    errors_shown = 0;
    edge_number = 0;
    rows_taken = 0;
    pending_count = 0;
    result_cycle = -1;
    results_checked = 0;
    plan_row = 1'b0;
    plan_rst_n = 1'b0;
    cycle_limit = (block_count + 4) * (BLOCK_CYCLES + 80) + 2000;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    in_w_valid = 1'b0;
    in_w_tag = 3'd0;
    in_w_format = 1'b0;
    in_w_data = '0;
    res_w_valid = 1'b0;
    res_w_data = '0;

    $display("test %s seed %0d period %.3f ns, %0d blocks, LANES %0d, block time %0d, result step %0d, limit %0d",
             test_name, seed, period_ns, block_count, LANES, BLOCK_CYCLES, PLAN_RESULT_CYCLE, RESULT_LIMIT);
    check(block_count > 0, $sformatf("%0d blocks read", block_count));
    check(BLOCK_CYCLES == (LANES == 1 ? 400 : LANES == 2 ? 256 : LANES == 3 ? 192 : 160),
          "block time matches the lane count");
    check(RESULT_LIMIT <= BLOCK_CYCLES - 1 && 16 + RESULT_LIMIT <= LATENCY_LIMIT,
          $sformatf("result limit %0d within the block time less one (%0d) and the latency limit less 16 (%0d)",
                    RESULT_LIMIT, BLOCK_CYCLES - 1, LATENCY_LIMIT - 16));

    // Power up
    #(period_ns * 0.3);
    reset_tile(4);
    idle(3);

    previous_start = edge_number + 1 - BLOCK_CYCLES;
    for (int block = 0; block < block_count; block++) begin
      gap = 0;
      if (test_name == "gaps" && chance(50)) begin
        gap = 1 + random_below(60);
      end
      after = edge_number + 1;
      fourth = previous_start + BLOCK_CYCLES + gap;
      if (fourth < after + 4) begin
        fourth = after + 4;
      end
      if (test_name == "spaced") begin
        first = fourth - 3;
        second = fourth - 2;
        third = fourth - 1;
      end else begin
        scatter_rows(after, fourth, first, second, third);
      end

      // Cut some blocks short with a reset of one to four edges
      if (test_name == "reset" && block % 4 == 1) begin
        kind = (block / 4) % 4;
        failed_before = failed;
        late = result_cycle > 2 ? result_cycle : BLOCK_CYCLES / 2;
        if (kind == 0) begin
          send_block(block, 1 + random_below(3), first, second, third, fourth);
          idle(random_below(3));
          $display("edge %0d: reset after %0d rows of block %0d", edge_number, rows_taken, block);
        end else begin
          send_block(block, 4, first, second, third, fourth);
          if (kind == 1) begin
            idle(1 + random_below(late - 2));
          end else if (kind == 2) begin
            idle(late - 2);
          end else begin
            idle(late - 1);
          end
          $display("edge %0d: reset at cycle %0d of block %0d", edge_number,
                   edge_number + 2 - pending_start[0], block);
        end
        reset_tile(1 + random_below(4));
        idle(late + 4);
        check(failed == failed_before, $sformatf("block %0d discarded by the reset, nothing on the result bus", block));
        previous_start = edge_number + 1 - BLOCK_CYCLES;
        continue;
      end

      send_block(block, 4, first, second, third, fourth);
      previous_start = fourth;
    end

    // Drain
    while (pending_count > 0) begin
      tick(0);
    end
    idle(8);
    check(result_cycle > 0, $sformatf("result cycle %0d for every block, %0d blocks checked",
                                      result_cycle, results_checked));
    finish_run();
  end

endmodule
