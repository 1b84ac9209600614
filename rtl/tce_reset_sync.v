// Reset synchronizer

module tce_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire sync_rst_n
);

    reg first_stage;
    reg second_stage;

    // Sample the request twice
    always @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    assign sync_rst_n = second_stage;

endmodule
