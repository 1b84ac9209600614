// Feeder timing, order and limits

module tb_tce_feeder;

`include "tce_params.vh"

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          strip_ready = 1'b0;
    reg          config_push = 1'b0;
    reg  [15:0]  config_push_data = 16'd0;
    wire [15:0]  config_head;
    wire         config_pop;
    wire         config_empty;
    wire         config_full;
    wire         record_push;
    wire [15:0]  record_data;
    reg          block_sent = 1'b0;
    reg          strip_sent = 1'b0;
    wire [3:0]   read_enable;
    wire [7:0]   read_address;
    wire [127:0] read_data [0:3];
    wire [127:0] in_w_data;
    wire         in_w_valid;
    wire [2:0]   in_w_tag;
    wire         in_w_format;

    tce_feeder dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .strip_ready  (strip_ready),
        .config_head  (config_head),
        .config_pop   (config_pop),
        .record_push  (record_push),
        .record_data  (record_data),
        .block_sent   (block_sent),
        .strip_sent   (strip_sent),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data0   (read_data[0]),
        .read_data1   (read_data[1]),
        .read_data2   (read_data[2]),
        .read_data3   (read_data[3]),
        .in_w_data    (in_w_data),
        .in_w_valid   (in_w_valid),
        .in_w_tag     (in_w_tag),
        .in_w_format  (in_w_format)
    );

    tce_fifo #(
        .WIDTH (16),
        .DEPTH (32)
    ) queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (config_push),
        .push_data (config_push_data),
        .pop       (config_pop),
        .head      (config_head),
        .empty     (config_empty),
        .full      (config_full)
    );

    tce_sram_256x128 ram0 (.clk(clk), .ce_in(read_enable[0]), .we_in(1'b0), .addr_in(read_address),
                           .wd_in(128'd0), .rd_out(read_data[0]));
    tce_sram_256x128 ram1 (.clk(clk), .ce_in(read_enable[1]), .we_in(1'b0), .addr_in(read_address),
                           .wd_in(128'd0), .rd_out(read_data[1]));
    tce_sram_256x128 ram2 (.clk(clk), .ce_in(read_enable[2]), .we_in(1'b0), .addr_in(read_address),
                           .wd_in(128'd0), .rd_out(read_data[2]));
    tce_sram_256x128 ram3 (.clk(clk), .ce_in(read_enable[3]), .we_in(1'b0), .addr_in(read_address),
                           .wd_in(128'd0), .rd_out(read_data[3]));

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    longint cycle = 0;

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

    // Width in blocks, where 0 stands for 128
    function automatic integer width_of(input logic [15:0] record);
        return (record[7:1] == 7'd0) ? 128 : integer'(record[7:1]);
    endfunction

    // Strips the testbench has placed in the rings
    logic [15:0]  strip_config[$];
    logic [127:0] expected_beat[$];
    logic [15:0]  expected_record[$];
    integer       ring_words = 0;
    reg [7:0]     ring_end = 8'd0;

    // Place a strip in the rings behind the words still unread, then announce it
    task automatic add_strip(input bit format, input integer width, input bit [7:0] tag);
        logic [127:0] word;
        while (ring_words + width > 256 || config_full) begin
            @(negedge clk);
        end
        for (integer column = 0; column < width; column = column + 1) begin
            for (integer row = 0; row < 4; row = row + 1) begin
                word = {$urandom, $urandom, $urandom, $urandom};
                case (row)
                    0: ram0.u_macro.memory[ring_end] = word;
                    1: ram1.u_macro.memory[ring_end] = word;
                    2: ram2.u_macro.memory[ring_end] = word;
                    default: ram3.u_macro.memory[ring_end] = word;
                endcase
                expected_beat.push_back(word);
            end
            ring_end = ring_end + 8'd1;
        end
        ring_words = ring_words + width;
        expected_record.push_back({tag, 7'(width), format});
        @(negedge clk);
        config_push = 1'b1;
        config_push_data = {tag, 7'(width), format};
        strip_ready = 1'b1;
        @(negedge clk);
        config_push = 1'b0;
        strip_ready = 1'b0;
    endtask

    // Follow every read and check the beat two edges later
    reg [3:0] read_history [0:2] = '{4'd0, 4'd0, 4'd0};
    reg [2:0] expected_tag = 3'd0;
    integer   beat_row = 0;
    bit       beat_format;
    longint   last_start [0:7];
    integer   outstanding = 0;
    integer   started = 0;
    longint   start_cycle[$];
    integer   sent_percent = 100;
    bit       sent_hold = 1'b0;
    integer   strip_blocks_left = 0;
    integer   held_width[$];
    integer   head_sent = 0;
    bit       last_of_strip;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        read_history[0] <= rst_n ? read_enable : 4'd0;
        read_history[1] <= read_history[0];
        read_history[2] <= read_history[1];
        if (rst_n) begin
            check(in_w_valid == (read_history[2] != 4'd0), "beat two edges after its read");
            if (in_w_valid) begin
                check(in_w_data === expected_beat[0], "beat data");
                check(in_w_tag == expected_tag, "round robin tag");
                if (beat_row == 0) begin
                    beat_format = in_w_format;
                end
                check(in_w_format == beat_format, "one format per block");
                void'(expected_beat.pop_front());
                beat_row = beat_row + 1;
                if (beat_row == 4) begin
                    beat_row = 0;
                    expected_tag = expected_tag + 3'd1;
                end
            end
            check(record_push == (read_enable[0] && strip_blocks_left == 0), "record with the strip's first read");
            if (read_enable[0]) begin
                if (strip_blocks_left == 0) begin
                    strip_blocks_left = width_of(expected_record[0]);
                end
                strip_blocks_left = strip_blocks_left - 1;
                if (last_start[started % 8] >= 0) begin
                    check(cycle - last_start[started % 8] >= BLOCK_CYCLES, "block time of the tile");
                end
                last_start[started % 8] = cycle;
                start_cycle.push_back(cycle);
                started = started + 1;
                outstanding = outstanding + 1;
                check(outstanding <= 512, "output slots");
            end
            if (read_enable[3]) begin
                ring_words = ring_words - 1;
            end
            if (record_push) begin
                check(record_data == expected_record[0], "strip record");
                held_width.push_back(width_of(expected_record[0]));
                void'(expected_record.pop_front());
            end
            if (block_sent) begin
                outstanding = outstanding - 1;
                head_sent = head_sent + 1;
            end
            if (strip_sent) begin
                void'(held_width.pop_front());
                head_sent = 0;
            end
            check(held_width.size() <= 32, "at most 32 strips held downstream");
        end
    end

    // Send blocks from the output side at random, and flag the last block of each strip
    always @(negedge clk) begin
        block_sent = rst_n && !sent_hold && outstanding > 0 && (($urandom % 100) < sent_percent);
        last_of_strip = held_width.size() > 0 && head_sent == held_width[0] - 1;
        strip_sent = block_sent && last_of_strip;
    end

    task automatic wait_drained(input string name);
        integer limit = 400000;
        while (expected_beat.size() > 0 && limit > 0) begin
            @(posedge clk);
            limit = limit - 1;
        end
        repeat (8) @(posedge clk);
        check(expected_beat.size() == 0 && expected_record.size() == 0, {name, ": every block sent"});
    endtask

    integer started_before;
    integer first;
    real    rate;

    // Stop a run that hangs
    initial begin
        #1000000;
        $display("FAIL no progress by %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "feeder test timed out");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (integer tile = 0; tile < 8; tile = tile + 1) begin
            last_start[tile] = -1;
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        $display("Scenario steady strips");
        for (integer strip = 0; strip < 24; strip = strip + 1) begin
            add_strip($urandom, 1 + ($urandom % 40), $urandom);
        end
        wait_drained("steady");
        first = start_cycle.size() - 1 - 8 * 40;
        rate = real'(start_cycle[start_cycle.size() - 1] - start_cycle[first]) / real'(8 * 40);
        $display("  %0.2f cycles a block over the last 320 blocks", rate);
        check(rate == real'(BLOCK_CYCLES / TILES), "steady rate");

        $display("Scenario output stall");
        sent_hold = 1'b1;
        started_before = started;
        fork
            for (integer strip = 0; strip < 20; strip = strip + 1) begin
                add_strip($urandom, 64, $urandom);
            end
        join_none
        repeat (30000) @(posedge clk);
        $display("  %0d blocks started while nothing is sent", started - started_before);
        check(outstanding == 512, "issue stops at 512 output slots");
        sent_hold = 1'b0;
        sent_percent = 100;
        wait fork;
        wait_drained("output stall");

        $display("Scenario strip records held");
        sent_hold = 1'b1;
        started_before = started;
        fork
            begin
                for (integer strip = 0; strip < 31; strip = strip + 1) begin
                    add_strip($urandom, 2, $urandom);
                end
                add_strip(1'b1, 5, 8'h11);
                add_strip(1'b0, 3, 8'h22);
            end
        join_none
        repeat (6000) @(posedge clk);
        $display("  %0d strips held and %0d blocks started while nothing is sent", held_width.size(), started - started_before);
        check(held_width.size() == 32, "issue stops at 32 strips held");
        check(started - started_before == 31 * 2 + 5, "the 32nd strip finishes, the 33rd waits");
        wait fork;
        sent_hold = 1'b0;
        wait (held_width.size() == 31);
        sent_hold = 1'b1;
        repeat (3000) @(posedge clk);
        check(held_width.size() == 32, "a returned strip record lets one strip start");
        check(started - started_before == 31 * 2 + 5 + 3, "the waiting strip starts");
        sent_hold = 1'b0;
        wait_drained("strip records");

        $display("Scenario random sends");
        sent_percent = 3;
        for (integer strip = 0; strip < 30; strip = strip + 1) begin
            add_strip($urandom, 1 + ($urandom % 128), $urandom);
        end
        sent_percent = 100;
        wait_drained("random sends");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "feeder test failed");
        end
        $finish;
    end

endmodule
