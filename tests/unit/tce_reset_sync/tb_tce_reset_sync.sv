// Reset synchronizer delay

module tb_tce_reset_sync;

    reg  clk = 1'b0;
    reg  rst_n = 1'b0;
    wire sync_rst_n;

    tce_reset_sync dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (sync_rst_n)
    );

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    reg [1:0] history = 2'b00;
    integer   edges = 0;

    // Expect the request two edges later
    always @(posedge clk) begin
        #0.1;
        edges = edges + 1;
        if (edges <= 2) begin
        end else if (sync_rst_n === history[1]) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL output %b, expected %b at %0t", sync_rst_n, history[1], $time);
        end
    end

    always @(posedge clk) begin
        history <= {history[0], rst_n};
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("Random request pattern, changes between edges");
        repeat (4) @(posedge clk);
        repeat (500) begin
            #(0.1 + 0.8 * ($urandom % 100) / 100.0);
            rst_n = $urandom;
            @(posedge clk);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "reset synchronizer test failed");
        end
        $finish;
    end

endmodule
