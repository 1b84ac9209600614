// Input stream writer

module tce_stream_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         early_rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire [3:0]   read_enable,
    input  wire [7:0]   read_address,
    output wire [3:0]   ram_ce,
    output wire [3:0]   ram_we,
    output wire [31:0]  ram_address,
    output wire [127:0] ram_write_data,
    output wire         config_push,
    output wire [15:0]  config_data,
    input  wire         config_full,
    input  wire         config_pop,
    output wire         strip_ready
);

    // Configuration in force
    reg       pending_format;
    reg [6:0] pending_width;
    reg [7:0] pending_tag;

    // Position of the next texel beat
    reg       in_strip;
    reg [6:0] strip_width;
    reg [1:0] row;
    reg [6:0] column;
    reg [7:0] row_start;
    reg [7:0] address;
    reg [8:0] held_words;

    // Skid buffer of placed beats
    reg         head_valid;
    reg [127:0] head_data;
    reg [7:0]   head_address;
    reg [1:0]   head_row;
    reg         head_last;
    reg         spare_valid;
    reg [127:0] spare_data;
    reg [7:0]   spare_address;
    reg [1:0]   spare_row;
    reg         spare_last;

    wire accept = s_axis_tvalid && s_axis_tready;
    wire accept_packet = accept && s_axis_tuser;
    wire accept_texel = accept && !s_axis_tuser;

    // Place an accepted texel beat in its strip
    wire [6:0] width = in_strip ? strip_width : pending_width;
    wire       last_column = (column == width - 7'd1);
    wire       last_beat = (row == 2'd3) && last_column;
    wire       claim = accept_texel && (row == 2'd0);

    assign config_push = accept_texel && !in_strip;
    assign config_data = {pending_tag, pending_width, pending_format};

    // Write the head beat unless the feeder reads that SRAM
    wire write_beat = head_valid && !read_enable[head_row];
    wire advance = write_beat || !head_valid;
    wire spare_valid_next = advance ? (spare_valid && accept_texel) : (spare_valid || accept_texel);

    assign strip_ready = write_beat && head_last;

    wire [3:0] row_select = 4'b0001 << head_row;

    assign ram_we = {4{write_beat}} & row_select;
    assign ram_ce = read_enable | ram_we;
    assign ram_address[7:0] = read_enable[0] ? read_address : head_address;
    assign ram_address[15:8] = read_enable[1] ? read_address : head_address;
    assign ram_address[23:16] = read_enable[2] ? read_address : head_address;
    assign ram_address[31:24] = read_enable[3] ? read_address : head_address;
    assign ram_write_data = head_data;

    // Take configuration packets
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_format <= 1'b0;
            pending_width <= 7'd0;
            pending_tag <= 8'd0;
        end else if (accept_packet) begin
            pending_format <= s_axis_tdata[0];
            pending_width <= s_axis_tdata[14:8];
            pending_tag <= s_axis_tdata[23:16];
        end
    end

    // Step through rows and columns of the strip
    reg       in_strip_next;
    reg [1:0] row_next;

    always @(*) begin
        in_strip_next = in_strip;
        row_next = row;
        if (accept_texel) begin
            in_strip_next = !last_beat;
            if (last_column) begin
                row_next = row + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_strip <= 1'b0;
            strip_width <= 7'd0;
            row <= 2'd0;
            column <= 7'd0;
            row_start <= 8'd0;
            address <= 8'd0;
        end else if (accept_texel) begin
            in_strip <= in_strip_next;
            row <= row_next;
            if (!in_strip) begin
                strip_width <= pending_width;
            end
            if (!last_column) begin
                column <= column + 7'd1;
                address <= address + 8'd1;
            end else if (!last_beat) begin
                column <= 7'd0;
                address <= row_start;
            end else begin
                column <= 7'd0;
                row_start <= address + 8'd1;
                address <= address + 8'd1;
            end
        end
    end

    // Count ring words in use.
    // A row-0 beat claims its word when it is accepted, and the row-3 read of the block frees it.
    wire [8:0] held_words_next = held_words + {8'd0, claim} - {8'd0, read_enable[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            held_words <= 9'd0;
        end else begin
            held_words <= held_words_next;
        end
    end

    // Move beats through the skid buffer
    always @(posedge clk) begin
        if (advance) begin
            head_data <= spare_valid ? spare_data : s_axis_tdata;
            head_address <= spare_valid ? spare_address : address;
            head_row <= spare_valid ? spare_row : row;
            head_last <= spare_valid ? spare_last : last_beat;
        end
        if (accept_texel) begin
            spare_data <= s_axis_tdata;
            spare_address <= address;
            spare_row <= row;
            spare_last <= last_beat;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (advance) begin
                head_valid <= spare_valid || accept_texel;
            end
            spare_valid <= spare_valid_next;
        end
    end

    // Raise ready only when the skid buffer, the ring and the queue can take the next texel beat.
    // No push can happen in the same cycle, because a strip's first beat never follows its own.
    // Ready falls with early_rst_n, one edge before the logic enters reset.
    wire word_free = (row_next != 2'd0) || !held_words_next[8];
    wire queue_free = in_strip_next || !config_full || config_pop;

    always @(posedge clk) begin
        if (!rst_n || !early_rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= !spare_valid_next && word_free && queue_free;
        end
    end

    skid_no_overflow: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(accept_texel && spare_valid && !advance)
    );

    ring_no_overflow: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        held_words <= 9'd256
    );

endmodule
