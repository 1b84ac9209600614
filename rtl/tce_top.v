// Texture compression engine

module tce_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [7:0]   m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

// Shared headers, only some of their sizes are used here
/* verilator lint_off UNUSEDPARAM */
`include "tce_params.vh"
`include "tce_schedule.vh"
/* verilator lint_on UNUSEDPARAM */

    // Reset tree
    // Every leaf is two stages behind the synchronizer, so the whole engine enters and
    // leaves reset at one edge. The handshakes are cleared from the branch stages.
    wire       sync_rst_n;
    wire       west_branch_rst_n;
    wire       east_branch_rst_n;
    wire [7:0] tile_rst_n;
    wire       west_rst_n;
    wire       east_rst_n;

    tce_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (sync_rst_n)
    );

    tce_reset_stage u_reset_branch_west (
        .clk       (clk),
        .in_rst_n  (sync_rst_n),
        .out_rst_n (west_branch_rst_n)
    );

    tce_reset_stage u_reset_branch_east (
        .clk       (clk),
        .in_rst_n  (sync_rst_n),
        .out_rst_n (east_branch_rst_n)
    );

    tce_reset_stage u_reset_leaf_west (
        .clk       (clk),
        .in_rst_n  (west_branch_rst_n),
        .out_rst_n (west_rst_n)
    );

    tce_reset_stage u_reset_leaf0 (
        .clk       (clk),
        .in_rst_n  (west_branch_rst_n),
        .out_rst_n (tile_rst_n[0])
    );

    tce_reset_stage u_reset_leaf1 (
        .clk       (clk),
        .in_rst_n  (west_branch_rst_n),
        .out_rst_n (tile_rst_n[1])
    );

    tce_reset_stage u_reset_leaf2 (
        .clk       (clk),
        .in_rst_n  (west_branch_rst_n),
        .out_rst_n (tile_rst_n[2])
    );

    tce_reset_stage u_reset_leaf3 (
        .clk       (clk),
        .in_rst_n  (west_branch_rst_n),
        .out_rst_n (tile_rst_n[3])
    );

    tce_reset_stage u_reset_leaf4 (
        .clk       (clk),
        .in_rst_n  (east_branch_rst_n),
        .out_rst_n (tile_rst_n[4])
    );

    tce_reset_stage u_reset_leaf5 (
        .clk       (clk),
        .in_rst_n  (east_branch_rst_n),
        .out_rst_n (tile_rst_n[5])
    );

    tce_reset_stage u_reset_leaf6 (
        .clk       (clk),
        .in_rst_n  (east_branch_rst_n),
        .out_rst_n (tile_rst_n[6])
    );

    tce_reset_stage u_reset_leaf7 (
        .clk       (clk),
        .in_rst_n  (east_branch_rst_n),
        .out_rst_n (tile_rst_n[7])
    );

    tce_reset_stage u_reset_leaf_east (
        .clk       (clk),
        .in_rst_n  (east_branch_rst_n),
        .out_rst_n (east_rst_n)
    );

    // Input SRAM ports
    wire [3:0]   in_ram_ce;
    wire [3:0]   in_ram_we;
    wire [31:0]  in_ram_address;
    wire [127:0] in_ram_write_data;
    wire [127:0] in_ram_read_data [0:3];

    // Feeder read requests
    wire [3:0] read_enable;
    wire [7:0] read_address;
    wire       strip_ready;

    // Strip configuration queue
    wire        config_push;
    wire [15:0] config_push_data;
    wire        config_pop;
    wire [15:0] config_head;
    wire        config_full;

    // Strip record FIFO
    wire        record_push;
    wire [15:0] record_push_data;
    wire        record_pop;
    wire [15:0] record_head;
    wire        record_empty;

    // Strip records east and credits west, one register under each tile
    wire [16:0] record_stage [0:8];
    wire [1:0]  credit_stage [0:8];

    // Input and result buses along the tile row
    wire [127:0] bus_data [0:7];
    wire [7:0]   bus_valid;
    wire [2:0]   bus_tag [0:7];
    wire [7:0]   bus_format;
    wire [127:0] result_data [1:7];
    wire [7:1]   result_valid;
    wire [127:0] last_result_data;
    wire         last_result_valid;
    wire [3:0]   scan_chain [1:7];

    // Output SRAM ports
    wire [1:0]   write_enable;
    wire [7:0]   write_address;
    wire [127:0] write_data;
    wire [1:0]   out_ram_ce;
    wire [1:0]   out_ram_we;
    wire [15:0]  out_ram_address;
    wire [127:0] out_ram_read_data [0:1];
    wire         block_sent;
    wire         strip_sent;

    tce_stream_writer u_writer (
        .clk            (clk),
        .rst_n          (west_rst_n),
        .early_rst_n    (west_branch_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .ram_ce         (in_ram_ce),
        .ram_we         (in_ram_we),
        .ram_address    (in_ram_address),
        .ram_write_data (in_ram_write_data),
        .config_push    (config_push),
        .config_data    (config_push_data),
        .config_full    (config_full),
        .config_pop     (config_pop),
        .strip_ready    (strip_ready)
    );

    // Queue emptiness is implied by the feeder's count of ready strips
    /* verilator lint_off PINCONNECTEMPTY */
    tce_fifo #(
        .WIDTH (16),
        .DEPTH (32)
    ) u_config_queue (
        .clk       (clk),
        .rst_n     (west_rst_n),
        .push      (config_push),
        .push_data (config_push_data),
        .pop       (config_pop),
        .head      (config_head),
        .empty     (),
        .full      (config_full)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    tce_sram_256x128 u_in_ram0 (
        .clk     (clk),
        .ce_in   (in_ram_ce[0]),
        .we_in   (in_ram_we[0]),
        .addr_in (in_ram_address[7:0]),
        .wd_in   (in_ram_write_data),
        .rd_out  (in_ram_read_data[0])
    );

    tce_sram_256x128 u_in_ram1 (
        .clk     (clk),
        .ce_in   (in_ram_ce[1]),
        .we_in   (in_ram_we[1]),
        .addr_in (in_ram_address[15:8]),
        .wd_in   (in_ram_write_data),
        .rd_out  (in_ram_read_data[1])
    );

    tce_sram_256x128 u_in_ram2 (
        .clk     (clk),
        .ce_in   (in_ram_ce[2]),
        .we_in   (in_ram_we[2]),
        .addr_in (in_ram_address[23:16]),
        .wd_in   (in_ram_write_data),
        .rd_out  (in_ram_read_data[2])
    );

    tce_sram_256x128 u_in_ram3 (
        .clk     (clk),
        .ce_in   (in_ram_ce[3]),
        .we_in   (in_ram_we[3]),
        .addr_in (in_ram_address[31:24]),
        .wd_in   (in_ram_write_data),
        .rd_out  (in_ram_read_data[3])
    );

    tce_feeder u_feeder (
        .clk          (clk),
        .rst_n        (west_rst_n),
        .strip_ready  (strip_ready),
        .config_head  (config_head),
        .config_pop   (config_pop),
        .record_push  (record_push),
        .record_data  (record_push_data),
        .block_sent   (credit_stage[0][0]),
        .strip_sent   (credit_stage[0][1]),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data0   (in_ram_read_data[0]),
        .read_data1   (in_ram_read_data[1]),
        .read_data2   (in_ram_read_data[2]),
        .read_data3   (in_ram_read_data[3]),
        .in_w_data    (bus_data[0]),
        .in_w_valid   (bus_valid[0]),
        .in_w_tag     (bus_tag[0]),
        .in_w_format  (bus_format[0])
    );

    // Carry the strip records east
    assign record_stage[0] = {record_push_data, record_push};

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop0 (
        .clk      (clk),
        .rst_n    (tile_rst_n[0]),
        .in_bits  (record_stage[0]),
        .out_bits (record_stage[1])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop1 (
        .clk      (clk),
        .rst_n    (tile_rst_n[1]),
        .in_bits  (record_stage[1]),
        .out_bits (record_stage[2])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop2 (
        .clk      (clk),
        .rst_n    (tile_rst_n[2]),
        .in_bits  (record_stage[2]),
        .out_bits (record_stage[3])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop3 (
        .clk      (clk),
        .rst_n    (tile_rst_n[3]),
        .in_bits  (record_stage[3]),
        .out_bits (record_stage[4])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop4 (
        .clk      (clk),
        .rst_n    (tile_rst_n[4]),
        .in_bits  (record_stage[4]),
        .out_bits (record_stage[5])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop5 (
        .clk      (clk),
        .rst_n    (tile_rst_n[5]),
        .in_bits  (record_stage[5]),
        .out_bits (record_stage[6])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop6 (
        .clk      (clk),
        .rst_n    (tile_rst_n[6]),
        .in_bits  (record_stage[6]),
        .out_bits (record_stage[7])
    );

    tce_row_hop #(
        .WIDTH        (17),
        .CONTROL_BITS (1)
    ) u_record_hop7 (
        .clk      (clk),
        .rst_n    (tile_rst_n[7]),
        .in_bits  (record_stage[7]),
        .out_bits (record_stage[8])
    );

    // The feeder counts the strips held downstream itself, so the full flag is left open
    /* verilator lint_off PINCONNECTEMPTY */
    tce_fifo #(
        .WIDTH       (16),
        .DEPTH       (32),
        .PUSH_STAGES (1)
    ) u_record_fifo (
        .clk       (clk),
        .rst_n     (east_rst_n),
        .push      (record_stage[8][0]),
        .push_data (record_stage[8][16:1]),
        .pop       (record_pop),
        .head      (record_head),
        .empty     (record_empty),
        .full      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Tile row, west to east
    tce_tile u_tile0 (
        .clk         (clk),
        .rst_n       (tile_rst_n[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_chain[1]),
        .in_w_data   (bus_data[0]),
        .in_w_valid  (bus_valid[0]),
        .in_w_tag    (bus_tag[0]),
        .in_w_format (bus_format[0]),
        .in_e_data   (bus_data[1]),
        .in_e_valid  (bus_valid[1]),
        .in_e_tag    (bus_tag[1]),
        .in_e_format (bus_format[1]),
        .res_w_data  (128'd0),
        .res_w_valid (1'b0),
        .res_e_data  (result_data[1]),
        .res_e_valid (result_valid[1])
    );

    tce_tile u_tile1 (
        .clk         (clk),
        .rst_n       (tile_rst_n[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[1]),
        .scan_out    (scan_chain[2]),
        .in_w_data   (bus_data[1]),
        .in_w_valid  (bus_valid[1]),
        .in_w_tag    (bus_tag[1]),
        .in_w_format (bus_format[1]),
        .in_e_data   (bus_data[2]),
        .in_e_valid  (bus_valid[2]),
        .in_e_tag    (bus_tag[2]),
        .in_e_format (bus_format[2]),
        .res_w_data  (result_data[1]),
        .res_w_valid (result_valid[1]),
        .res_e_data  (result_data[2]),
        .res_e_valid (result_valid[2])
    );

    tce_tile u_tile2 (
        .clk         (clk),
        .rst_n       (tile_rst_n[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[2]),
        .scan_out    (scan_chain[3]),
        .in_w_data   (bus_data[2]),
        .in_w_valid  (bus_valid[2]),
        .in_w_tag    (bus_tag[2]),
        .in_w_format (bus_format[2]),
        .in_e_data   (bus_data[3]),
        .in_e_valid  (bus_valid[3]),
        .in_e_tag    (bus_tag[3]),
        .in_e_format (bus_format[3]),
        .res_w_data  (result_data[2]),
        .res_w_valid (result_valid[2]),
        .res_e_data  (result_data[3]),
        .res_e_valid (result_valid[3])
    );

    tce_tile u_tile3 (
        .clk         (clk),
        .rst_n       (tile_rst_n[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[3]),
        .scan_out    (scan_chain[4]),
        .in_w_data   (bus_data[3]),
        .in_w_valid  (bus_valid[3]),
        .in_w_tag    (bus_tag[3]),
        .in_w_format (bus_format[3]),
        .in_e_data   (bus_data[4]),
        .in_e_valid  (bus_valid[4]),
        .in_e_tag    (bus_tag[4]),
        .in_e_format (bus_format[4]),
        .res_w_data  (result_data[3]),
        .res_w_valid (result_valid[3]),
        .res_e_data  (result_data[4]),
        .res_e_valid (result_valid[4])
    );

    tce_tile u_tile4 (
        .clk         (clk),
        .rst_n       (tile_rst_n[4]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[4]),
        .scan_out    (scan_chain[5]),
        .in_w_data   (bus_data[4]),
        .in_w_valid  (bus_valid[4]),
        .in_w_tag    (bus_tag[4]),
        .in_w_format (bus_format[4]),
        .in_e_data   (bus_data[5]),
        .in_e_valid  (bus_valid[5]),
        .in_e_tag    (bus_tag[5]),
        .in_e_format (bus_format[5]),
        .res_w_data  (result_data[4]),
        .res_w_valid (result_valid[4]),
        .res_e_data  (result_data[5]),
        .res_e_valid (result_valid[5])
    );

    tce_tile u_tile5 (
        .clk         (clk),
        .rst_n       (tile_rst_n[5]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[5]),
        .scan_out    (scan_chain[6]),
        .in_w_data   (bus_data[5]),
        .in_w_valid  (bus_valid[5]),
        .in_w_tag    (bus_tag[5]),
        .in_w_format (bus_format[5]),
        .in_e_data   (bus_data[6]),
        .in_e_valid  (bus_valid[6]),
        .in_e_tag    (bus_tag[6]),
        .in_e_format (bus_format[6]),
        .res_w_data  (result_data[5]),
        .res_w_valid (result_valid[5]),
        .res_e_data  (result_data[6]),
        .res_e_valid (result_valid[6])
    );

    tce_tile u_tile6 (
        .clk         (clk),
        .rst_n       (tile_rst_n[6]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[6]),
        .scan_out    (scan_chain[7]),
        .in_w_data   (bus_data[6]),
        .in_w_valid  (bus_valid[6]),
        .in_w_tag    (bus_tag[6]),
        .in_w_format (bus_format[6]),
        .in_e_data   (bus_data[7]),
        .in_e_valid  (bus_valid[7]),
        .in_e_tag    (bus_tag[7]),
        .in_e_format (bus_format[7]),
        .res_w_data  (result_data[6]),
        .res_w_valid (result_valid[6]),
        .res_e_data  (result_data[7]),
        .res_e_valid (result_valid[7])
    );

    // East end of the input bus is left open
    /* verilator lint_off PINCONNECTEMPTY */
    tce_tile u_tile7 (
        .clk         (clk),
        .rst_n       (tile_rst_n[7]),
        .scan_en     (scan_en),
        .scan_in     (scan_chain[7]),
        .scan_out    (scan_out),
        .in_w_data   (bus_data[7]),
        .in_w_valid  (bus_valid[7]),
        .in_w_tag    (bus_tag[7]),
        .in_w_format (bus_format[7]),
        .in_e_data   (),
        .in_e_valid  (),
        .in_e_tag    (),
        .in_e_format (),
        .res_w_data  (result_data[7]),
        .res_w_valid (result_valid[7]),
        .res_e_data  (last_result_data),
        .res_e_valid (last_result_valid)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    tce_collector u_collector (
        .clk           (clk),
        .rst_n         (east_rst_n),
        .result_data   (last_result_data),
        .result_valid  (last_result_valid),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    tce_sram_256x128 u_out_ram0 (
        .clk     (clk),
        .ce_in   (out_ram_ce[0]),
        .we_in   (out_ram_we[0]),
        .addr_in (out_ram_address[7:0]),
        .wd_in   (write_data),
        .rd_out  (out_ram_read_data[0])
    );

    tce_sram_256x128 u_out_ram1 (
        .clk     (clk),
        .ce_in   (out_ram_ce[1]),
        .we_in   (out_ram_we[1]),
        .addr_in (out_ram_address[15:8]),
        .wd_in   (write_data),
        .rd_out  (out_ram_read_data[1])
    );

    tce_stream_reader u_reader (
        .clk           (clk),
        .rst_n         (east_rst_n),
        .early_rst_n   (east_branch_rst_n),
        .write_enable  (write_enable),
        .write_address (write_address),
        .ram_ce        (out_ram_ce),
        .ram_we        (out_ram_we),
        .ram_address   (out_ram_address),
        .read_data0    (out_ram_read_data[0]),
        .read_data1    (out_ram_read_data[1]),
        .record_head   (record_head),
        .record_empty  (record_empty),
        .record_pop    (record_pop),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .block_sent    (block_sent),
        .strip_sent    (strip_sent)
    );

    // Return the credits west
    assign credit_stage[8] = {strip_sent, block_sent};

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop7 (
        .clk      (clk),
        .rst_n    (tile_rst_n[7]),
        .in_bits  (credit_stage[8]),
        .out_bits (credit_stage[7])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop6 (
        .clk      (clk),
        .rst_n    (tile_rst_n[6]),
        .in_bits  (credit_stage[7]),
        .out_bits (credit_stage[6])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop5 (
        .clk      (clk),
        .rst_n    (tile_rst_n[5]),
        .in_bits  (credit_stage[6]),
        .out_bits (credit_stage[5])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop4 (
        .clk      (clk),
        .rst_n    (tile_rst_n[4]),
        .in_bits  (credit_stage[5]),
        .out_bits (credit_stage[4])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop3 (
        .clk      (clk),
        .rst_n    (tile_rst_n[3]),
        .in_bits  (credit_stage[4]),
        .out_bits (credit_stage[3])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop2 (
        .clk      (clk),
        .rst_n    (tile_rst_n[2]),
        .in_bits  (credit_stage[3]),
        .out_bits (credit_stage[2])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop1 (
        .clk      (clk),
        .rst_n    (tile_rst_n[1]),
        .in_bits  (credit_stage[2]),
        .out_bits (credit_stage[1])
    );

    tce_row_hop #(
        .WIDTH        (2),
        .CONTROL_BITS (2)
    ) u_credit_hop0 (
        .clk      (clk),
        .rst_n    (tile_rst_n[0]),
        .in_bits  (credit_stage[1]),
        .out_bits (credit_stage[0])
    );

    // Block latency checks
    localparam integer LATENCY = 16 + RESULT_CYCLE;
    localparam integer LATENCY_LIMIT = 16 + RESULT_LIMIT;
    localparam integer WINDOW = LATENCY + 1;
    localparam integer WINDOW_PART = (WINDOW == (1 << $clog2(WINDOW))) ? WINDOW : (1 << ($clog2(WINDOW) - 1));

    wire row0_read = in_ram_ce[0] & ~in_ram_we[0];
    wire block_write = |(out_ram_ce & out_ram_we);

    // Build reset-free windows of 2^k edges from nested samples.
    // Two overlapping windows then cover the edges from a read to its write without extra registers.
    /* verilator lint_off TICKCOUNT */
    let quiet1 = (west_rst_n === 1'b1 && east_rst_n === 1'b1);
    let quiet2 = quiet1 && $past(quiet1, 1);
    let quiet4 = quiet2 && $past(quiet2, 2);
    let quiet8 = quiet4 && $past(quiet4, 4);
    let quiet16 = quiet8 && $past(quiet8, 8);
    let quiet32 = quiet16 && $past(quiet16, 16);
    let quiet64 = quiet32 && $past(quiet32, 32);
    let quiet128 = quiet64 && $past(quiet64, 64);
    let quiet256 = quiet128 && $past(quiet128, 128);
    let quiet_part = (WINDOW_PART >= 256) ? quiet256 :
                     (WINDOW_PART == 128) ? quiet128 :
                     (WINDOW_PART == 64) ? quiet64 : quiet32;

    latency_within_limit: assert property (@(posedge clk) LATENCY <= LATENCY_LIMIT && WINDOW_PART <= 256);

    read_gets_write: assert property (
        @(posedge clk)
        quiet_part && $past(quiet_part, WINDOW - WINDOW_PART) && $past(row0_read, LATENCY) |-> block_write
    );

    write_has_read: assert property (
        @(posedge clk) disable iff (east_rst_n !== 1'b1)
        block_write |-> $past(row0_read, LATENCY)
    );

    // Check each tile at its own offsets
    // Tile k takes row 0 at its west pins 3 + k edges after the read and loads its own result,
    // with its west result bus idle, 10 - k edges before the write. This ties each block to
    // the tile that encoded it and holds every tile to the one latency.

    // Declare the sampled nets outside the loop. Verilator's $past of a net declared inside
    // it reads the net of the first pass.
    wire [TILES:0]   result_row_valid = {last_result_valid, result_valid, 1'b0};
    wire [TILES-1:0] row0_taken;

    genvar tile;
    generate
        for (tile = 0; tile < TILES; tile = tile + 1) begin : g_tile_latency
            assign row0_taken[tile] = bus_valid[tile] && bus_tag[tile] == 3'd0;

            tile_result_step: assert property (
                @(posedge clk)
                quiet_part && $past(quiet_part, WINDOW - WINDOW_PART) && $past(row0_read, LATENCY)
                && $past(row0_taken[tile], LATENCY - 3 - tile)
                |-> block_write && $past(result_row_valid[tile + 1], 9 - tile) && !$past(result_row_valid[tile], 10 - tile)
            );
        end
    endgenerate
    /* verilator lint_on TICKCOUNT */

endmodule
