// SRAM word order probe

// Bound into tce_top by make bench alone, because the sign-off bench may not look inside the
// engine. Every word must be read exactly once between two writes. A reset empties every word,
// because the engine must write a word again before it reads it.
module tce_ram_probe #(
  parameter integer RAMS = 1,
  parameter string  NAME = "ram"
) (
  input wire                clk,
  input wire                rst_n,
  input wire [RAMS-1:0]     ram_ce,
  input wire [RAMS-1:0]     ram_we,
  input wire [8*RAMS-1:0]   ram_address
);

  bit     full [0:RAMS-1][0:255];
  integer reads = 0;
  integer writes = 0;
  integer errors = 0;

  task automatic report(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $error("probe %s: %s", NAME, message);
    end
  endtask

  always @(posedge clk) begin
    integer word;

    // Empty every word while the logic behind the SRAMs is in reset
    if (rst_n !== 1'b1) begin
      for (int ram = 0; ram < RAMS; ram++) begin
        for (int index = 0; index < 256; index++) begin
          full[ram][index] = 1'b0;
        end
      end
    end else begin
      for (int ram = 0; ram < RAMS; ram++) begin
        word = ram_address[8 * ram +: 8];
        if ($isunknown(ram_ce[ram]) || (ram_ce[ram] && ($isunknown(ram_we[ram]) || $isunknown(word)))) begin
          report($sformatf("unknown access to SRAM %0d", ram));
        end else if (ram_ce[ram] && !ram_we[ram]) begin
          reads = reads + 1;
          if (!full[ram][word]) begin
            report($sformatf("SRAM %0d word %0d read before it was written again", ram, word));
          end
          full[ram][word] = 1'b0;
        end else if (ram_ce[ram] && ram_we[ram]) begin
          writes = writes + 1;
          if (full[ram][word]) begin
            report($sformatf("SRAM %0d word %0d written again before it was read", ram, word));
          end
          full[ram][word] = 1'b1;
          if (writes % 1000 == 0) begin
            $display("probe %s: %0d reads and %0d writes in order", NAME, reads, writes);
          end
        end
      end
    end
  end

endmodule

bind tce_top tce_ram_probe #(.RAMS(4), .NAME("input rings")) u_input_ram_probe (
  .clk         (clk),
  .rst_n       (west_rst_n),
  .ram_ce      (in_ram_ce),
  .ram_we      (in_ram_we),
  .ram_address (in_ram_address)
);

bind tce_top tce_ram_probe #(.RAMS(2), .NAME("output buffer")) u_output_ram_probe (
  .clk         (clk),
  .rst_n       (east_rst_n),
  .ram_ce      (out_ram_ce),
  .ram_we      (out_ram_we),
  .ram_address (out_ram_address)
);
