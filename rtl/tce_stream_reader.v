// Output stream reader

module tce_stream_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         early_rst_n,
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
    output reg  [15:0]  m_axis_tkeep,
    output reg          m_axis_tlast,
    output reg  [7:0]   m_axis_tuser,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          block_sent,
    output reg          strip_sent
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
    reg [15:0]  spare_keep;
    reg         spare_last;
    reg [7:0]   spare_user;

    // Strip position of the next block to arrive
    reg [6:0] labelled_in_strip;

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

    // Label each block as it arrives, from the strip record at the FIFO head.
    // Labels are zero while the FIFO is empty, so a stale entry is never sent.
    wire       record_valid = !record_empty;
    wire       record_format = record_head[0];
    wire [6:0] record_width = record_head[7:1];
    wire [7:0] record_tag = record_head[15:8];

    wire [15:0] incoming_keep = {{8{record_valid && record_format}}, 8'hFF};
    wire        incoming_last = record_valid && (labelled_in_strip == record_width - 7'd1);
    wire [7:0]  incoming_user = {8{record_valid}} & record_tag;

    assign record_pop = stage2_valid && incoming_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            labelled_in_strip <= 7'd0;
        end else if (stage2_valid) begin
            labelled_in_strip <= incoming_last ? 7'd0 : labelled_in_strip + 7'd1;
        end
    end

    // Move blocks and their labels through the skid buffer
    wire [127:0] incoming_data = stage2_select ? capture1 : capture0;
    wire         send = m_axis_tvalid && m_axis_tready;
    wire         advance = send || !m_axis_tvalid;

    assign m_axis_tdata = head_data;

    always @(posedge clk) begin
        if (advance) begin
            head_data <= spare_valid ? spare_data : incoming_data;
            m_axis_tkeep <= spare_valid ? spare_keep : incoming_keep;
            m_axis_tlast <= spare_valid ? spare_last : incoming_last;
            m_axis_tuser <= spare_valid ? spare_user : incoming_user;
        end
        if (stage2_valid) begin
            spare_data <= incoming_data;
            spare_keep <= incoming_keep;
            spare_last <= incoming_last;
            spare_user <= incoming_user;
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
        if (!rst_n || !early_rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (advance) begin
            m_axis_tvalid <= spare_valid || stage2_valid;
        end
    end

    // Register the credits for the feeder at the west end
    always @(posedge clk) begin
        if (!rst_n) begin
            block_sent <= 1'b0;
            strip_sent <= 1'b0;
        end else begin
            block_sent <= send;
            strip_sent <= send && m_axis_tlast;
        end
    end

    record_before_block: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        stage2_valid |-> record_valid
    );

    skid_no_overflow: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        !(stage2_valid && spare_valid && !advance)
    );

endmodule
