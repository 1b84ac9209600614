// Scan shift through the top's chains

`timescale 1ns/1ps

module tce_top_scan_tb;

  localparam integer HISTORY = 65536;
  localparam integer ERRORS_SHOWN = 10;

  reg          clk = 1'b1;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire [7:0]   m_axis_tuser;
  wire         m_axis_tvalid;

  integer length [0:3];
  integer inverted [0:3];
  integer passed [0:3];
  integer failed [0:3];
  integer first_known [0:3];
  integer extra;
  integer seed;
  integer longest;
  integer cycle;
  integer chain;
  integer total_passed;
  integer total_failed;
  integer unchecked;
  reg     expected;
  reg     sent [0:3][0:HISTORY-1];

  tce_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    // Read the chain lengths and inversions
    if (!$value$plusargs("chain0=%d", length[0]) || !$value$plusargs("chain1=%d", length[1]) ||
        !$value$plusargs("chain2=%d", length[2]) || !$value$plusargs("chain3=%d", length[3]) ||
        !$value$plusargs("inverted0=%d", inverted[0]) || !$value$plusargs("inverted1=%d", inverted[1]) ||
        !$value$plusargs("inverted2=%d", inverted[2]) || !$value$plusargs("inverted3=%d", inverted[3])) begin
      $display("chain lengths or inversions missing");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 1000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Find the longest chain and clear the counts
    longest = 0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
      if (length[chain] < 1 || length[chain] >= HISTORY) begin
        $display("chain %0d: length %0d out of range", chain, length[chain]);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      passed[chain] = 0;
      failed[chain] = 0;
      first_known[chain] = -1;
    end
    $display("chains of %0d %0d %0d %0d flops, inverted %0d %0d %0d %0d, %0d cycles, seed %0d",
             length[0], length[1], length[2], length[3],
             inverted[0], inverted[1], inverted[2], inverted[3], longest + extra, seed);

    scan_in = 4'd0;

    // Shift a random pattern through every chain and a margin beyond the longest
    for (cycle = 0; cycle < longest + extra; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = $random(seed);
      for (chain = 0; chain < 4; chain = chain + 1) begin
        sent[chain][cycle % HISTORY] = scan_in[chain];
      end
      @(posedge clk);
      #1;

      // Compare each output with the bit sent one chain length earlier
      for (chain = 0; chain < 4; chain = chain + 1) begin
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          first_known[chain] = cycle;
          $display("cycle %0d chain %0d: first known output", cycle, chain);
        end
        if (cycle >= length[chain] - 1) begin
          expected = sent[chain][(cycle - length[chain] + 1) % HISTORY] ^ inverted[chain][0];
          if (scan_out[chain] === expected) begin
            passed[chain] = passed[chain] + 1;
          end else begin
            failed[chain] = failed[chain] + 1;
            if (failed[chain] <= ERRORS_SHOWN) begin
              $display("cycle %0d chain %0d: scan_out %b, expected %b", cycle, chain, scan_out[chain], expected);
            end
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("cycle %0d, %0d %0d %0d %0d bits passed, %0d %0d %0d %0d failed", cycle,
                 passed[0], passed[1], passed[2], passed[3], failed[0], failed[1], failed[2], failed[3]);
      end
    end

    // Total the bits of every chain
    total_passed = 0;
    total_failed = 0;
    unchecked = 0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d passed, %0d failed", chain, length[chain], passed[chain], failed[chain]);
      total_passed = total_passed + passed[chain];
      total_failed = total_failed + failed[chain];
      if (passed[chain] + failed[chain] == 0) begin
        unchecked = unchecked + 1;
      end
    end
    $display("%0d passed, %0d failed, %0d chains unchecked", total_passed, total_failed, unchecked);
    if (total_failed == 0 && unchecked == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
