// Index pass testbench

module tb_tce_projection_lane;

  localparam integer RECORDS_MAX = 4096;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          start = 1'b0;
  reg  [1:0]   candidate = 2'd0;
  reg  [127:0] colors = 128'd0;
  reg  [511:0] texels = 512'd0;
  reg          issue_valid = 1'b0;
  reg          issue_first = 1'b0;
  reg          issue_pass3 = 1'b0;
  reg          issue_subset = 1'b0;
  reg  [3:0]   issue_index = 4'd0;
  wire [87:0]  directions;
  wire [63:0]  lows;
  wire [284:0] thresholds;
  wire [41:0]  bases;
  wire [71:0]  bc1_palette;
  wire         sum_valid;
  wire         sum_first;
  wire         sum_pass3;
  wire [1:0]   sum_candidate;
  wire [3:0]   sum_index;
  wire [3:0]   sum_position;
  wire [6:0]   sum_weight;
  wire [12:0]  sum_weight_square;
  wire [31:0]  sum_texel;
  wire [63:0]  sum_products;
  wire         error_valid;
  wire         error_first;
  wire [17:0]  error_value;

  tce_fit_setup setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .candidate(candidate),
    .colors(colors),
    .directions(directions),
    .lows(lows),
    .thresholds(thresholds),
    .bases(bases),
    .bc1_palette(bc1_palette)
  );

  tce_projection_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_pass3(issue_pass3),
    .issue_candidate(candidate),
    .issue_subset(issue_subset),
    .issue_index(issue_index),
    .texels(texels),
    .directions(directions),
    .lows(lows),
    .thresholds(thresholds),
    .bases(bases),
    .bc1_palette(bc1_palette),
    .sum_valid(sum_valid),
    .sum_first(sum_first),
    .sum_pass3(sum_pass3),
    .sum_candidate(sum_candidate),
    .sum_index(sum_index),
    .sum_position(sum_position),
    .sum_weight(sum_weight),
    .sum_weight_square(sum_weight_square),
    .sum_texel(sum_texel),
    .sum_products(sum_products),
    .error_valid(error_valid),
    .error_first(error_first),
    .error_value(error_value)
  );

  always #0.5 clk = ~clk;

  function [6:0] weight;
    input [1:0] kind;
    input [3:0] position;
    reg   [6:0] table6 [0:15];
    reg   [6:0] table1 [0:7];
    begin
      table6 = '{7'd0, 7'd4, 7'd9, 7'd13, 7'd17, 7'd21, 7'd26, 7'd30,
                 7'd34, 7'd38, 7'd43, 7'd47, 7'd51, 7'd55, 7'd60, 7'd64};
      table1 = '{7'd0, 7'd9, 7'd18, 7'd27, 7'd37, 7'd46, 7'd55, 7'd64};
      if (kind == 2'd0) begin
        weight = {3'd0, position};
      end else if (kind == 2'd1) begin
        weight = table6[position];
      end else begin
        weight = table1[position[2:0]];
      end
    end
  endfunction

  reg [1023:0] records [0:RECORDS_MAX - 1];
  reg [1023:0] record;
  string       path;
  integer      total;
  integer      number;
  integer      final_pass;
  integer      texel;
  integer      issued;
  integer      errors_seen;
  integer      channel;
  integer      passed = 0;
  integer      failed = 0;
  reg  [3:0]   expected_position;
  reg  [6:0]   expected_weight;
  reg          bad;

  task report;
    input [255:0] what;
    begin
      failed = failed + 1;
      if (failed <= 10) begin
        $display("pass %0d%s texel %0d: %0s", number, final_pass ? " (final)" : "", texel, what);
      end
    end
  endtask

  // Check every texel as it leaves the lane
  always @(negedge clk) begin
    if (sum_valid) begin
      texel = sum_index;
      expected_position = record[658 + 4 * sum_index +: 4];
      expected_weight = weight(candidate, expected_position);
      bad = sum_position !== expected_position || sum_weight !== expected_weight
            || sum_weight_square !== expected_weight * expected_weight;
      if (!sum_pass3) begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
          if (sum_products[16 * channel +: 16] !== expected_weight * sum_texel[8 * channel +: 8]) begin
            bad = 1'b1;
          end
        end
      end
      if (bad) begin
        report("position, weight or product");
      end else begin
        passed = passed + 1;
      end
    end
    if (error_valid) begin
      texel = errors_seen;
      if (error_value !== record[722 + 18 * errors_seen +: 18]) begin
        report("squared error");
      end else begin
        passed = passed + 1;
      end
      errors_seen = errors_seen + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/unit/tce_projection_lane/vectors.hex";
    end
    for (number = 0; number < RECORDS_MAX; number = number + 1) begin
      records[number] = 1024'd0;
    end
    $readmemh(path, records);
    total = 0;
    while (total < RECORDS_MAX && records[total][1023]) begin
      total = total + 1;
    end
    $display("%0d passes from %s", total, path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Set up each pass, then issue its texels one a cycle, once with sums and once with errors
    for (number = 0; number < total; number = number + 1) begin
      record = records[number];
      for (final_pass = 0; final_pass < 2; final_pass = final_pass + 1) begin
        @(negedge clk);
        colors = record[127:0];
        candidate = record[129:128];
        texels = record[657:146];
        errors_seen = 0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (10) @(negedge clk);
        for (issued = 0; issued < 16; issued = issued + 1) begin
          issue_valid = 1'b1;
          issue_first = issued == 0;
          issue_pass3 = final_pass[0];
          issue_index = issued[3:0];
          issue_subset = record[130 + issued];
          @(negedge clk);
        end
        issue_valid = 1'b0;
        repeat (12) @(negedge clk);
        if (final_pass == 1 && errors_seen != 16) begin
          texel = errors_seen;
          report("missing errors");
        end
      end
      if ((number + 1) % 500 == 0) begin
        $display("%0d passes, %0d checks passed, %0d failed", number + 1, passed, failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || total == 0) begin
      $fatal(1, "index pass mismatches");
    end
    $finish;
  end

endmodule
