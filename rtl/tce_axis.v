// Principal axis

module tce_axis (
  clk,
  step,
  cov,
  axis
);

`include "tce_params.vh"
`include "tce_schedule.vh"

  input                  clk;
  input  [STEP_BITS-1:0] step;
  input  [259:0]         cov;
  output [47:0]          axis;

  localparam integer SHIFT_STEP = COV_READY + 1;
  localparam integer COLUMN_STEP = COV_READY + 2;
  localparam integer START_STEP = COV_READY + 4;

  wire [31:0] at = {{(32 - STEP_BITS){1'b0}}, step};

  // Mark every bit below the top bit of the magnitude
  function automatic [29:0] magnitude_mask;
    input [29:0] value;
    reg   [29:0] ones;
    reg   [29:0] mask;
    integer      bit_number;
    begin
      ones = value[29] ? ~value : value;
      mask[29] = ones[29];
      for (bit_number = 28; bit_number >= 0; bit_number = bit_number - 1) begin
        mask[bit_number] = mask[bit_number + 1] | ones[bit_number];
      end
      // A negative power of two is one bit longer than its complement
      if (value[29] && ones == mask) begin
        mask = {mask[28:0], 1'b1};
      end
      magnitude_mask = mask;
    end
  endfunction

  // Shift right until the magnitude fits in eleven bits
  function automatic [11:0] fit_axis;
    input [29:0] value;
    input [29:0] mask;
    reg   [4:0]  shift;
    reg   [29:0] shifted;
    integer      bit_number;
    begin
      shift = 5'd0;
      for (bit_number = 11; bit_number < 30; bit_number = bit_number + 1) begin
        if (mask[bit_number]) begin
          shift = bit_number[4:0] - 5'd10;
        end
      end
      shifted = $signed(value) >>> shift;
      fit_axis = shifted[11:0];
    end
  endfunction

  // Find the entry of each matrix position in the upper triangle
  function automatic [3:0] entry_number;
    input [1:0] row;
    input [1:0] column;
    reg   [1:0] low;
    reg   [1:0] high;
    begin
      low = (row < column) ? row : column;
      high = (row < column) ? column : row;
      case (low)
        2'd0: entry_number = {2'b00, high};
        2'd1: entry_number = 4'd3 + {2'b00, high};
        2'd2: entry_number = 4'd5 + {2'b00, high};
        default: entry_number = 4'd9;
      endcase
    end
  endfunction

  reg  [29:0]        cov_mask;
  reg  signed [15:0] matrix [0:9];
  reg  [6:0]         phase;
  reg  signed [27:0] product [0:3];
  reg  signed [29:0] vector [0:3];
  reg  [29:0]        vector_mask;
  reg  signed [11:0] direction [0:3];
  reg  [3:0]         shift_amount;
  reg  [29:0]        entries_mask;
  integer            number;

  // Measure the covariance and scale it under 2^15
  always @(*) begin
    entries_mask = 30'd0;
    for (number = 0; number < 10; number = number + 1) begin
      entries_mask = entries_mask | magnitude_mask({{4{cov[26 * number + 25]}}, cov[26 * number +: 26]});
    end
    shift_amount = 4'd0;
    for (number = 15; number < 26; number = number + 1) begin
      if (cov_mask[number]) begin
        shift_amount = number[3:0] - 4'd14;
      end
    end
  end

  always @(posedge clk) begin
    if (at == COV_READY) begin
      cov_mask <= entries_mask;
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 10; entry = entry + 1) begin : g_matrix
      wire signed [25:0] scaled = $signed(cov[26 * entry +: 26]) >>> shift_amount;

      always @(posedge clk) begin
        if (at == SHIFT_STEP) begin
          matrix[entry] <= scaled[15:0];
        end
      end
    end
  endgenerate

  // Take the column of the largest diagonal, the lowest channel on a tie
  wire signed [15:0] diagonal0 = matrix[0];
  wire signed [15:0] diagonal1 = matrix[4];
  wire signed [15:0] diagonal2 = matrix[7];
  wire signed [15:0] diagonal3 = matrix[9];
  wire               wins0 = diagonal0 >= diagonal1 && diagonal0 >= diagonal2 && diagonal0 >= diagonal3;
  wire               wins1 = diagonal1 > diagonal0 && diagonal1 >= diagonal2 && diagonal1 >= diagonal3;
  wire               wins2 = diagonal2 > diagonal0 && diagonal2 > diagonal1 && diagonal2 >= diagonal3;
  wire [1:0]         largest = wins0 ? 2'd0 : wins1 ? 2'd1 : wins2 ? 2'd2 : 2'd3;

  // Step through the four rows of each iteration
  always @(posedge clk) begin
    if (at == START_STEP) begin
      phase <= 7'b0000001;
    end else if (at < START_STEP) begin
      phase <= 7'b0000000;
    end else begin
      phase <= {phase[5:0], phase[6]};
    end
  end

  reg [1:0]         next_row;
  reg signed [15:0] row_entry [0:3];

  // Fetch each matrix row one cycle ahead of its multiply
  always @(*) begin
    case (1'b1)
      phase[0]: next_row = 2'd1;
      phase[1]: next_row = 2'd2;
      phase[2]: next_row = 2'd3;
      default: next_row = 2'd0;
    endcase
  end

  // Multiply one matrix row by the axis
  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_product
      always @(posedge clk) begin
        row_entry[column] <= matrix[entry_number(next_row, column)];
        product[column] <= row_entry[column] * direction[column];
      end
    end
  endgenerate

  wire signed [29:0] row_sum = 30'(product[0]) + 30'(product[1]) + 30'(product[2]) + 30'(product[3]);

  // Collect the row sums, or the start column
  genvar element;
  generate
    for (element = 0; element < 4; element = element + 1) begin : g_vector
      always @(posedge clk) begin
        if (at == COLUMN_STEP) begin
          vector[element] <= 30'(matrix[entry_number(element, largest)]);
        end else if (phase[element + 1]) begin
          vector[element] <= row_sum;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    vector_mask <= magnitude_mask(vector[0]) | magnitude_mask(vector[1])
                 | magnitude_mask(vector[2]) | magnitude_mask(vector[3]);
  end

  // Rescale the new axis, keeping the old one when the product is zero
  generate
    for (element = 0; element < 4; element = element + 1) begin : g_axis
      always @(posedge clk) begin
        if (at == START_STEP || (phase[6] && vector_mask != 30'd0)) begin
          direction[element] <= fit_axis(vector[element], vector_mask);
        end
      end

      assign axis[12 * element +: 12] = direction[element];
    end
  endgenerate

endmodule
