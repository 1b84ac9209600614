// Scan shift through the tile's chains

`timescale 1ns/1ps

module tce_tile_scan_tb;

  reg          clk;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;
  wire [127:0] in_e_data;
  wire         in_e_valid;
  wire [2:0]   in_e_tag;
  wire         in_e_format;
  wire [127:0] res_e_data;
  wire         res_e_valid;

  integer length [0:3];
  integer longest;
  integer cycle;
  integer chain;
  integer passed;
  integer failed;
  reg [4095:0] sent [0:3];

  tce_tile dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_w_data   (128'd0),
    .in_w_valid  (1'b0),
    .in_w_tag    (3'd0),
    .in_w_format (1'b0),
    .in_e_data   (in_e_data),
    .in_e_valid  (in_e_valid),
    .in_e_tag    (in_e_tag),
    .in_e_format (in_e_format),
    .res_w_data  (128'd0),
    .res_w_valid (1'b0),
    .res_e_data  (res_e_data),
    .res_e_valid (res_e_valid)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("chain0=%d", length[0]) || !$value$plusargs("chain1=%d", length[1]) ||
        !$value$plusargs("chain2=%d", length[2]) || !$value$plusargs("chain3=%d", length[3])) begin
      $display("chain lengths missing");
      $display("BENCH FAIL");
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      sent[chain] = 4096'd0;
    end
    $display("chains of %0d %0d %0d %0d flops", length[0], length[1], length[2], length[3]);

    clk = 1'b0;
    scan_in = 4'd0;
    passed = 0;
    failed = 0;

    // Shift a random pattern through every chain twice over
    for (cycle = 0; cycle < 3 * longest; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = $random;
      for (chain = 0; chain < 4; chain = chain + 1) begin
        sent[chain] = {sent[chain][4094:0], scan_in[chain]};
      end
      @(posedge clk);
      #1;

      // Compare each output with the bit sent one chain length earlier
      for (chain = 0; chain < 4; chain = chain + 1) begin
        if (cycle >= 2 * longest) begin
          if (scan_out[chain] === sent[chain][length[chain] - 1]) begin
            passed = passed + 1;
          end else begin
            failed = failed + 1;
            if (failed <= 10) begin
              $display("cycle %0d chain %0d: scan_out %b, expected %b", cycle, chain,
                       scan_out[chain], sent[chain][length[chain] - 1]);
            end
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("cycle %0d, %0d bits checked", cycle, passed + failed);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
