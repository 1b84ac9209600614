// Engine testbench

`timescale 1ns / 1ps

module tce_top_tb;

  `include "tce_params.vh"
  `include "tce_schedule.vh"

  localparam integer MAX_BEATS = 8192;
  localparam integer MAX_BLOCKS = 4096;
  localparam integer MAX_SEGMENTS = 64;

  // Segment flags, as tests/make_cases.py writes them
  localparam integer END_RESET = 1;
  localparam integer START_STALL = 2;
  localparam integer TRIGGER_BEATS = 4;
  localparam integer RESET_IN_STALL = 8;
  localparam integer TIMED = 16;
  localparam integer ROUND_RESET = 32;
  localparam integer INPUT_GAP = 64;
  localparam integer SOURCE_GAPS = 128;

  // Result step of the plan's schedule table, which the header must match
  localparam integer PLAN_RESULT_CYCLE = (LANES == 1) ? 330 : (LANES == 2) ? 234 : (LANES == 3) ? 232 : 230;

  // Latency limit of the requirements at a 256-cycle block time, scaled to this block time
  localparam integer LATENCY_LIMIT = 272 * BLOCK_CYCLES / 256;

  // Input quiet time that ends a stall, longer than any gap between narrow strips
  // A tile takes a new block at most one block time after its last, so four block times is ample.
  localparam integer QUIET_CYCLES = 4 * BLOCK_CYCLES;

  // Time for a block started just before the last one left to come out too
  localparam integer DRAIN_CYCLES = BLOCK_CYCLES + 16 + RESULT_LIMIT;
  localparam integer IDLE_LIMIT = 8000;
  localparam integer FILL_BLOCKS = 16;
  localparam integer MAX_ERRORS_SHOWN = 20;

  // Reset timing in rising edges: minimum length, and the edges that must see both handshakes low
  // Take the first sample of rst_n as never lost, because simulation has no metastability.
  localparam integer RESET_MIN_EDGES = 4;
  localparam integer RESET_FALL_EDGES = 5;
  localparam integer RESET_RISE_EDGES = 5;

  // Round-timed resets
  // The trigger block is the eighth of a round, so the eighth tile reads its next block one block
  // time after the trigger's own row-0 read. The trigger left 16 + RESULT_CYCLE edges after that
  // read and OUTPUT_EDGES more from the output SRAM write to its m_axis transfer, a figure of this
  // RTL that the interface leaves open. The wait leaves out the edge at which the reset starts and
  // the one that first samples rst_n low, so rst_n is first sampled low RESET_LEAD edges after the
  // eighth tile's row-0 read. The row-0 read probe of make bench measures that distance.
  localparam integer OUTPUT_EDGES = 5;
  localparam integer RESET_LEAD = 15;
  localparam integer NEXT_READ_DELAY = BLOCK_CYCLES - (16 + RESULT_CYCLE + OUTPUT_EDGES);
  localparam integer ROUND_DELAY = NEXT_READ_DELAY + RESET_LEAD - 2;

  // Run settings
  string test_name;
  string case_folder;
  integer seed;
  real period_ns;
  integer cycle_limit;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  tce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [131:0] beat_mem [0:MAX_BEATS-1];
  logic [155:0] block_mem [0:MAX_BLOCKS-1];
  logic [255:0] segment_mem [0:MAX_SEGMENTS-1];
  integer segment_count;

  // Results
  integer passed;
  integer failed;
  integer errors_shown;

  // Stream state
  integer cycle;
  integer beat_pointer;
  integer beat_limit;
  integer block_pointer;
  integer block_limit;
  integer blocks_checked;
  integer segment_beat_start;
  integer segment_block_start;
  integer last_beat_cycle;
  integer last_activity_cycle;
  integer block_cycle [0:MAX_BLOCKS-1];
  integer block_edge [0:MAX_BLOCKS-1];
  integer run_blocks;

  // Handshake modes
  integer valid_percent;
  integer ready_percent;
  bit stall_output;
  bit force_valid;
  bit gap_source;

  // Configuration packets against the engine's state, and the input side under a stall
  integer next_width;
  integer strip_width;
  integer strip_texels;
  integer input_blocks;
  integer packets_taken;
  integer packets_in_traffic;
  integer packet_wait_edges;
  integer ready_edges_since_beat;

  // Reset tracking, counted in rising edges
  integer low_edges;
  integer high_edges;
  bit reset_seen;
  bit released;
  integer reset_number;
  integer window_errors;
  bit first_beat_pending;

  // Values seen at the sample point before each edge
  bit sample_s_valid;
  bit sample_s_user;
  bit sample_s_ready;
  bit sample_m_valid;
  bit sample_m_ready;
  logic [152:0] sample_m_word;
  bit waiting_block;
  logic [152:0] waiting_word;
  bit draining;
  integer drain_start;
  integer drain_blocks;

  // Draw random numbers from one generator for each process, so that every simulator draws the same
  localparam integer DRIVER = 0;
  localparam integer CONTROL = 1;
  localparam integer MODES = 2;
  bit [31:0] random_state [0:2];

  function automatic bit [31:0] next_random(integer stream);
    bit [31:0] state;

    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic integer random_below(integer stream, integer limit);
    return integer'(next_random(stream) % limit);
  endfunction

  function automatic bit chance(integer stream, integer percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic integer segment_field(integer segment, integer number);
    return integer'(segment_mem[segment][255 - 32 * number -: 32]);
  endfunction

  function automatic integer segment_beats();
    return beat_pointer - segment_beat_start;
  endfunction

  function automatic integer segment_blocks();
    return block_pointer - segment_block_start;
  endfunction

  // Count the blocks whose four rows are all in, from the widths of the packets taken
  // A packet taken while earlier blocks are still in the engine must not change them.
  task automatic track_strip(logic [131:0] beat);
    if (beat[128]) begin
      packets_taken = packets_taken + 1;
      if (input_blocks > block_pointer) begin
        packets_in_traffic = packets_in_traffic + 1;
      end
      next_width = beat[14:8] == 7'd0 ? 128 : integer'(beat[14:8]);
    end else begin
      if (strip_texels == 0) begin
        strip_width = next_width;
      end
      strip_texels = strip_texels + 1;
      if (strip_texels == 4 * strip_width) begin
        input_blocks = input_blocks + strip_width;
        strip_texels = 0;
      end
    end
  endtask

  task automatic report_error(string message);
    failed = failed + 1;
    if (errors_shown < MAX_ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors_shown = errors_shown + 1;
    end
  endtask

  task automatic check(bit condition, string message);
    if (condition) begin
      passed = passed + 1;
      $display("cycle %0d: pass: %s", cycle, message);
    end else begin
      report_error(message);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Generate the clock
  // Read the period here as well, because this process may start before the one that reads the other settings.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Count edges around each reset and book every transfer
  always @(posedge clk) begin
    bit in_window;
    bit discard;
    bit s_fire;
    bit m_fire;

    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges >= RESET_MIN_EDGES) begin
        reset_seen = 1'b1;
      end
    end else begin
      if (reset_seen) begin
        released = 1'b1;
      end
      low_edges = 0;
      if (high_edges < 1000000) begin
        high_edges = high_edges + 1;
      end
    end

    // Let neither stream complete a transfer while the engine is in reset
    in_window = (rst_n === 1'b0 && low_edges >= RESET_FALL_EDGES)
                || (rst_n === 1'b1 && reset_seen && high_edges <= RESET_RISE_EDGES);
    discard = (rst_n === 1'b0) || !reset_seen;
    if (in_window && (sample_s_ready !== 1'b0 || sample_m_valid !== 1'b0)) begin
      window_errors = window_errors + 1;
      report_error($sformatf("s_axis_tready %b m_axis_tvalid %b at edge %0d after rst_n %s",
                             sample_s_ready, sample_m_valid,
                             rst_n === 1'b0 ? low_edges : high_edges,
                             rst_n === 1'b0 ? "fell" : "rose"));
    end

    s_fire = sample_s_valid && sample_s_ready;
    m_fire = sample_m_valid && sample_m_ready;

    if (sample_s_ready) begin
      ready_edges_since_beat = ready_edges_since_beat + 1;
    end

    // Book an input beat
    if (s_fire && !discard) begin
      track_strip(beat_mem[beat_pointer]);
      ready_edges_since_beat = 0;
      if (first_beat_pending) begin
        $display("cycle %0d: first beat after reset %0d taken at edge %0d after rst_n rose",
                 cycle, reset_number, high_edges);
        first_beat_pending = 1'b0;
      end
      beat_pointer = beat_pointer + 1;
      last_beat_cycle = cycle;
      last_activity_cycle = cycle;
    end

    // Compare an output block with the model
    // Ignore transfers during the first reset, whose state before it is unknown
    // until the handshakes have cleared.
    if (m_fire && released && !(rst_n === 1'b0 && low_edges >= RESET_FALL_EDGES)) begin
      last_activity_cycle = cycle;
      if (draining) begin
        if (drain_blocks == 0) begin
          drain_start = cycle;
        end
        drain_blocks = drain_blocks + 1;
        if (drain_blocks > (cycle - drain_start) / 2 + 2) begin
          report_error($sformatf("%0d blocks in the %0d cycles since the output stall ended",
                                 drain_blocks, cycle - drain_start + 1));
        end
      end
      if (block_pointer >= block_limit) begin
        report_error($sformatf("block not in the model's output: data %h keep %h last %b user %h",
                               sample_m_word[127:0], sample_m_word[143:128],
                               sample_m_word[152], sample_m_word[151:144]));
      end else begin
        block_edge[block_pointer] = high_edges;
        if (sample_m_word === block_mem[block_pointer][152:0]) begin
          passed = passed + 1;
        end else begin
          report_error($sformatf("block %0d: got data %h keep %h last %b user %h, model data %h keep %h last %b user %h",
                                 block_pointer,
                                 sample_m_word[127:0], sample_m_word[143:128],
                                 sample_m_word[152], sample_m_word[151:144],
                                 block_mem[block_pointer][127:0], block_mem[block_pointer][143:128],
                                 block_mem[block_pointer][152], block_mem[block_pointer][151:144]));
        end
        block_pointer = block_pointer + 1;
      end
      block_cycle[run_blocks] = cycle;
      run_blocks = run_blocks + 1;
      blocks_checked = blocks_checked + 1;
      if (blocks_checked % 100 == 0) begin
        $display("cycle %0d: %0d blocks checked", cycle, blocks_checked);
      end
    end

    // Note a block left waiting at this edge
    // After a stall the buffer drains at one block every two cycles on average, so allow a pair of blocks back to back.
    waiting_block = sample_m_valid && !sample_m_ready && rst_n === 1'b1
                    && !(reset_seen && high_edges <= RESET_RISE_EDGES);
    waiting_word = sample_m_word;
    if (waiting_block) begin
      draining = 1'b1;
      drain_blocks = 0;
    end else if (!sample_m_valid || rst_n !== 1'b1) begin
      draining = 1'b0;
    end

    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
    if (cycle - last_activity_cycle > IDLE_LIMIT) begin
      report_error($sformatf("watchdog: no transfer for %0d cycles (beat %0d of %0d, block %0d of %0d)",
                             IDLE_LIMIT, beat_pointer, beat_limit, block_pointer, block_limit));
      finish_run();
    end
  end

  // Drive both streams after the falling edge, then sample before the rising edge
  always @(negedge clk) begin
    bit offer;

    offer = beat_pointer < beat_limit && (force_valid || chance(DRIVER, valid_percent));
    s_axis_tvalid = offer;
    if (beat_pointer < beat_limit) begin
      s_axis_tdata = beat_mem[beat_pointer][127:0];
      s_axis_tuser = beat_mem[beat_pointer][128];
    end
    if (!offer && chance(DRIVER, 50)) begin
      s_axis_tdata = {next_random(DRIVER), next_random(DRIVER), next_random(DRIVER), next_random(DRIVER)};
      s_axis_tuser = next_random(DRIVER) % 2 == 0;
    end
    m_axis_tready = !stall_output && chance(DRIVER, ready_percent);

    #(period_ns / 4.0);
    sample_s_valid = s_axis_tvalid;
    sample_s_user = s_axis_tuser;
    sample_s_ready = s_axis_tready;
    sample_m_valid = m_axis_tvalid;
    sample_m_ready = m_axis_tready;
    sample_m_word = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};

    if (reset_seen && rst_n === 1'b1 && high_edges > RESET_RISE_EDGES) begin
      if (s_axis_tvalid && s_axis_tuser && s_axis_tready === 1'b0) begin
        packet_wait_edges = packet_wait_edges + 1;
      end
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        report_error("s_axis_tready or m_axis_tvalid unknown after reset");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(sample_m_word)) begin
        report_error($sformatf("unknown bits in a valid block: %h", sample_m_word));
      end
      if (waiting_block && (m_axis_tvalid !== 1'b1 || sample_m_word !== waiting_word)) begin
        report_error($sformatf("block changed or withdrawn while waiting for m_axis_tready: %h became %b %h",
                               waiting_word, m_axis_tvalid, sample_m_word));
      end
    end
  end

  // Reset with both edges of rst_n away from the clock edge
  task automatic apply_reset(integer length, integer next_segment);
    integer fall_phase;
    integer rise_phase;

    fall_phase = 5 + random_below(CONTROL, 90);
    rise_phase = 5 + random_below(CONTROL, 90);
    reset_number = reset_number + 1;
    window_errors = 0;
    @(posedge clk);
    #(period_ns * fall_phase / 100.0);
    rst_n = 1'b0;
    $display("cycle %0d: reset %0d, rst_n low for %0d edges, falls at %0d%% and rises at %0d%% of the cycle",
             cycle, reset_number, length, fall_phase, rise_phase);

    // Offer the next segment's first beat all through the reset
    beat_pointer = segment_field(next_segment, 0);
    beat_limit = beat_pointer;
    if (next_segment < segment_count) begin
      beat_limit = beat_pointer + 1;
    end
    force_valid = 1'b1;

    repeat (length) @(posedge clk);
    #(period_ns * rise_phase / 100.0);
    rst_n = 1'b1;
    block_pointer = segment_field(next_segment, 2);
    block_limit = block_pointer;
    input_blocks = block_pointer;
    next_width = 128;
    strip_texels = 0;
    first_beat_pending = 1'b1;
    stall_output = 1'b0;
    last_activity_cycle = cycle;
    repeat (RESET_RISE_EDGES + 2) @(posedge clk);
    check(window_errors == 0, $sformatf("reset %0d: no transfer while the engine is in reset", reset_number));
  endtask

  task automatic wait_quiet_input();
    forever begin
      @(posedge clk);
      if (cycle - last_beat_cycle >= QUIET_CYCLES || beat_pointer >= beat_limit) begin
        break;
      end
    end
  endtask

  task automatic wait_blocks(integer target);
    while (block_pointer < target) begin
      @(posedge clk);
    end
  endtask

  // Measure the steady-state rate from the first block after the pipeline has filled
  // Count whole rounds of eight blocks, because the tiles start four cycles apart after reset.
  task automatic measure_rate(bit figure);
    real rate;
    real limit;
    integer last;

    limit = real'(BLOCK_CYCLES) / TILES;
    last = FILL_BLOCKS + 8 * ((run_blocks - 1 - FILL_BLOCKS) / 8);
    if (last <= FILL_BLOCKS) begin
      report_error("too few blocks to measure the block rate");
      return;
    end
    rate = real'(block_cycle[last] - block_cycle[FILL_BLOCKS]) / (last - FILL_BLOCKS);
    $display("cycles per block %.2f over blocks %0d to %0d", rate, FILL_BLOCKS, last);
    if (figure) begin
      $display("FIGURE cycles_per_block %.1f", rate);
    end
    check(rate <= limit, $sformatf("block rate %.2f cycles, limit %.2f", rate, limit));
  endtask

  // Compare the output edges of each timed segment with those of the first, counted from the rise of rst_n
  // The engine must behave after any reset exactly as after power-up, so equal input gives equal timing.
  task automatic compare_timing();
    integer reference;
    integer first;
    integer count;
    integer mismatch;

    reference = -1;
    for (int segment = 0; segment < segment_count; segment++) begin
      if ((segment_field(segment, 4) & TIMED) == 0) begin
        continue;
      end
      if (reference < 0) begin
        reference = segment;
        continue;
      end
      first = segment_field(segment, 2);
      count = segment_field(segment, 3);
      mismatch = count == segment_field(reference, 3) ? -1 : 0;
      for (int k = count - 1; k >= 0 && count == segment_field(reference, 3); k--) begin
        if (block_edge[first + k] != block_edge[segment_field(reference, 2) + k]) begin
          mismatch = k;
        end
      end
      if (mismatch >= 0) begin
        $display("cycle %0d: segment %0d block %0d left at edge %0d after rst_n rose, segment %0d's at edge %0d",
                 cycle, segment, mismatch, block_edge[first + mismatch], reference,
                 block_edge[segment_field(reference, 2) + mismatch]);
      end
      check(count > 0 && mismatch < 0,
            $sformatf("segment %0d: %0d blocks leave at the same edges after rst_n rises as in segment %0d",
                      segment, count, reference));
    end
  endtask

  task automatic set_modes();
    valid_percent = 100;
    ready_percent = 100;
    force_valid = 1'b0;
    if (test_name == "random") begin
      valid_percent = 20 + 20 * random_below(MODES, 5);
      ready_percent = 20 + 20 * random_below(MODES, 5);
    end else if (test_name == "reset_min") begin
      valid_percent = 70 + 10 * random_below(MODES, 4);
      ready_percent = 70 + 10 * random_below(MODES, 4);
    end
    if (gap_source) begin
      valid_percent = 50;
    end
  endtask

  // Change the handshake odds now and then in the random runs
  initial begin
    #1;
    forever begin
      repeat (400 + random_below(MODES, 400)) @(posedge clk);
      if (!force_valid) begin
        set_modes();
        if (test_name == "random" && chance(MODES, 15)) begin
          ready_percent = 0;
        end
      end
    end
  end

  // Run the segments
  initial begin
    integer segment;
    integer flags;
    integer trigger;
    integer delay;
    integer waits_before;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9) ^ (32'(stream) * 32'h85EBCA6B);
      for (int k = 0; k < test_name.len(); k++) begin
        random_state[stream] = (random_state[stream] ^ 32'(test_name[k])) * 32'h01000193;
      end
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
    end

    case_folder = {"tests/cases/", test_name};
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      segment_mem[k] = '1;
    end
    $readmemh({case_folder, "/beats.hex"}, beat_mem);
    $readmemh({case_folder, "/blocks.hex"}, block_mem);
    $readmemh({case_folder, "/segments.hex"}, segment_mem);
    segment_count = 0;
    while (segment_count < MAX_SEGMENTS && segment_mem[segment_count] !== '1) begin
      segment_count = segment_count + 1;
    end

    passed = 0;
    failed = 0;
    errors_shown = 0;
    cycle = 0;
    beat_pointer = 0;
    beat_limit = 0;
    block_pointer = 0;
    block_limit = 0;
    blocks_checked = 0;
    run_blocks = 0;
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      block_edge[k] = -1;
    end
    segment_beat_start = 0;
    segment_block_start = 0;
    last_beat_cycle = 0;
    last_activity_cycle = 0;
    low_edges = 0;
    high_edges = 0;
    reset_seen = 1'b0;
    released = 1'b0;
    reset_number = 0;
    window_errors = 0;
    first_beat_pending = 1'b0;
    stall_output = 1'b0;
    gap_source = 1'b0;
    next_width = 128;
    strip_width = 128;
    strip_texels = 0;
    input_blocks = 0;
    packets_taken = 0;
    packets_in_traffic = 0;
    packet_wait_edges = 0;
    ready_edges_since_beat = 0;
    waiting_block = 1'b0;
    draining = 1'b0;
    drain_start = 0;
    drain_blocks = 0;
    sample_s_valid = 1'b0;
    sample_s_user = 1'b0;
    sample_s_ready = 1'b0;
    sample_m_valid = 1'b0;
    sample_m_ready = 1'b0;
    set_modes();
    cycle_limit = 20000 + 8 * (BLOCK_CYCLES / TILES) * (segment_field(segment_count - 1, 2) + segment_field(segment_count - 1, 3));

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b0;

    $display("test %s seed %0d period %.3f ns, %0d segments, LANES %0d, block time %0d cycles, result step %0d",
             test_name, seed, period_ns, segment_count, LANES, BLOCK_CYCLES, RESULT_CYCLE);
    check(segment_count > 0, $sformatf("%0d segments read from %s", segment_count, case_folder));
    check(BLOCK_CYCLES == (LANES == 1 ? 400 : LANES == 2 ? 256 : LANES == 3 ? 192 : 160),
          "block time matches the lane count");
    check(RESULT_CYCLE == PLAN_RESULT_CYCLE && RESULT_CYCLE <= RESULT_LIMIT
          && RESULT_LIMIT <= BLOCK_CYCLES - 1 && 16 + RESULT_LIMIT <= LATENCY_LIMIT,
          $sformatf("result step %0d as planned, block latency %0d, checked limit %0d, required limit %0d",
                    RESULT_CYCLE, 16 + RESULT_CYCLE, 16 + RESULT_LIMIT, LATENCY_LIMIT));

    // Power up through a reset, offering the first beat throughout
    #(period_ns * 0.3);
    apply_reset(6, 0);

    for (segment = 0; segment < segment_count; segment++) begin
      flags = segment_field(segment, 4);
      trigger = segment_field(segment, 5);
      segment_beat_start = segment_field(segment, 0);
      segment_block_start = segment_field(segment, 2);
      $display("cycle %0d: segment %0d, %0d beats, %0d blocks, flags %0d", cycle, segment,
               segment_field(segment, 1), segment_field(segment, 3), flags);

      // Hold the input for the trigger's count of block periods
      if ((flags & INPUT_GAP) != 0) begin
        $display("cycle %0d: input held for %0d cycles", cycle, trigger * (BLOCK_CYCLES / TILES));
        repeat (trigger * (BLOCK_CYCLES / TILES)) @(posedge clk);
      end

      // Hold the output until every earlier block is out, so that the stall count is exact
      if ((flags & START_STALL) != 0) begin
        beat_limit = beat_pointer;
        wait_blocks(block_limit);
        stall_output = 1'b1;
      end

      force_valid = 1'b0;
      // Offer the beats of a gapped segment in half the cycles, so that a rise of s_axis_tready shows
      if ((flags & SOURCE_GAPS) != 0) begin
        gap_source = 1'b1;
        valid_percent = 50;
      end
      beat_limit = segment_field(segment, 0) + segment_field(segment, 1);
      block_limit = segment_field(segment, 2) + segment_field(segment, 3);

      if ((flags & START_STALL) != 0) begin
        last_beat_cycle = cycle;
        waits_before = packet_wait_edges;
        wait_quiet_input();
        if (segment_field(segment, 7) != 0) begin
          check(segment_beats() == segment_field(segment, 7),
                $sformatf("segment %0d: %0d beats taken with m_axis_tready low, capacity %0d",
                          segment, segment_beats(), segment_field(segment, 7)));
        end else begin
          $display("cycle %0d: %0d beats taken with m_axis_tready low", cycle, segment_beats());
        end
        if (beat_pointer < beat_limit) begin
          check(ready_edges_since_beat == 0,
                $sformatf("segment %0d: s_axis_tready low for the %0d cycles since the last beat taken, high at %0d edges",
                          segment, cycle - last_beat_cycle, ready_edges_since_beat));
        end

        // The gapped stall ends between strips, where the next strip's packet must wait
        if ((flags & SOURCE_GAPS) != 0) begin
          check(beat_pointer < beat_limit && beat_mem[beat_pointer][128] && packet_wait_edges > waits_before,
                $sformatf("segment %0d: the next packet waited %0d edges with s_axis_tready low",
                          segment, packet_wait_edges - waits_before));
        end
        if ((flags & RESET_IN_STALL) == 0) begin
          stall_output = 1'b0;
        end else begin
          repeat (random_below(CONTROL, 3 * BLOCK_CYCLES)) @(posedge clk);
        end
      end

      if ((flags & END_RESET) != 0) begin
        if ((flags & RESET_IN_STALL) == 0) begin
          if ((flags & TRIGGER_BEATS) != 0) begin
            while (segment_beats() < trigger && beat_pointer < beat_limit) @(posedge clk);
            delay = random_below(CONTROL, 8);
          end else if ((flags & ROUND_RESET) != 0) begin
            while (segment_blocks() < trigger) @(posedge clk);
            delay = ROUND_DELAY;
            $display("cycle %0d: block %0d out, the eighth tile reads its next block in %0d edges, reset %0d edges after that",
                     cycle, trigger - 1, NEXT_READ_DELAY, RESET_LEAD);
            check(NEXT_READ_DELAY >= 0, $sformatf("segment %0d: reset point %0d edges after block %0d left",
                                                   segment, ROUND_DELAY, trigger - 1));
          end else begin
            while (segment_blocks() < trigger) @(posedge clk);
            delay = random_below(CONTROL, test_name == "reset_min" ? 48 : 8);
          end
          repeat (delay) @(posedge clk);
        end
        $display("cycle %0d: segment %0d cut by a reset after %0d beats and %0d blocks",
                 cycle, segment, segment_beats(), segment_blocks());
        apply_reset(segment_field(segment, 6), segment + 1);
      end else begin
        while (beat_pointer < beat_limit) @(posedge clk);
        if (segment == segment_count - 1) begin
          wait_blocks(block_limit);
        end
      end
    end

    // Check that nothing follows the last block
    stall_output = 1'b0;
    force_valid = 1'b1;
    ready_percent = 100;
    repeat (DRAIN_CYCLES) @(posedge clk);
    check(block_pointer == block_limit,
          $sformatf("%0d blocks out, every block of the model and no other", blocks_checked));

    if (test_name == "workload") begin
      measure_rate(1'b1);
    end else if (test_name == "alternate") begin
      measure_rate(1'b0);
    end
    compare_timing();

    // Show that the packet cases whose outcome the block compare checks did occur
    $display("cycle %0d: %0d packets taken, %0d of them with earlier blocks in the engine, %0d edges with a packet waiting on s_axis_tready",
             cycle, packets_taken, packets_in_traffic, packet_wait_edges);
    if (test_name == "config") begin
      check(packets_in_traffic > 0, $sformatf("%0d packets taken while earlier blocks were in the engine",
                                              packets_in_traffic));
    end else if (test_name == "hold_valid") begin
      check(packet_wait_edges > 0, $sformatf("a packet waited %0d edges with s_axis_tready low", packet_wait_edges));
    end
    finish_run();
  end

endmodule
