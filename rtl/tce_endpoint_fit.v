// Endpoint fit and packing

module tce_endpoint_fit (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start,
  input  [511:0] texels,
  input          format,
  input  [47:0]  bc1_start,
  input  [63:0]  mode6_start,
  input  [3:0]   shape_first,
  input  [3:0]   shape_second,
  input  [95:0]  first_start,
  input  [95:0]  second_start,
  output [127:0] result,
  output         result_valid
);

`include "tce_params.vh"
`include "tce_schedule.vh"

  // Offsets from the start of a slot's setup, in cycles
  localparam integer SETUP_ORIGIN = FIT_LEAD_CYCLES - 10;
  localparam integer ISSUE_OFFSET = 10;
  localparam integer SOLVE_OFFSET = FIT_PASS_CYCLES + 15;
  localparam integer ERROR_OFFSET = FIT_PASS_CYCLES + 18;
  localparam integer SLOTS = 12;
  localparam integer REFIT_SLOTS = 8;
  localparam [8:0]   FIT_LAST_STEP = FIT_CYCLES[8:0] - 9'd1;

  integer i;
  integer j;
  integer s;
  integer c;
  genvar  g;

  function automatic [15:0] shape_mask;
    input [3:0] shape;
    begin
      case (shape)
        4'd0:    shape_mask = 16'hCCCC;
        4'd1:    shape_mask = 16'h8888;
        4'd2:    shape_mask = 16'hEEEE;
        4'd3:    shape_mask = 16'hECC8;
        4'd4:    shape_mask = 16'hC880;
        4'd5:    shape_mask = 16'hFEEC;
        4'd6:    shape_mask = 16'hFEC8;
        4'd7:    shape_mask = 16'hEC80;
        4'd8:    shape_mask = 16'hC800;
        4'd9:    shape_mask = 16'hFFEC;
        4'd10:   shape_mask = 16'hFE80;
        4'd11:   shape_mask = 16'hE800;
        4'd12:   shape_mask = 16'hFFE8;
        4'd13:   shape_mask = 16'hFF00;
        4'd14:   shape_mask = 16'hFFF0;
        default: shape_mask = 16'hF000;
      endcase
    end
  endfunction

  // Count the block schedule
  reg [8:0]  step;
  reg        busy;
  reg [15:0] mask_first;
  reg [15:0] mask_second;
  reg        held_format;
  reg [3:0]  held_first;
  reg [3:0]  held_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 9'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= 9'd1;
      end else if (busy) begin
        step <= step + 9'd1;
        if (step == FIT_LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

  wire block_clk;

  tce_clock_gate block_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always @(posedge block_clk) begin
    mask_first <= shape_mask(shape_first);
    mask_second <= shape_mask(shape_second);
    held_format <= format;
    held_first <= shape_first;
    held_second <= shape_second;
  end

  // Start one slot every FIT_SLOT_CYCLES, candidates in turn
  reg [4:0] slot_cycle;
  reg [3:0] slot_number;
  reg       slot_active;
  wire      slot_start = slot_active && slot_cycle == 5'd0;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      slot_active <= 1'b0;
      slot_cycle <= 5'd0;
      slot_number <= 4'd0;
    end else if (busy && step == SETUP_ORIGIN[8:0] - 9'd1) begin
      slot_active <= 1'b1;
      slot_cycle <= 5'd0;
      slot_number <= 4'd0;
    end else if (slot_active) begin
      if (slot_cycle == FIT_SLOT_CYCLES[4:0] - 5'd1) begin
        slot_cycle <= 5'd0;
        slot_number <= slot_number + 4'd1;
        if (slot_number == SLOTS[3:0] - 4'd1) begin
          slot_active <= 1'b0;
        end
      end else begin
        slot_cycle <= slot_cycle + 5'd1;
      end
    end
  end

  reg [ERROR_OFFSET:1] slot_delay;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      slot_delay <= {ERROR_OFFSET{1'b0}};
    end else begin
      slot_delay <= {slot_delay[ERROR_OFFSET - 1:1], slot_start};
    end
  end

  // Hold the quantized endpoints of every candidate
  reg  [31:0] bc1_codes;
  reg  [55:0] mode6_codes;
  reg  [1:0]  mode6_pbits;
  reg  [35:0] first_low_codes;
  reg         first_low_pbit;
  reg  [35:0] first_high_codes;
  reg         first_high_pbit;
  reg  [35:0] second_low_codes;
  reg         second_low_pbit;
  reg  [35:0] second_high_codes;
  reg         second_high_pbit;
  wire [71:0] first_codes = {first_high_codes, first_low_codes};
  wire [1:0]  first_pbits = {first_high_pbit, first_low_pbit};
  wire [71:0] second_codes = {second_high_codes, second_low_codes};
  wire [1:0]  second_pbits = {second_high_pbit, second_low_pbit};

  function automatic [23:0] expand565;
    input [15:0] code;
    begin
      expand565 = {code[4:0], code[4:2], code[10:5], code[10:9], code[15:11], code[15:13]};
    end
  endfunction

  function automatic [63:0] mode1_colors;
    input [35:0] codes;
    input        pbit;
    integer      e;
    integer      k;
    begin
      for (e = 0; e < 2; e = e + 1) begin
        for (k = 0; k < 3; k = k + 1) begin
          mode1_colors[32 * e + 8 * k +: 8] = {codes[18 * e + 6 * k +: 6], pbit, codes[18 * e + 6 * k + 5]};
        end
        mode1_colors[32 * e + 24 +: 8] = 8'd255;
      end
    end
  endfunction

  reg [127:0] colors;

  always @(*) begin
    colors = 128'd0;
    case (slot_number[1:0])
      2'd0: begin
        colors[23:0] = expand565(bc1_codes[15:0]);
        colors[55:32] = expand565(bc1_codes[31:16]);
      end
      2'd1: begin
        for (i = 0; i < 2; i = i + 1) begin
          for (c = 0; c < 4; c = c + 1) begin
            colors[32 * i + 8 * c +: 8] = {mode6_codes[28 * i + 7 * c +: 7], mode6_pbits[i]};
          end
        end
      end
      2'd2: begin
        colors[63:0] = mode1_colors(first_codes[35:0], first_pbits[0]);
        colors[127:64] = mode1_colors(first_codes[71:36], first_pbits[1]);
      end
      default: begin
        colors[63:0] = mode1_colors(second_codes[35:0], second_pbits[0]);
        colors[127:64] = mode1_colors(second_codes[71:36], second_pbits[1]);
      end
    endcase
  end

  // Set up each pass from its candidate's endpoints
  wire [87:0]  directions;
  wire [63:0]  lows;
  wire [284:0] thresholds;
  wire [41:0]  bases;
  wire [71:0]  bc1_palette;

  tce_fit_setup setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(slot_start),
    .candidate(slot_number[1:0]),
    .colors(colors),
    .directions(directions),
    .lows(lows),
    .thresholds(thresholds),
    .bases(bases),
    .bc1_palette(bc1_palette)
  );

  // Issue the texels of each pass, LANES a cycle
  reg [4:0]         issue_count;
  reg               issue_running;
  reg [3:0]         issue_slot;
  reg               issue_valid [0:LANES - 1];
  reg               issue_first;
  reg               issue_pass3;
  reg [1:0]         issue_candidate;
  reg [LANES - 1:0] issue_subset;
  reg [3:0]         issue_index [0:LANES - 1];
  wire              issue_begin = slot_delay[ISSUE_OFFSET];
  wire [4:0]        issue_group = issue_begin ? 5'd0 : issue_count;
  wire [3:0]        issue_number = issue_begin ? issue_slot : issue_slot - 4'd1;
  wire [6:0]        issue_base = issue_group * LANES[6:0];
  wire              issue_last = issue_group == FIT_PASS_CYCLES[4:0] - 5'd1;
  wire [6:0]        issue_texel [0:LANES - 1];

  generate
    for (g = 0; g < LANES; g = g + 1) begin : texel_numbers
      assign issue_texel[g] = issue_base + g[6:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || start) begin
      issue_running <= 1'b0;
      issue_count <= 5'd0;
      issue_slot <= 4'd0;
      for (j = 0; j < LANES; j = j + 1) begin
        issue_valid[j] <= 1'b0;
      end
    end else begin
      if (issue_begin) begin
        issue_slot <= issue_slot + 4'd1;
      end
      if (issue_begin || issue_running) begin
        issue_running <= !issue_last;
        issue_count <= issue_group + 5'd1;
      end
      for (j = 0; j < LANES; j = j + 1) begin
        issue_valid[j] <= (issue_begin || issue_running) && issue_texel[j] < 7'd16;
      end
    end
  end

  always @(posedge clk) begin
    issue_first <= issue_group == 5'd0;
    issue_pass3 <= issue_number >= REFIT_SLOTS[3:0];
    issue_candidate <= issue_number[1:0];
    for (j = 0; j < LANES; j = j + 1) begin
      issue_index[j] <= issue_texel[j][3:0];
      case (issue_number[1:0])
        2'd2:    issue_subset[j] <= mask_first[issue_texel[j][3:0]];
        2'd3:    issue_subset[j] <= mask_second[issue_texel[j][3:0]];
        default: issue_subset[j] <= 1'b0;
      endcase
    end
  end

  // Project, index and weigh the texels
  wire [LANES - 1:0] sum_valid;
  wire [LANES - 1:0] sum_first;
  wire [LANES - 1:0] sum_pass3;
  wire [1:0]         sum_candidate [0:LANES - 1];
  wire [1:0]         sum_member [0:LANES - 1];
  wire [LANES - 1:0] sum_alpha;
  wire [3:0]         sum_index [0:LANES - 1];
  wire [3:0]         sum_position [0:LANES - 1];
  wire [6:0]         sum_weight [0:LANES - 1];
  wire [12:0]        sum_weight_square [0:LANES - 1];
  wire [31:0]        sum_texel [0:LANES - 1];
  wire [63:0]        sum_products [0:LANES - 1];
  wire [LANES - 1:0] error_valid;
  wire [LANES - 1:0] error_first;
  wire [17:0]        error_value [0:LANES - 1];

  generate
    for (g = 0; g < LANES; g = g + 1) begin : lanes
      tce_projection_lane lane (
        .clk(clk),
        .rst_n(rst_n),
        .issue_valid(issue_valid[g]),
        .issue_first(issue_first),
        .issue_pass3(issue_pass3),
        .issue_candidate(issue_candidate),
        .issue_subset(issue_subset[g]),
        .issue_index(issue_index[g]),
        .texels(texels),
        .directions(directions),
        .lows(lows),
        .thresholds(thresholds),
        .bases(bases),
        .bc1_palette(bc1_palette),
        .sum_valid(sum_valid[g]),
        .sum_first(sum_first[g]),
        .sum_pass3(sum_pass3[g]),
        .sum_candidate(sum_candidate[g]),
        .sum_member(sum_member[g]),
        .sum_alpha(sum_alpha[g]),
        .sum_index(sum_index[g]),
        .sum_position(sum_position[g]),
        .sum_weight(sum_weight[g]),
        .sum_weight_square(sum_weight_square[g]),
        .sum_texel(sum_texel[g]),
        .sum_products(sum_products[g]),
        .error_valid(error_valid[g]),
        .error_first(error_first[g]),
        .error_value(error_value[g])
      );
    end
  endgenerate

  // Accumulate the refit sums of each subset, alpha as subset 1 in mode 6
  reg [4:0]  count_sum [0:1];
  reg [10:0] weight_sum [0:1];
  reg [16:0] square_sum [0:1];
  reg [11:0] texel_sum [0:1][0:2];
  reg [17:0] product_sum [0:1][0:2];
  reg [4:0]  count_next [0:1];
  reg [10:0] weight_next [0:1];
  reg [16:0] square_next [0:1];
  reg [11:0] texel_next [0:1][0:2];
  reg [17:0] product_next [0:1][0:2];
  reg        member;
  reg [1:0]  source;

  always @(*) begin
    member = 1'b0;
    source = 2'd0;
    for (s = 0; s < 2; s = s + 1) begin
      count_next[s] = sum_first[0] ? 5'd0 : count_sum[s];
      weight_next[s] = sum_first[0] ? 11'd0 : weight_sum[s];
      square_next[s] = sum_first[0] ? 17'd0 : square_sum[s];
      for (c = 0; c < 3; c = c + 1) begin
        texel_next[s][c] = sum_first[0] ? 12'd0 : texel_sum[s][c];
        product_next[s][c] = sum_first[0] ? 18'd0 : product_sum[s][c];
      end
      for (j = 0; j < LANES; j = j + 1) begin
        member = sum_member[j][s];
        if (member) begin
          count_next[s] = count_next[s] + 5'd1;
          weight_next[s] = weight_next[s] + {4'd0, sum_weight[j]};
          square_next[s] = square_next[s] + {4'd0, sum_weight_square[j]};
          for (c = 0; c < 3; c = c + 1) begin
            source = (s == 1 && c == 0 && sum_alpha[j]) ? 2'd3 : c[1:0];
            texel_next[s][c] = texel_next[s][c] + {4'd0, sum_texel[j][8 * source +: 8]};
            product_next[s][c] = product_next[s][c] + {2'd0, sum_products[j][16 * source +: 16]};
          end
        end
      end
    end
  end

  wire sum_clk;

  tce_clock_gate sum_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(sum_valid[0]),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always @(posedge sum_clk) begin
    for (s = 0; s < 2; s = s + 1) begin
      count_sum[s] <= count_next[s];
      weight_sum[s] <= weight_next[s];
      square_sum[s] <= square_next[s];
      for (c = 0; c < 3; c = c + 1) begin
        texel_sum[s][c] <= texel_next[s][c];
        product_sum[s][c] <= product_next[s][c];
      end
    end
  end

  // Shift the final positions of each candidate in, LANES texels a cycle
  localparam integer RECORD_TEXELS = FIT_PASS_CYCLES * LANES;

  wire [2:0] record_enable;

  // Record BC1 or mode 6 in the same place, as the format needs only one of them
  assign record_enable[0] = sum_valid[0] && sum_pass3[0] && sum_candidate[0] == {1'b0, held_format};
  assign record_enable[1] = sum_valid[0] && sum_pass3[0] && sum_candidate[0] == 2'd2;
  assign record_enable[2] = sum_valid[0] && sum_pass3[0] && sum_candidate[0] == 2'd3;

  wire [4 * RECORD_TEXELS - 1:0] wide_record;
  wire [3 * RECORD_TEXELS - 1:0] first_record;
  wire [3 * RECORD_TEXELS - 1:0] second_record;

  generate
    for (g = 0; g < 3; g = g + 1) begin : records
      localparam integer WIDTH = (g == 0) ? 4 : 3;

      wire                               record_clk;
      reg  [WIDTH * LANES - 1:0]         arriving;
      reg  [WIDTH * RECORD_TEXELS - 1:0] positions;

      always @(*) begin
        for (j = 0; j < LANES; j = j + 1) begin
          arriving[WIDTH * j +: WIDTH] = sum_position[j][WIDTH - 1:0];
        end
      end

      tce_clock_gate record_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(record_enable[g]),
        .scan_en(scan_en),
        .gated_clk(record_clk)
      );

      always @(posedge record_clk) begin
        positions <= {arriving, positions[WIDTH * RECORD_TEXELS - 1:WIDTH * LANES]};
      end

      if (g == 0) begin : wide
        assign wide_record = positions;
      end else if (g == 1) begin : first
        assign first_record = positions;
      end else begin : second
        assign second_record = positions;
      end
    end
  endgenerate

  reg [31:0] bc1_positions;
  wire [63:0] mode6_positions = wide_record[63:0];
  wire [47:0] first_positions = first_record[47:0];
  wire [47:0] second_positions = second_record[47:0];

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      bc1_positions[2 * i +: 2] = wide_record[4 * i +: 2];
    end
  end

  // Accumulate the final pass error
  reg [21:0] error_sum;
  reg [21:0] error_next;
  reg [3:0]  error_slot;
  wire [1:0] error_candidate = error_slot[1:0] - 2'd1;

  always @(*) begin
    error_next = error_first[0] ? 22'd0 : error_sum;
    for (j = 0; j < LANES; j = j + 1) begin
      if (error_valid[j]) begin
        error_next = error_next + {4'd0, error_value[j]};
      end
    end
  end

  wire error_clk;

  tce_clock_gate error_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(error_valid[0]),
    .scan_en(scan_en),
    .gated_clk(error_clk)
  );

  always @(posedge error_clk) begin
    error_sum <= error_next;
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      error_slot <= 4'd0;
    end else if (slot_delay[ERROR_OFFSET]) begin
      error_slot <= error_slot + 4'd1;
    end
  end

  // Decide a cycle early which candidate's error to keep, so that the gates see registers
  reg [2:0] error_store;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_store <= 3'd0;
    end else begin
      for (j = 0; j < 3; j = j + 1) begin
        error_store[j] <= slot_delay[ERROR_OFFSET - 1] && error_slot >= REFIT_SLOTS[3:0] + 4'd1
                          && error_candidate == j[1:0];
      end
    end
  end

  // Solve both subsets after the first two passes
  reg  [3:0]  solve_slot;
  wire        solve_load = slot_delay[SOLVE_OFFSET] && solve_slot < REFIT_SLOTS[3:0];
  wire [47:0] solved [0:1];
  wire [1:0]  singular;
  wire [1:0]  solved_finishing;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      solve_slot <= 4'd0;
    end else if (slot_delay[SOLVE_OFFSET]) begin
      solve_slot <= solve_slot + 4'd1;
    end
  end

  generate
    for (g = 0; g < 2; g = g + 1) begin : solvers
      tce_refit_solver solver (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(solve_load),
        .bc1(solve_slot[1:0] == 2'd0),
        .count(count_sum[g]),
        .weight_sum(weight_sum[g]),
        .square_sum(square_sum[g]),
        .texel_sums({texel_sum[g][2], texel_sum[g][1], texel_sum[g][0]}),
        .product_sums({product_sum[g][2], product_sum[g][1], product_sum[g][0]}),
        .endpoints(solved[g]),
        .singular(singular[g]),
        .finishing(solved_finishing[g])
      );
    end
  endgenerate

  // Quantize the start endpoints, then each refit, from registered controls
  reg        quantize_active;
  reg        quantize_subset;
  reg  [1:0] quantize_candidate;
  reg        quantize_initial;
  reg  [3:0] quantize_slot;
  wire       initial_go = start || (busy && (step == 9'd1 || step == 9'd2 || step == 9'd4));
  wire       quantize_go = initial_go || solved_finishing[0];
  wire [1:0] go_candidate = start ? 2'd0 : (step == 9'd1) ? 2'd1 : (step == 9'd2) ? 2'd2
                          : (step == 9'd4) ? 2'd3 : quantize_slot[1:0];

  always @(posedge clk) begin
    if (!rst_n || start) begin
      quantize_slot <= 4'd0;
    end else if (solved_finishing[0]) begin
      quantize_slot <= quantize_slot + 4'd1;
    end
    if (!rst_n) begin
      quantize_active <= 1'b0;
      quantize_subset <= 1'b0;
    end else if (quantize_go) begin
      quantize_active <= 1'b1;
      quantize_subset <= 1'b0;
    end else begin
      quantize_active <= quantize_active && !quantize_subset && quantize_candidate[1];
      quantize_subset <= 1'b1;
    end
    if (quantize_go) begin
      quantize_candidate <= go_candidate;
      quantize_initial <= initial_go;
    end
  end

  wire [47:0] bc1_input = quantize_initial ? bc1_start : solved[0];
  wire [63:0] mode6_input = quantize_initial ? mode6_start
                          : {solved[1][31:24], solved[0][47:24], solved[1][7:0], solved[0][23:0]};
  wire [95:0] mode1_start = (quantize_candidate == 2'd2) ? first_start : second_start;
  wire [47:0] mode1_input = quantize_initial ? mode1_start[48 * quantize_subset +: 48] : solved[quantize_subset];
  wire [31:0] bc1_quantized;
  wire [55:0] mode6_quantized;
  wire [1:0]  mode6_quantized_pbits;
  wire [35:0] mode1_quantized;
  wire        mode1_quantized_pbit;

  tce_quantize_bc1 quantize_bc1 (
    .endpoints(bc1_input),
    .codes(bc1_quantized)
  );

  tce_quantize_mode6 quantize_mode6 (
    .endpoints(mode6_input),
    .codes(mode6_quantized),
    .pbits(mode6_quantized_pbits)
  );

  tce_quantize_mode1 quantize_mode1 (
    .endpoints(mode1_input),
    .codes(mode1_quantized),
    .pbit(mode1_quantized_pbit)
  );

  // Store the new codes unless the refit was singular, deciding a cycle ahead so that the
  // gates see registers. The quantizers have no register, so the store takes their outputs.
  wire       next_active = quantize_go || (quantize_active && !quantize_subset && quantize_candidate[1]);
  wire       next_subset = !quantize_go;
  wire [1:0] next_candidate = quantize_go ? go_candidate : quantize_candidate;
  wire       next_keep = (quantize_go ? initial_go : quantize_initial) || !singular[next_subset];
  wire       next_store = next_active && next_keep;
  reg  [5:0] store_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 6'd0;
    end else begin
      store_enable[0] <= next_store && next_candidate == 2'd0;
      store_enable[1] <= next_store && next_candidate == 2'd1;
      store_enable[2] <= next_store && next_candidate == 2'd2 && !next_subset;
      store_enable[3] <= next_store && next_candidate == 2'd2 && next_subset;
      store_enable[4] <= next_store && next_candidate == 2'd3 && !next_subset;
      store_enable[5] <= next_store && next_candidate == 2'd3 && next_subset;
    end
  end

  wire [5:0] store_clk;

  generate
    for (g = 0; g < 6; g = g + 1) begin : stores
      tce_clock_gate store_gate (
        .clk(clk),
        .rst_n(rst_n),
        .enable(store_enable[g]),
        .scan_en(scan_en),
        .gated_clk(store_clk[g])
      );
    end
  endgenerate

  always @(posedge store_clk[0]) begin
    bc1_codes <= bc1_quantized;
  end

  always @(posedge store_clk[1]) begin
    mode6_codes <= mode6_quantized;
    mode6_pbits <= mode6_quantized_pbits;
  end

  always @(posedge store_clk[2]) begin
    first_low_codes <= mode1_quantized;
    first_low_pbit <= mode1_quantized_pbit;
  end

  always @(posedge store_clk[3]) begin
    first_high_codes <= mode1_quantized;
    first_high_pbit <= mode1_quantized_pbit;
  end

  always @(posedge store_clk[4]) begin
    second_low_codes <= mode1_quantized;
    second_low_pbit <= mode1_quantized_pbit;
  end

  always @(posedge store_clk[5]) begin
    second_high_codes <= mode1_quantized;
    second_high_pbit <= mode1_quantized_pbit;
  end

  // Choose the BC7 mode and pack the block, which then holds until the next start
  wire [1:0] choice;
  reg        block_valid;

  tce_mode_select select (
    .clk(clk),
    .decide(error_store),
    .error(error_sum),
    .shape_first(held_first),
    .shape_second(held_second),
    .choice(choice)
  );

  tce_pack pack (
    .format(held_format),
    .choice(choice),
    .shape_first(held_first),
    .shape_second(held_second),
    .bc1_codes(bc1_codes),
    .bc1_positions(bc1_positions),
    .mode6_codes(mode6_codes),
    .mode6_pbits(mode6_pbits),
    .mode6_positions(mode6_positions),
    .first_codes(first_codes),
    .first_pbits(first_pbits),
    .first_positions(first_positions),
    .second_codes(second_codes),
    .second_pbits(second_pbits),
    .second_positions(second_positions),
    .block(result)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= busy && step == FIT_LAST_STEP;
    end
  end

  assign result_valid = block_valid;

endmodule
