// Tile bus registers

module tce_tile_link (
  input              clk,
  input              rst_n,

  input      [127:0] in_w_data,
  input              in_w_valid,
  input      [2:0]   in_w_tag,
  input              in_w_format,
  output reg [127:0] in_e_data,
  output reg         in_e_valid,
  output reg [2:0]   in_e_tag,
  output reg         in_e_format,

  input      [127:0] res_w_data,
  input              res_w_valid,
  output reg [127:0] res_e_data,
  output reg         res_e_valid,

  output reg [3:0]   row_load,
  input              result_load,
  input      [127:0] result_data
);

  reg  [1:0] row_count;
  wire       taken = in_w_valid && (in_w_tag == 3'd0);

  // Pass every beat east, dropping the valid of the beat taken here
  always @(posedge clk) begin
    in_e_data <= in_w_data;
    in_e_tag <= in_w_tag - 3'd1;
    in_e_format <= in_w_format;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_e_valid <= 1'b0;
    end else begin
      in_e_valid <= in_w_valid && (in_w_tag != 3'd0);
    end
  end

  // Count the rows taken and flag which one the register now holds
  always @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 2'd0;
      row_load <= 4'd0;
    end else begin
      row_load <= 4'd0;
      if (taken) begin
        row_count <= row_count + 2'd1;
        row_load[row_count] <= 1'b1;
      end
    end
  end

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
