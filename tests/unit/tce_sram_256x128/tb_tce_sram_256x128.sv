// SRAM wrapper and model

module tb_tce_sram_256x128;

    reg          clk = 1'b0;
    reg          ce_in = 1'b0;
    reg          we_in = 1'b0;
    reg  [7:0]   addr_in = 8'd0;
    reg  [127:0] wd_in = 128'd0;
    wire [127:0] rd_out;

    tce_sram_256x128 dut (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    logic [127:0] model [0:255];
    bit           written [0:255];
    reg           probe = 1'bx;
    bit           four_state;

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

    // Apply one access and check the data one edge later
    task automatic access(input bit enable, input bit write, input [7:0] address, input [127:0] data);
        bit read;
        @(negedge clk);
        ce_in = enable;
        we_in = write;
        addr_in = address;
        wd_in = data;
        read = enable && !write;
        @(posedge clk);
        #0.1;
        if (enable && write) begin
            model[address] = data;
            written[address] = 1'b1;
        end
        if (read && written[address]) begin
            check(rd_out === model[address], "read data");
        end else if (!read && four_state) begin
            check(rd_out === {128{1'bx}}, "unknown data without a read");
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        four_state = (probe === 1'bx);
        $display("Simulator keeps unknown values: %0d", four_state);

        $display("Fill every word twice, the second time over the first");
        for (integer pass = 0; pass < 2; pass = pass + 1) begin
            for (integer word = 0; word < 256; word = word + 1) begin
                access(1'b1, 1'b1, word[7:0], {$urandom, $urandom, $urandom, $urandom});
            end
        end

        $display("Read back every word");
        for (integer word = 0; word < 256; word = word + 1) begin
            access(1'b1, 1'b0, word[7:0], 128'd0);
        end

        $display("Random reads, writes and idle cycles");
        repeat (4000) begin
            access(($urandom % 4) != 0, $urandom, $urandom, {$urandom, $urandom, $urandom, $urandom});
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "SRAM test failed");
        end
        $finish;
    end

endmodule
