// Stream reader order, labels and handshake

module tb_tce_stream_reader;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          early_rst_n = 1'b0;
    reg  [1:0]   write_enable = 2'b00;
    reg  [7:0]   write_address = 8'd0;
    reg  [127:0] write_data = 128'd0;
    wire [1:0]   ram_ce;
    wire [1:0]   ram_we;
    wire [15:0]  ram_address;
    wire [127:0] read_data [0:1];
    reg          record_push = 1'b0;
    reg  [15:0]  record_push_data = 16'd0;
    wire [15:0]  record_head;
    wire         record_empty;
    wire         record_full;
    wire         record_pop;
    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [7:0]   m_axis_tuser;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;
    wire         block_sent;
    wire         strip_sent;

    tce_stream_reader dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .early_rst_n   (early_rst_n),
        .write_enable  (write_enable),
        .write_address (write_address),
        .ram_ce        (ram_ce),
        .ram_we        (ram_we),
        .ram_address   (ram_address),
        .read_data0    (read_data[0]),
        .read_data1    (read_data[1]),
        .record_head   (record_head),
        .record_empty  (record_empty),
        .record_pop    (record_pop),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .block_sent    (block_sent),
        .strip_sent    (strip_sent)
    );

    tce_fifo #(
        .WIDTH (16),
        .DEPTH (32)
    ) records (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (record_push),
        .push_data (record_push_data),
        .pop       (record_pop),
        .head      (record_head),
        .empty     (record_empty),
        .full      (record_full)
    );

    tce_sram_256x128 ram0 (.clk(clk), .ce_in(ram_ce[0]), .we_in(ram_we[0]), .addr_in(ram_address[7:0]),
                           .wd_in(write_data), .rd_out(read_data[0]));
    tce_sram_256x128 ram1 (.clk(clk), .ce_in(ram_ce[1]), .we_in(ram_we[1]), .addr_in(ram_address[15:8]),
                           .wd_in(write_data), .rd_out(read_data[1]));

    always #0.5 clk = ~clk;

    typedef struct packed {
        logic [127:0] data;
        logic [15:0]  keep;
        logic         last;
        logic [7:0]   user;
    } block_t;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    longint cycle = 0;

    block_t pending[$];
    block_t expected[$];
    integer outstanding = 0;
    integer written = 0;
    integer write_percent = 100;
    integer ready_percent = 100;
    integer received = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed < 10) begin
                $display("FAIL %s at cycle %0d", what, cycle);
            end
        end
    endtask

    // Push a strip record and queue its blocks for writing
    task automatic add_strip(input bit format, input integer width, input bit [7:0] tag);
        block_t block;
        while (record_full || outstanding + width > 512) begin
            @(negedge clk);
        end
        record_push = 1'b1;
        record_push_data = {tag, 7'(width), format};
        @(negedge clk);
        record_push = 1'b0;
        for (integer column = 0; column < width; column = column + 1) begin
            block.data = {$urandom, $urandom, $urandom, $urandom};
            if (!format) begin
                block.data[127:64] = 64'd0;
            end
            block.keep = format ? 16'hFFFF : 16'h00FF;
            block.last = (column == width - 1);
            block.user = tag;
            pending.push_back(block);
            expected.push_back(block);
        end
        outstanding = outstanding + width;
    endtask

    // Write blocks in order, as the collector does, at random times
    always @(negedge clk) begin
        write_enable = 2'b00;
        if (rst_n && pending.size() > 0 && ($urandom % 100) < write_percent) begin
            write_enable = written[0] ? 2'b10 : 2'b01;
            write_address = written[8:1];
            write_data = pending[0].data;
            void'(pending.pop_front());
            written = written + 1;
        end
        m_axis_tready = ($urandom % 100) < ready_percent;
    end

    // Check each sent block and the hold rule
    block_t held;
    bit     held_valid = 1'b0;
    bit     sent_before = 1'b0;
    bit     last_before = 1'b0;
    integer strips_sent = 0;
    integer strips_flagged = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && early_rst_n) begin
            if (held_valid) begin
                check(m_axis_tvalid && {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} === held,
                      "block held while waiting");
            end
            if (m_axis_tvalid && m_axis_tready) begin
                check(expected.size() > 0 && {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} === expected[0],
                      "block in order with its labels");
                void'(expected.pop_front());
                outstanding = outstanding - 1;
                received = received + 1;
            end
            check(block_sent == sent_before, "sent flag one edge after the transfer");
            check(strip_sent == last_before, "strip flag one edge after the last block");
            if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
                strips_sent = strips_sent + 1;
            end
            if (strip_sent) begin
                strips_flagged = strips_flagged + 1;
            end
        end
        sent_before = rst_n && m_axis_tvalid && m_axis_tready;
        last_before = rst_n && m_axis_tvalid && m_axis_tready && m_axis_tlast;
        held_valid = m_axis_tvalid && !m_axis_tready;
        held = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    end

    task automatic wait_drained(input string name);
        integer limit = 200000;
        while (expected.size() > 0 && limit > 0) begin
            @(posedge clk);
            limit = limit - 1;
        end
        repeat (8) @(posedge clk);
        check(expected.size() == 0, {name, ": every block sent"});
        check(strips_flagged == strips_sent, {name, ": one strip flag a strip"});
        $display("  %0d blocks sent", received);
    endtask

    longint first_cycle;

    // Stop a run that hangs
    initial begin
        #100000;
        $display("FAIL no progress by %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "stream reader test timed out");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        repeat (3) @(posedge clk);
        @(negedge clk);
        early_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        $display("Scenario streaming, ready high");
        first_cycle = cycle;
        for (integer strip = 0; strip < 20; strip = strip + 1) begin
            add_strip($urandom, 1 + ($urandom % 60), $urandom);
        end
        wait_drained("streaming");
        $display("  %0.2f cycles a block", real'(cycle - first_cycle) / received);
        check(real'(cycle - first_cycle) / received < 2.5, "drain rate");

        $display("Scenario random ready and writes, past the 512-block wrap");
        ready_percent = 30;
        write_percent = 40;
        for (integer strip = 0; strip < 60; strip = strip + 1) begin
            add_strip($urandom, 1 + ($urandom % 128), $urandom);
        end
        wait_drained("random");

        $display("Scenario writes every cycle with reads colliding");
        ready_percent = 90;
        write_percent = 100;
        for (integer strip = 0; strip < 20; strip = strip + 1) begin
            add_strip($urandom, 1 + ($urandom % 16), $urandom);
        end
        wait_drained("colliding");

        $display("Scenario valid falls with the early reset");
        ready_percent = 0;
        add_strip(1'b1, 4, 8'h33);
        repeat (20) @(posedge clk);
        check(m_axis_tvalid, "block waiting");
        @(negedge clk);
        early_rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        check(!m_axis_tvalid, "valid cleared one edge after the stage falls");
        @(negedge clk);
        rst_n = 1'b0;
        pending.delete();
        expected.delete();
        outstanding = 0;
        written = 0;
        repeat (3) @(negedge clk);
        early_rst_n = 1'b1;
        @(posedge clk);
        #0.1;
        check(!m_axis_tvalid, "valid low while the logic is in reset");
        @(negedge clk);
        rst_n = 1'b1;
        ready_percent = 70;
        for (integer strip = 0; strip < 10; strip = strip + 1) begin
            add_strip($urandom, 1 + ($urandom % 30), $urandom);
        end
        wait_drained("after reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "stream reader test failed");
        end
        $finish;
    end

endmodule
