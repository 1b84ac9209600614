// Output stream reader

module tce_stream_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sync_rst_n,
    input  wire [1:0]   write_enable,
    input  wire [7:0]   write_address,
    output wire [1:0]   ram_ce,
    output wire [1:0]   ram_we,
    output wire [15:0]  ram_address,
    input  wire [127:0] read_data0,
    input  wire [127:0] read_data1,
    input  wire [15:0]  record_head,
    input  wire         record_empty,
    output wire         record_pop,
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [7:0]   m_axis_tuser,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         block_sent
);

    reg [9:0] stored_blocks;
    reg [8:0] read_pointer;

    // Read pipeline
    reg         stage1_valid;
    reg         stage1_select;
    reg         stage2_valid;
    reg         stage2_select;
    reg [127:0] capture0;
    reg [127:0] capture1;

    // Skid buffer
    reg [127:0] head_data;
    reg         spare_valid;
    reg [127:0] spare_data;

    // Strip position
    reg [6:0] sent_in_strip;

    // Read the next block when no write takes its SRAM and the skid buffer has room
    wire       read_select = read_pointer[0];
    wire       port_free = !write_enable[read_select];
    wire [2:0] blocks_held = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, m_axis_tvalid} + {2'd0, spare_valid};
    wire       room = (blocks_held < 3'd2);
    wire       read_block = (stored_blocks != 10'd0) && port_free && room;
    wire [1:0] read_request = {read_block && read_select, read_block && !read_select};

    assign ram_we = write_enable;
    assign ram_ce = write_enable | read_request;
    assign ram_address[7:0] = write_enable[0] ? write_address : read_pointer[8:1];
    assign ram_address[15:8] = write_enable[1] ? write_address : read_pointer[8:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            stored_blocks <= 10'd0;
            read_pointer <= 9'd0;
        end else begin
            stored_blocks <= stored_blocks + {9'd0, |write_enable} - {9'd0, read_block};
            if (read_block) begin
                read_pointer <= read_pointer + 9'd1;
            end
        end
    end

    // Capture SRAM data
    always @(posedge clk) begin
        capture0 <= read_data0;
        capture1 <= read_data1;
        stage1_select <= read_select;
        stage2_select <= stage1_select;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= read_block;
            stage2_valid <= stage1_valid;
        end
    end

    // Move blocks through the skid buffer
    wire [127:0] incoming_data = stage2_select ? capture1 : capture0;
    wire         send = m_axis_tvalid && m_axis_tready;
    wire         advance = send || !m_axis_tvalid;

    always @(posedge clk) begin
        if (advance) begin
            head_data <= spare_valid ? spare_data : incoming_data;
        end
        if (stage2_valid) begin
            spare_data <= incoming_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= advance ? (spare_valid && stage2_valid) : (spare_valid || stage2_valid);
        end
    end

    // Lower valid one stage ahead of the reset
    always @(posedge clk) begin
        if (!rst_n || !sync_rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (advance) begin
            m_axis_tvalid <= spare_valid || stage2_valid;
        end
    end

    // Label blocks from the strip record.
    // The labels are zero while no record is held, so they are never unknown after reset.
    wire       record_valid = !record_empty;
    wire       record_format = record_head[0];
    wire [6:0] record_width = record_head[7:1];
    wire [7:0] record_tag = record_head[15:8];

    assign m_axis_tdata = head_data;
    assign m_axis_tkeep = {{8{record_valid && record_format}}, 8'hFF};
    assign m_axis_tlast = record_valid && (sent_in_strip == record_width - 7'd1);
    assign m_axis_tuser = {8{record_valid}} & record_tag;
    assign record_pop = send && m_axis_tlast;
    assign block_sent = send;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_in_strip <= 7'd0;
        end else if (send) begin
            sent_in_strip <= m_axis_tlast ? 7'd0 : sent_in_strip + 7'd1;
        end
    end

    skid_no_overflow: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(stage2_valid && spare_valid && !advance)
    );

endmodule
