// Block feeder

module tce_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         strip_ready,
    input  wire [15:0]  config_head,
    output wire         config_pop,
    output reg          record_push,
    output reg  [15:0]  record_data,
    input  wire         block_sent,
    input  wire         strip_sent,
    output reg  [3:0]   read_enable,
    output reg  [7:0]   read_address,
    input  wire [127:0] read_data0,
    input  wire [127:0] read_data1,
    input  wire [127:0] read_data2,
    input  wire [127:0] read_data3,
    output reg  [127:0] in_w_data,
    output reg          in_w_valid,
    output reg  [2:0]   in_w_tag,
    output reg          in_w_format
);

// Shared header, only some of its sizes are used here
/* verilator lint_off UNUSEDPARAM */
`include "tce_params.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam integer TIMER_BITS = $clog2(BLOCK_CYCLES);
    localparam integer TIMER_START = BLOCK_CYCLES - 1;

    // Issue state
    reg [5:0]            ready_strips;
    reg [6:0]            column;
    reg [7:0]            read_pointer;
    reg [2:0]            next_tile;
    reg [TIMER_BITS-1:0] tile_timer [0:TILES-1];
    reg                  slot_free;
    reg                  strip_free;
    reg [2:0]            block_tag;
    reg                  block_format;

    // Read pipeline
    reg [3:0]   stage1_row;
    reg [2:0]   stage1_tag;
    reg         stage1_format;
    reg [3:0]   stage2_row;
    reg [2:0]   stage2_tag;
    reg         stage2_format;
    reg [127:0] capture0;
    reg [127:0] capture1;
    reg [127:0] capture2;
    reg [127:0] capture3;

    // Output slots and strip records, counted at both ends
    reg [9:0] issued_blocks;
    reg [9:0] returned_blocks;
    reg [5:0] issued_strips;
    reg [5:0] returned_strips;
    reg       block_returned;
    reg       strip_returned;

    wire       head_format = config_head[0];
    wire [6:0] head_width = config_head[7:1];
    wire [6:0] strip_width = (column == 7'd0) ? head_width : record_data[7:1];

    // Start a block when its tile, an output slot and a ready strip are free.
    // The row-0 read follows one edge later, so the SRAM pins are driven from flops.
    // A new strip also needs one of the 32 strip records.
    wire port_free = !(|read_enable[2:0]);
    wire tile_free = (tile_timer[next_tile] == {TIMER_BITS{1'b0}});
    wire strip_available = (ready_strips != 6'd0);
    wire record_free = (column != 7'd0) || strip_free;
    wire start = port_free && tile_free && slot_free && strip_available && record_free;
    wire last_block = (column == strip_width - 7'd1);
    wire first_block = start && (column == 7'd0);

    assign config_pop = start && last_block;

    // Hold the record of the strip in progress and send it east.
    // The feeder itself uses both registers, which keeps them at the west end when placed.
    always @(posedge clk) begin
        if (!rst_n) begin
            record_push <= 1'b0;
        end else begin
            record_push <= first_block;
        end
    end

    always @(posedge clk) begin
        if (first_block) begin
            record_data <= config_head;
        end
    end

    // Step the rows of a block
    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 4'd0;
        end else begin
            read_enable <= {read_enable[2:0], start};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_address <= read_pointer;
            block_tag <= next_tile;
            block_format <= head_format;
        end
    end

    // Walk the strip and the ring
    always @(posedge clk) begin
        if (!rst_n) begin
            column <= 7'd0;
            read_pointer <= 8'd0;
            next_tile <= 3'd0;
        end else if (start) begin
            column <= last_block ? 7'd0 : column + 7'd1;
            read_pointer <= read_pointer + 8'd1;
            next_tile <= next_tile + 3'd1;
        end
    end

    // Count ready strips
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_strips <= 6'd0;
        end else begin
            ready_strips <= ready_strips + {5'd0, strip_ready} - {5'd0, config_pop};
        end
    end

    // Register the credits from the stream reader.
    // Each one only enables a counter, so the credit flops can sit anywhere along the row.
    always @(posedge clk) begin
        if (!rst_n) begin
            block_returned <= 1'b0;
            strip_returned <= 1'b0;
        end else begin
            block_returned <= block_sent;
            strip_returned <= strip_sent;
        end
    end

    // Count issued and returned blocks and strips
    always @(posedge clk) begin
        if (!rst_n) begin
            issued_blocks <= 10'd0;
            returned_blocks <= 10'd0;
            issued_strips <= 6'd0;
            returned_strips <= 6'd0;
        end else begin
            if (start) begin
                issued_blocks <= issued_blocks + 10'd1;
            end
            if (block_returned) begin
                returned_blocks <= returned_blocks + 10'd1;
            end
            if (record_push) begin
                issued_strips <= issued_strips + 6'd1;
            end
            if (strip_returned) begin
                returned_strips <= returned_strips + 6'd1;
            end
        end
    end

    // Flag a free output slot and a free strip record one cycle late.
    // Starts are four cycles apart, so no start is missing from the counts that a flag
    // is taken from, and a late credit only holds a start back. At 512 blocks or 32 strips
    // the top bit of the difference is set.
    wire [9:0] blocks_held = issued_blocks - returned_blocks;
    wire [5:0] strips_held = issued_strips - returned_strips;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_free <= 1'b1;
            strip_free <= 1'b1;
        end else begin
            slot_free <= !blocks_held[9];
            strip_free <= !strips_held[5];
        end
    end

    // Time the block of each tile
    integer tile;

    always @(posedge clk) begin
        for (tile = 0; tile < TILES; tile = tile + 1) begin
            if (!rst_n) begin
                tile_timer[tile] <= {TIMER_BITS{1'b0}};
            end else if (start && (next_tile == tile[2:0])) begin
                tile_timer[tile] <= TIMER_START[TIMER_BITS-1:0];
            end else if (tile_timer[tile] != {TIMER_BITS{1'b0}}) begin
                tile_timer[tile] <= tile_timer[tile] - 1'b1;
            end
        end
    end

    // Capture SRAM data and carry the beat tags
    always @(posedge clk) begin
        capture0 <= read_data0;
        capture1 <= read_data1;
        capture2 <= read_data2;
        capture3 <= read_data3;
        stage1_tag <= block_tag;
        stage1_format <= block_format;
        stage2_tag <= stage1_tag;
        stage2_format <= stage1_format;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_row <= 4'd0;
            stage2_row <= 4'd0;
        end else begin
            stage1_row <= read_enable;
            stage2_row <= stage1_row;
        end
    end

    // Load the bus output register
    always @(posedge clk) begin
        in_w_data <= ({128{stage2_row[0]}} & capture0)
                   | ({128{stage2_row[1]}} & capture1)
                   | ({128{stage2_row[2]}} & capture2)
                   | ({128{stage2_row[3]}} & capture3);
        in_w_tag <= stage2_tag;
        in_w_format <= stage2_format;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_w_valid <= 1'b0;
        end else begin
            in_w_valid <= |stage2_row;
        end
    end

    counts_within_limits: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        blocks_held <= 10'd512 && strips_held <= 6'd32
    );

endmodule
