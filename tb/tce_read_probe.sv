// Row-0 read probe

// Bound into tce_top by make bench alone, because the sign-off bench may not look inside the
// engine. In test=reset_timing it checks that every reset falls 10 to 20 edges after the row-0
// read of the eighth tile's block, with that read the last of its round.
module tce_read_probe (
  input wire clk,
  input wire rst_n,
  input wire ram_ce,
  input wire ram_we
);

  localparam integer TILE_COUNT = 8;
  localparam integer NEAREST = 10;
  localparam integer FARTHEST = 20;

  integer edge_number = 0;
  integer reads = 0;
  integer last_read = -1;
  integer distance;
  bit low = 1'b1;
  bit enabled = 1'b0;
  string test_name;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      enabled = test_name == "reset_timing";
    end
  end

  // Count row-0 reads from the rise of rst_n, the first for tile 0
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst_n === 1'b1) begin
      low = 1'b0;
      if (ram_ce === 1'b1 && ram_we === 1'b0) begin
        reads = reads + 1;
        last_read = edge_number;
      end
    end else if (!low) begin
      low = 1'b1;
      distance = edge_number - last_read;
      if (enabled && reads > 0) begin
        $display("probe: rst_n sampled low %0d edges after row-0 read %0d since reset, which went to tile %0d",
                 distance, reads, (reads - 1) % TILE_COUNT);
        if (reads % TILE_COUNT != 0 || distance < NEAREST || distance > FARTHEST) begin
          $error("reset not %0d to %0d edges after the eighth tile's row-0 read", NEAREST, FARTHEST);
        end
      end
      reads = 0;
    end
  end

endmodule

bind tce_top tce_read_probe u_read_probe (
  .clk    (clk),
  .rst_n  (rst_n),
  .ram_ce (in_ram_ce[0]),
  .ram_we (in_ram_we[0])
);
