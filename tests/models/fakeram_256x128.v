// SRAM simulation model with plain writes

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [127:0] rd_out;
    input  wire [7:0]   addr_in;
    input  wire         we_in;
    input  wire [127:0] wd_in;
    input  wire         clk;
    input  wire         ce_in;

    reg [127:0] memory [0:255];

    wire unknown_access = (ce_in !== 1'b0) && (^{ce_in, we_in, addr_in} === 1'bx);

    // Read or write one word
    always @(posedge clk) begin
        rd_out <= {128{1'bx}};
        if (unknown_access) begin
            // Spoil every word, because the address or operation is unknown.
            for (integer word = 0; word < 256; word = word + 1) begin
                memory[word] <= {128{1'bx}};
            end
        end else if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

endmodule
