// Behavioural tile for the top testbench

module tce_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire [127:0] in_w_data,
    input  wire         in_w_valid,
    input  wire [2:0]   in_w_tag,
    input  wire         in_w_format,
    output reg  [127:0] in_e_data,
    output reg          in_e_valid,
    output reg  [2:0]   in_e_tag,
    output reg          in_e_format,
    input  wire [127:0] res_w_data,
    input  wire         res_w_valid,
    output reg  [127:0] res_e_data,
    output reg          res_e_valid
);

`include "tce_params.vh"
`include "tce_schedule.vh"
`include "standin_result.vh"

    reg [127:0] rows [0:3];
    reg [1:0]   row_count;
    reg         format;
    reg         running;
    integer     cycle;
    reg [127:0] pending;
    integer     since_start;
    reg         started;

    assign scan_out = scan_in;


    // Pass the input bus and take the addressed rows
    always @(posedge clk) begin
        in_e_data <= in_w_data;
        in_e_tag <= in_w_tag - 3'd1;
        in_e_format <= in_w_format;
        if (!rst_n) begin
            in_e_valid <= 1'b0;
        end else begin
            in_e_valid <= in_w_valid && (in_w_tag != 3'd0);
        end
    end

    // Count the schedule from the fourth row
    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 2'd0;
            running <= 1'b0;
            started <= 1'b0;
            cycle <= 0;
            since_start <= 0;
            res_e_valid <= 1'b0;
        end else begin
            since_start <= since_start + 1;
            if (running) begin
                cycle <= cycle + 1;
            end
            res_e_valid <= res_w_valid;
            res_e_data <= res_w_data;
            if (running && cycle + 1 == RESULT_CYCLE) begin
                if (res_w_valid) begin
                    $error("result bus collision");
                end
                res_e_valid <= 1'b1;
                res_e_data <= pending;
                running <= 1'b0;
            end
            if (in_w_valid && in_w_tag == 3'd0) begin
                rows[row_count] <= in_w_data;
                format <= in_w_format;
                row_count <= row_count + 2'd1;
                if (row_count == 2'd3) begin
                    if (started && since_start + 1 < BLOCK_CYCLES) begin
                        $error("block arrived %0d cycles after the previous one", since_start + 1);
                    end
                    pending <= standin_result(rows[0], rows[1], rows[2], in_w_data, in_w_format);
                    running <= 1'b1;
                    started <= 1'b1;
                    cycle <= 0;
                    since_start <= 0;
                end
            end
        end
    end

endmodule
