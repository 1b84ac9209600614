// Block buffer

module tce_block_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [127:0] row_data,
  input          row_format,
  input  [3:0]   row_load,
  output [511:0] block,
  output         format
);

  reg  [127:0] held_row0;
  reg  [127:0] held_row1;
  reg  [127:0] held_row2;
  reg  [511:0] block_bar;
  reg          format_bar;
  wire [3:0]   row_clk;

  // Gate each row of the load half and the working block on its own write
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_gate
      tce_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (row_load[row]),
        .scan_en   (scan_en),
        .gated_clk (row_clk[row])
      );
    end
  endgenerate

  // Hold rows 0 to 2 until the block is complete
  always @(posedge row_clk[0]) begin
    held_row0 <= row_data;
  end

  always @(posedge row_clk[1]) begin
    held_row1 <= row_data;
  end

  always @(posedge row_clk[2]) begin
    held_row2 <= row_data;
  end

  // Swap on the fourth row, which goes straight into the working block
  // The block is held inverted because the library's flops have only an inverting output,
  // which then drives the readers without an inverter on each of the 512 bits.
  always @(posedge row_clk[3]) begin
    block_bar <= ~{row_data, held_row2, held_row1, held_row0};
    format_bar <= ~row_format;
  end

  assign block = ~block_bar;
  assign format = ~format_bar;

endmodule
