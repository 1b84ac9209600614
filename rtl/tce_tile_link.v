// Tile bus registers

module tce_tile_link (
  input              clk,
  input              rst_n,

  input      [127:0] in_w_data,
  input              in_w_valid,
  input      [2:0]   in_w_tag,
  input              in_w_format,
  output     [127:0] in_e_data,
  output             in_e_valid,
  output     [2:0]   in_e_tag,
  output             in_e_format,

  input      [127:0] res_w_data,
  input              res_w_valid,
  output reg [127:0] res_e_data,
  output reg         res_e_valid,

  output     [3:0]   row_load,
  input              result_load,
  input      [127:0] result_data
);

  reg  [127:0] beat_data;
  reg          beat_valid;
  reg  [2:0]   beat_tag;
  reg          beat_format;
  reg  [1:0]   row_count;

  // Register the west pins as they are
  always @(posedge clk) begin
    beat_data <= in_w_data;
    beat_tag <= in_w_tag;
    beat_format <= in_w_format;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_w_valid;
    end
  end

  // Decode the registered beat
  wire taken = beat_valid && (beat_tag == 3'd0);

  assign in_e_data = beat_data;
  assign in_e_format = beat_format;
  assign in_e_tag = beat_tag - 3'd1;
  assign in_e_valid = beat_valid && (beat_tag != 3'd0);

  // Count the rows taken
  always @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 2'd0;
    end else if (taken) begin
      row_count <= row_count + 2'd1;
    end
  end

  assign row_load[0] = taken && (row_count == 2'd0);
  assign row_load[1] = taken && (row_count == 2'd1);
  assign row_load[2] = taken && (row_count == 2'd2);
  assign row_load[3] = taken && (row_count == 2'd3);

  // Insert the own result into the result bus
  always @(posedge clk) begin
    if (result_load) begin
      res_e_data <= result_data;
    end else begin
      res_e_data <= res_w_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_e_valid <= 1'b0;
    end else begin
      res_e_valid <= result_load || res_w_valid;
    end
  end

endmodule
