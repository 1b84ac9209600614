// Engine smoke test with stand-in tiles

module tb_tce_top;

`include "tce_params.vh"
`include "tce_schedule.vh"
`include "standin_result.vh"

    typedef struct packed {
        logic         user;
        logic [127:0] data;
    } beat_t;

    typedef struct packed {
        logic [127:0] data;
        logic [15:0]  keep;
        logic         last;
        logic [7:0]   user;
    } block_t;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [127:0] s_axis_tdata = 128'd0;
    reg          s_axis_tuser = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [7:0]   m_axis_tuser;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;
    reg          scan_en = 1'b0;
    reg  [3:0]   scan_in = 4'd0;
    wire [3:0]   scan_out;

    tce_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    longint cycle = 0;

    beat_t  source[$];
    block_t expected[$];
    longint sent_at[$];

    // Traffic policy
    integer valid_percent = 100;
    integer ready_percent = 100;
    bit     ready_hold = 1'b0;
    integer accepted_beats = 0;
    integer received_blocks = 0;
    integer mismatches = 0;

    // Configuration model
    bit       model_format;
    bit [6:0] model_width;
    bit [7:0] model_tag;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %s", what);
        end
    endtask

    function automatic integer width_of(input bit [6:0] field);
        return (field == 7'd0) ? 128 : field;
    endfunction

    // Append a configuration packet with random reserved bits
    task automatic add_packet(input bit format, input bit [6:0] width, input bit [7:0] tag);
        beat_t beat;
        beat.user = 1'b1;
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        beat.data[0] = format;
        beat.data[14:8] = width;
        beat.data[23:16] = tag;
        source.push_back(beat);
    endtask

    // Append a strip under the configuration in force and its expected blocks.
    // Packets for the next strip go in at beat packet_at of this one (or nowhere when negative).
    task automatic add_strip(input integer packet_at, input bit next_format, input bit [6:0] next_width, input bit [7:0] next_tag);
        integer width;
        beat_t beats[$];
        beat_t beat;
        block_t block;
        width = width_of(model_width);
        for (integer index = 0; index < 4 * width; index = index + 1) begin
            beat.user = 1'b0;
            beat.data = {$urandom, $urandom, $urandom, $urandom};
            beats.push_back(beat);
        end
        for (integer column = 0; column < width; column = column + 1) begin
            block.data = standin_result(beats[column].data, beats[width + column].data,
                                        beats[2 * width + column].data, beats[3 * width + column].data,
                                        model_format);
            block.keep = model_format ? 16'hFFFF : 16'h00FF;
            block.last = (column == width - 1);
            block.user = model_tag;
            expected.push_back(block);
        end
        for (integer index = 0; index < 4 * width; index = index + 1) begin
            source.push_back(beats[index]);
            if (index == packet_at) begin
                add_packet(next_format, next_width, next_tag);
            end
        end
        if (packet_at >= 0) begin
            model_format = next_format;
            model_width = next_width;
            model_tag = next_tag;
        end
    endtask

    // Drive the input stream
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (s_axis_tvalid && s_axis_tready) begin
            void'(source.pop_front());
            accepted_beats = accepted_beats + 1;
        end
        if (source.size() > 0 && ($urandom % 100) < valid_percent) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tuser <= source[0].user;
            s_axis_tdata <= source[0].data;
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // Check the output stream
    block_t held;
    bit     held_valid = 1'b0;

    always @(posedge clk) begin
        if (held_valid && dut.east_branch_rst_n && dut.east_rst_n) begin
            if (!m_axis_tvalid || m_axis_tdata !== held.data || m_axis_tkeep !== held.keep
                || m_axis_tlast !== held.last || m_axis_tuser !== held.user) begin
                mismatches = mismatches + 1;
                $display("FAIL block changed while waiting at cycle %0d", cycle);
            end
        end
        held_valid = m_axis_tvalid && !m_axis_tready;
        held = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
        if (m_axis_tvalid && m_axis_tready) begin
            if (expected.size() == 0) begin
                mismatches = mismatches + 1;
                $display("FAIL unexpected block at cycle %0d", cycle);
            end else if ((labels_only ? 128'd0 : m_axis_tdata) !== (labels_only ? 128'd0 : expected[0].data)
                         || {m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== {expected[0].keep, expected[0].last, expected[0].user}) begin
                mismatches = mismatches + 1;
                if (mismatches < 10) begin
                    $display("FAIL block %0d at cycle %0d: data %h keep %h last %b user %h, expected %h %h %b %h",
                             received_blocks, cycle, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                             expected[0].data, expected[0].keep, expected[0].last, expected[0].user);
                end
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
            received_blocks = received_blocks + 1;
            sent_at.push_back(cycle);
        end
        m_axis_tready <= !ready_hold && (($urandom % 100) < ready_percent);
    end

    // Watch the handshakes against the reset stages
    // Ready and valid fall at the fifth edge after rst_n falls, and the first beat can be
    // taken at the sixth edge after it rises.
    integer since_fall = 0;
    integer since_rise = 0;
    integer reset_faults = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            since_fall = since_fall + 1;
            since_rise = 0;
        end else begin
            since_rise = since_rise + 1;
            since_fall = 0;
        end
        if ({dut.tile_rst_n, dut.east_rst_n} !== {9{dut.west_rst_n}}) begin
            reset_faults = reset_faults + 1;
            $display("FAIL reset leaves differ at cycle %0d: west %b tiles %b east %b",
                     cycle, dut.west_rst_n, dut.tile_rst_n, dut.east_rst_n);
        end
        if ((dut.west_rst_n !== 1'b1 && s_axis_tvalid && s_axis_tready)
            || (dut.east_rst_n !== 1'b1 && m_axis_tvalid && m_axis_tready)) begin
            reset_faults = reset_faults + 1;
            $display("FAIL handshake while the logic is in reset at cycle %0d", cycle);
        end
        if (since_fall >= 5 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
            reset_faults = reset_faults + 1;
            $display("FAIL ready or valid high %0d edges into reset", since_fall);
        end
        if (rst_n && since_rise <= 5 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
            reset_faults = reset_faults + 1;
            $display("FAIL ready or valid high at edge %0d after reset", since_rise);
        end
        if (rst_n && since_rise == 6 && s_axis_tready !== 1'b1) begin
            reset_faults = reset_faults + 1;
            $display("FAIL ready still low at edge 6 after reset");
        end
        if (dut.west_rst_n === 1'b1 && dut.east_rst_n === 1'b1 && (s_axis_tready === 1'bx || m_axis_tvalid === 1'bx)) begin
            reset_faults = reset_faults + 1;
            $display("FAIL unknown handshake output at cycle %0d", cycle);
        end
    end

    task automatic apply_reset(input integer length);
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #0.1;
        source.delete();
        expected.delete();
        sent_at.delete();
        model_format = 1'b0;
        model_width = 7'd0;
        model_tag = 8'd0;
        rst_n = 1'b1;
    endtask

    task automatic start_scenario(input string name);
        $display("Scenario %s", name);
        mismatches = 0;
        received_blocks = 0;
        accepted_beats = 0;
        sent_at.delete();
    endtask

    // Wait for the expected blocks to drain
    task automatic drain(input string name, input longint limit);
        longint start = cycle;
        while ((expected.size() > 0 || source.size() > 0) && cycle - start < limit) begin
            @(posedge clk);
        end
        repeat (40) @(posedge clk);
        check(expected.size() == 0 && source.size() == 0, {name, ": every block arrived"});
        check(mismatches == 0, {name, ": blocks match"});
        $display("  %0d blocks received, %0d mismatches", received_blocks, mismatches);
    endtask

    // Cycles per block over whole rounds of the tile row
    task automatic check_rate(input string name, input integer first);
        integer rounds;
        integer last;
        real rate;
        rounds = (sent_at.size() - 1 - first) / TILES;
        last = first + rounds * TILES;
        rate = real'(sent_at[last] - sent_at[first]) / real'(last - first);
        $display("  %0.2f cycles a block over blocks %0d to %0d", rate, first, last);
        check(rate <= real'(BLOCK_CYCLES / TILES), {name, ": sustained rate"});
    endtask

    integer width;
    integer stalled_at;
    integer seed;
    bit     labels_only = 1'b0;

    // Stop a run that hangs
    initial begin
        #2000000;
        $display("FAIL no progress by %0t", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "engine smoke test timed out");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        labels_only = $test$plusargs("labels_only");
        $display("Seed %0d, LANES %0d, RESULT_CYCLE %0d", seed, LANES, RESULT_CYCLE);
        if (labels_only) begin
            $display("Block data is not compared, only keep, last and user");
        end

        apply_reset(6);

        // Default configuration and output ring wrap
        start_scenario("default");
        add_strip(-1, 1'b0, 7'd0, 8'd0);
        add_strip(-1, 1'b0, 7'd0, 8'd0);
        add_packet(1'b1, 7'd16, 8'h5A);
        model_format = 1'b1;
        model_width = 7'd16;
        model_tag = 8'h5A;
        for (integer strip = 0; strip < 24; strip = strip + 1) begin
            add_strip(-1, 1'b0, 7'd0, 8'd0);
        end
        drain("default", 40000);
        check_rate("default", 64);

        // Alternate widths 128 and 1
        start_scenario("alternate");
        for (integer pair = 0; pair < 4; pair = pair + 1) begin
            add_packet(pair[0], 7'd0, 8'(2 * pair));
            model_format = pair[0];
            model_width = 7'd0;
            model_tag = 8'(2 * pair);
            add_strip(300, !pair[0], 7'd1, 8'(2 * pair + 1));
            add_strip(-1, 1'b0, 7'd0, 8'd0);
        end
        drain("alternate", 40000);
        check_rate("alternate", 32);

        // Packets in the middle of strips
        start_scenario("config");
        for (integer strip = 0; strip < 40; strip = strip + 1) begin
            width = 1 + ($urandom % 20);
            if (($urandom % 4) == 0) begin
                model_format = $urandom;
                model_width = 7'(1 + ($urandom % 20));
                model_tag = $urandom;
                add_packet(model_format, model_width, model_tag);
            end
            add_strip($urandom % (4 * width_of(model_width)), $urandom, 7'(width), $urandom);
        end
        drain("config", 60000);

        // Random handshakes
        start_scenario("random");
        valid_percent = 60;
        ready_percent = 50;
        for (integer strip = 0; strip < 30; strip = strip + 1) begin
            width = 1 + ($urandom % 40);
            add_strip(($urandom % 2) ? 0 : -1, $urandom, 7'(width), $urandom);
        end
        drain("random", 100000);
        valid_percent = 100;
        ready_percent = 100;

        // Output stall with 1-block strips
        start_scenario("narrow stall");
        ready_hold = 1'b1;
        add_packet(1'b1, 7'd1, 8'h21);
        model_format = 1'b1;
        model_width = 7'd1;
        model_tag = 8'h21;
        for (integer strip = 0; strip < 80; strip = strip + 1) begin
            add_strip(-1, 1'b0, 7'd0, 8'd0);
        end
        repeat (6000) @(posedge clk);
        stalled_at = accepted_beats;
        $display("  %0d beats accepted while the output stalls", stalled_at);
        check(stalled_at == 1 + 64 * 4, "narrow stall: input stops after 64 strips");
        ready_hold = 1'b0;
        drain("narrow stall", 40000);

        // Output stall with 128-block strips
        start_scenario("wide stall");
        ready_hold = 1'b1;
        add_packet(1'b0, 7'd0, 8'h80);
        model_format = 1'b0;
        model_width = 7'd0;
        model_tag = 8'h80;
        for (integer strip = 0; strip < 8; strip = strip + 1) begin
            add_strip(-1, 1'b0, 7'd0, 8'd0);
        end
        repeat (30000) @(posedge clk);
        stalled_at = accepted_beats;
        $display("  %0d beats accepted while the output stalls", stalled_at);
        check(stalled_at == 1 + 6 * 512, "wide stall: input stops after six strips");
        ready_hold = 1'b0;
        drain("wide stall", 60000);

        // Reset in the middle of traffic, then traffic again
        for (integer trial = 0; trial < 3; trial = trial + 1) begin
            start_scenario("reset");
            for (integer strip = 0; strip < 6; strip = strip + 1) begin
                add_strip(0, $urandom, 7'(1 + ($urandom % 30)), $urandom);
            end
            repeat (300 + ($urandom % 900)) @(posedge clk);
            $display("  reset after %0d blocks", received_blocks);
            apply_reset(4);
            start_scenario("after reset");
            for (integer strip = 0; strip < 5; strip = strip + 1) begin
                add_strip(0, $urandom, 7'(1 + ($urandom % 30)), $urandom);
            end
            drain("after reset", 60000);
        end

        check(reset_faults == 0, "handshakes obey the reset stages");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "engine smoke test failed");
        end
        $finish;
    end

endmodule
