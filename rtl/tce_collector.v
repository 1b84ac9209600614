// Result collector

module tce_collector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] result_data,
    input  wire         result_valid,
    output reg  [1:0]   write_enable,
    output reg  [7:0]   write_address,
    output reg  [127:0] write_data
);

    reg         captured_valid;
    reg [127:0] captured_data;
    reg [8:0]   block_count;

    // Register the east end of the result bus
    always @(posedge clk) begin
        captured_data <= result_data;
        write_data <= captured_data;
        write_address <= block_count[8:1];
    end

    // Number blocks and pick the SRAM by the lowest bit
    always @(posedge clk) begin
        if (!rst_n) begin
            captured_valid <= 1'b0;
            write_enable <= 2'b00;
            block_count <= 9'd0;
        end else begin
            captured_valid <= result_valid;
            write_enable <= {captured_valid && block_count[0], captured_valid && !block_count[0]};
            if (captured_valid) begin
                block_count <= block_count + 9'd1;
            end
        end
    end

endmodule
