// Register stage along the tile row

module tce_row_hop #(
    parameter integer WIDTH = 1,
    parameter integer CONTROL_BITS = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] in_bits,
    output reg  [WIDTH-1:0] out_bits
);

    integer index;

    // Clear the low control bits in reset and pass the data bits as they are
    always @(posedge clk) begin
        for (index = 0; index < WIDTH; index = index + 1) begin
            if (!rst_n && index < CONTROL_BITS) begin
                out_bits[index] <= 1'b0;
            end else begin
                out_bits[index] <= in_bits[index];
            end
        end
    end

endmodule
