// Collector write timing and numbering

module tb_tce_collector;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [127:0] result_data = 128'd0;
    reg          result_valid = 1'b0;
    wire [1:0]   write_enable;
    wire [7:0]   write_address;
    wire [127:0] write_data;

    tce_collector dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .result_data   (result_data),
        .result_valid  (result_valid),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    integer block = 0;
    reg [2:0]   valid_history = 3'd0;
    reg [127:0] data_history [0:2];

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed < 10) begin
                $display("FAIL %s at %0t", what, $time);
            end
        end
    endtask

    // Expect each result at the SRAM ports two edges after the collector register
    always @(posedge clk) begin
        if (rst_n) begin
            if (valid_history[1]) begin
                check(write_enable == (block[0] ? 2'b10 : 2'b01), "SRAM select");
                check(write_address == block[8:1], "write address");
                check(write_data == data_history[1], "write data");
                block = block + 1;
            end else begin
                check(write_enable == 2'b00, "no write");
            end
        end
        valid_history <= {valid_history[1:0], result_valid && rst_n};
        data_history[0] <= result_data;
        data_history[1] <= data_history[0];
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("Results every cycle, then sparse, past the 512-block wrap");
        repeat (1200) begin
            @(negedge clk);
            result_valid = (block < 600) ? 1'b1 : (($urandom % 3) == 0);
            result_data = {$urandom, $urandom, $urandom, $urandom};
        end
        @(negedge clk);
        result_valid = 1'b0;
        repeat (4) @(negedge clk);
        check(block > 700, "blocks written");
        $display("  %0d blocks written", block);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "collector test failed");
        end
        $finish;
    end

endmodule
