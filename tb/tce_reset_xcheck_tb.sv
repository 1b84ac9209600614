// Reset from an unknown state

`timescale 1ns/1ps

module tce_reset_xcheck_tb;

  `include "tce_params.vh"

  // Time for the block to come out, counted from the reset
  localparam integer WATCH_CYCLES = 200 + BLOCK_CYCLES + 16 + RESULT_LIMIT;

  reg          clk;
  reg          rst_n;
  reg  [127:0] s_axis_tdata;
  reg          s_axis_tuser;
  reg          s_axis_tvalid;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire [7:0]   m_axis_tuser;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  wire [3:0]   scan_out;

  integer cycle;
  integer unknown;
  integer checked;
  integer beats;
  integer blocks;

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
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // Count unknown control outputs once the reset has passed the distribution stages
  always @(posedge clk) begin
    if (cycle >= 12) begin
      checked = checked + 1;
      if ((^{s_axis_tready, m_axis_tvalid} === 1'bx) ||
          (m_axis_tvalid === 1'b1 && (^{m_axis_tkeep, m_axis_tlast, m_axis_tuser} === 1'bx))) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("cycle %0d: unknown control output tready=%b tvalid=%b tlast=%b", cycle,
                   s_axis_tready, m_axis_tvalid, m_axis_tlast);
        end
      end
    end
  end

  // Count handshakes
  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats = beats + 1;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      blocks = blocks + 1;
    end
  end

  initial begin
    clk = 1'b0;
    cycle = 0;
    unknown = 0;
    checked = 0;
    beats = 0;
    blocks = 0;
    rst_n = 1'bx;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = 128'd0;
    m_axis_tready = 1'b1;

    // Hold reset for its minimum length from an unknown start
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    rst_n = 1'b1;

    // Send a BC7 configuration and one 1-block strip
    while (beats < 5) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (cycle > 20) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = (beats == 0);
        s_axis_tdata = (beats == 0) ? 128'h0000_0000_0000_0000_0000_0000_0055_0101
                                    : {4{32'hFF20_4080 + beats}};
      end
      if (cycle > 200) begin
        $display("no beat accepted after reset");
        $display("BENCH FAIL");
        $finish;
      end
    end
    s_axis_tvalid = 1'b0;

    // Watch the block come out
    while (cycle < WATCH_CYCLES) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    $display("%0d cycles checked, %0d with unknown control outputs, %0d beats in, %0d blocks out",
             checked, unknown, beats, blocks);
    if (unknown == 0 && blocks == 1) begin
      $display("1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
