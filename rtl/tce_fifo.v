// Synchronous FIFO in flops

module tce_fifo #(
    parameter integer WIDTH = 16,
    parameter integer DEPTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full
);

    localparam integer POINTER_BITS = $clog2(DEPTH);

    reg [WIDTH-1:0]        storage [0:DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   count;

    assign head = storage[read_pointer];
    assign empty = (count == 0);
    assign full = (count == DEPTH[POINTER_BITS:0]);

    // Store the pushed entry
    always @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= push_data;
        end
    end

    // Advance pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
        end
    end

    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full && !pop));
    no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty));

endmodule
