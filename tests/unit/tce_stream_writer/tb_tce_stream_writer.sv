// Stream writer with a reading model of the feeder

module tb_tce_stream_writer;

    typedef struct packed {
        logic         user;
        logic [127:0] data;
    } beat_t;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          early_rst_n = 1'b0;
    reg  [127:0] s_axis_tdata = 128'd0;
    reg          s_axis_tuser = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg  [3:0]   read_enable = 4'd0;
    reg  [7:0]   read_address = 8'd0;
    wire [3:0]   ram_ce;
    wire [3:0]   ram_we;
    wire [31:0]  ram_address;
    wire [127:0] ram_write_data;
    wire [127:0] read_data [0:3];
    wire         config_push;
    wire [15:0]  config_data;
    wire         config_pop;
    wire [15:0]  config_head;
    wire         config_empty;
    wire         config_full;
    wire         strip_ready;

    tce_stream_writer dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .early_rst_n    (early_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .ram_ce         (ram_ce),
        .ram_we         (ram_we),
        .ram_address    (ram_address),
        .ram_write_data (ram_write_data),
        .config_push    (config_push),
        .config_data    (config_data),
        .config_full    (config_full),
        .config_pop     (config_pop),
        .strip_ready    (strip_ready)
    );

    tce_fifo #(
        .WIDTH (16),
        .DEPTH (32)
    ) queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (config_push),
        .push_data (config_data),
        .pop       (config_pop),
        .head      (config_head),
        .empty     (config_empty),
        .full      (config_full)
    );

    tce_sram_256x128 ram0 (.clk(clk), .ce_in(ram_ce[0]), .we_in(ram_we[0]), .addr_in(ram_address[7:0]),
                           .wd_in(ram_write_data), .rd_out(read_data[0]));
    tce_sram_256x128 ram1 (.clk(clk), .ce_in(ram_ce[1]), .we_in(ram_we[1]), .addr_in(ram_address[15:8]),
                           .wd_in(ram_write_data), .rd_out(read_data[1]));
    tce_sram_256x128 ram2 (.clk(clk), .ce_in(ram_ce[2]), .we_in(ram_we[2]), .addr_in(ram_address[23:16]),
                           .wd_in(ram_write_data), .rd_out(read_data[2]));
    tce_sram_256x128 ram3 (.clk(clk), .ce_in(ram_ce[3]), .we_in(ram_we[3]), .addr_in(ram_address[31:24]),
                           .wd_in(ram_write_data), .rd_out(read_data[3]));

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    longint cycle = 0;

    beat_t       source[$];
    logic [15:0] expected_config[$];
    logic [127:0] expected_row[$];
    integer      accepted_texels = 0;

    // Configuration model
    bit       model_format;
    bit [6:0] model_width;
    bit [7:0] model_tag;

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

    function automatic integer width_of(input bit [6:0] field);
        return (field == 7'd0) ? 128 : field;
    endfunction

    task automatic add_packet(input bit format, input bit [6:0] width, input bit [7:0] tag);
        beat_t beat;
        beat.user = 1'b1;
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        beat.data[0] = format;
        beat.data[14:8] = width;
        beat.data[23:16] = tag;
        source.push_back(beat);
        model_format = format;
        model_width = width;
        model_tag = tag;
    endtask

    // Queue a strip and the rows the feeder must read, block by block
    task automatic add_strip(input integer packet_at);
        integer width;
        beat_t beats[$];
        beat_t beat;
        width = width_of(model_width);
        expected_config.push_back({model_tag, model_width, model_format});
        for (integer index = 0; index < 4 * width; index = index + 1) begin
            beat.user = 1'b0;
            beat.data = {$urandom, $urandom, $urandom, $urandom};
            beats.push_back(beat);
        end
        for (integer column = 0; column < width; column = column + 1) begin
            for (integer row = 0; row < 4; row = row + 1) begin
                expected_row.push_back(beats[row * width + column].data);
            end
        end
        for (integer index = 0; index < 4 * width; index = index + 1) begin
            source.push_back(beats[index]);
            if (index == packet_at) begin
                add_packet($urandom, 7'(1 + ($urandom % 24)), $urandom);
            end
        end
    endtask

    // Drive the stream
    integer valid_percent = 100;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (s_axis_tvalid && s_axis_tready) begin
            if (!source[0].user) begin
                accepted_texels = accepted_texels + 1;
            end
            void'(source.pop_front());
        end
        if (source.size() > 0 && ($urandom % 100) < valid_percent) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tuser <= source[0].user;
            s_axis_tdata <= source[0].data;
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // Feeder model: read ready strips block by block, four rows in four cycles
    integer      feed_percent = 50;
    bit          feed_hold = 1'b0;
    integer      ready_strips = 0;
    integer      column = 0;
    reg [7:0]    ring = 8'd0;
    reg [3:0]    captured_row = 4'd0;
    reg          pop_after = 1'b0;
    assign config_pop = pop_after;

    // Pop the queue one edge after the strip's last block starts, as a registered request
    always @(posedge clk) begin
        pop_after <= 1'b0;
        if (rst_n) begin
            for (integer row = 0; row < 4; row = row + 1) begin
                check(!(ram_we[row] && read_enable[row]), "no write during a read");
            end
            if (captured_row != 4'd0) begin
                for (integer row = 0; row < 4; row = row + 1) begin
                    if (captured_row[row]) begin
                        check(read_data[row] === expected_row[0], "row read back");
                        void'(expected_row.pop_front());
                    end
                end
            end
            captured_row <= read_enable;
            if (strip_ready) begin
                ready_strips = ready_strips + 1;
            end
            if (read_enable[2:0] != 3'd0) begin
                read_enable <= {read_enable[2:0], 1'b0};
            end else if (ready_strips > 0 && !feed_hold && ($urandom % 100) < feed_percent) begin
                read_enable <= 4'b0001;
                read_address <= ring;
                ring <= ring + 8'd1;
                check(config_head == expected_config[0], "strip configuration");
                if (column == width_of(config_head[7:1]) - 1) begin
                    column = 0;
                    ready_strips = ready_strips - 1;
                    pop_after <= 1'b1;
                    void'(expected_config.pop_front());
                end else begin
                    column = column + 1;
                end
            end else begin
                read_enable <= 4'd0;
            end
        end
    end

    task automatic wait_drained(input string name);
        integer limit = 200000;
        while ((source.size() > 0 || expected_row.size() > 0) && limit > 0) begin
            @(posedge clk);
            limit = limit - 1;
        end
        repeat (10) @(posedge clk);
        check(source.size() == 0 && expected_row.size() == 0 && expected_config.size() == 0,
              {name, ": every row read back"});
    endtask

    task automatic held_stall(input string name, input integer width, input integer strips, input integer expected_texels);
        $display("Scenario %s", name);
        feed_hold = 1'b1;
        accepted_texels = 0;
        add_packet($urandom, 7'(width), $urandom);
        for (integer strip = 0; strip < strips; strip = strip + 1) begin
            add_strip(-1);
        end
        repeat (2 * expected_texels + 200) @(posedge clk);
        $display("  %0d texel beats accepted while the feeder waits", accepted_texels);
        check(accepted_texels == expected_texels, {name, ": ready falls at the expected beat"});
        feed_hold = 1'b0;
        wait_drained(name);
    endtask

    // Stop a run that hangs
    initial begin
        #2000000;
        $display("FAIL no progress by %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "stream writer test timed out");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        model_format = 1'b0;
        model_width = 7'd0;
        model_tag = 8'd0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        early_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        $display("Scenario default configuration");
        add_strip(-1);
        wait_drained("default");

        $display("Scenario packets inside strips");
        for (integer strip = 0; strip < 60; strip = strip + 1) begin
            if (($urandom % 3) == 0) begin
                add_packet($urandom, 7'(1 + ($urandom % 24)), $urandom);
            end
            add_strip($urandom % (4 * width_of(model_width)));
        end
        wait_drained("packets");

        $display("Scenario random valid and reads");
        valid_percent = 40;
        feed_percent = 10;
        for (integer strip = 0; strip < 40; strip = strip + 1) begin
            add_packet($urandom, 7'(1 + ($urandom % 60)), $urandom);
            add_strip(-1);
        end
        wait_drained("random");
        valid_percent = 100;
        feed_percent = 50;

        held_stall("ring limit", 100, 4, 856);
        held_stall("queue limit", 1, 40, 128);
        held_stall("full ring", 64, 6, 1024);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "stream writer test failed");
        end
        $finish;
    end

endmodule
