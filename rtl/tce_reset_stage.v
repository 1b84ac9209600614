// Reset distribution register

module tce_reset_stage (
    input  wire clk,
    input  wire in_rst_n,
    output reg  out_rst_n
);

    // Pass the reset on one edge later
    always @(posedge clk) begin
        out_rst_n <= in_rst_n;
    end

endmodule
