// Synchronous FIFO in flops

module tce_fifo #(
    parameter integer WIDTH = 16,
    parameter integer DEPTH = 32,
    parameter integer PUSH_STAGES = 0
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

    wire             write;
    wire [WIDTH-1:0] write_data;

    // Optional registers in front of the storage.
    // With them, a push is stored and counted PUSH_STAGES edges later, so the writer must
    // keep its own count of free entries instead of using the full flag.
    generate
        if (PUSH_STAGES > 0) begin : staged
            reg             staged_push [0:PUSH_STAGES-1];
            reg [WIDTH-1:0] staged_data [0:PUSH_STAGES-1];
            integer         stage;

            always @(posedge clk) begin
                for (stage = 0; stage < PUSH_STAGES; stage = stage + 1) begin
                    if (!rst_n) begin
                        staged_push[stage] <= 1'b0;
                    end else if (stage == 0) begin
                        staged_push[stage] <= push;
                    end else begin
                        staged_push[stage] <= staged_push[stage - 1];
                    end
                end
            end

            always @(posedge clk) begin
                for (stage = 0; stage < PUSH_STAGES; stage = stage + 1) begin
                    if (stage == 0) begin
                        staged_data[stage] <= push_data;
                    end else begin
                        staged_data[stage] <= staged_data[stage - 1];
                    end
                end
            end

            assign write = staged_push[PUSH_STAGES-1];
            assign write_data = staged_data[PUSH_STAGES-1];
        end else begin : direct
            assign write = push;
            assign write_data = push_data;
        end
    endgenerate

    assign head = storage[read_pointer];
    assign empty = (count == 0);
    assign full = (count == DEPTH[POINTER_BITS:0]);

    // Store the pushed entry
    always @(posedge clk) begin
        if (write) begin
            storage[write_pointer] <= write_data;
        end
    end

    // Advance pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + {{POINTER_BITS{1'b0}}, write} - {{POINTER_BITS{1'b0}}, pop};
        end
    end

    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && full && !pop));
    no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty));

endmodule
