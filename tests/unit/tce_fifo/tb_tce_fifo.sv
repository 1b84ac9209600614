// FIFO against a queue

module tb_tce_fifo;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        push = 1'b0;
    reg        pop = 1'b0;
    reg [15:0] push_data = 16'd0;
    wire [15:0] head;
    wire       empty;
    wire       full;
    reg        staged_push = 1'b0;
    reg        staged_pop = 1'b0;
    wire [15:0] staged_head;
    wire       staged_empty;
    wire       staged_full;

    tce_fifo #(
        .WIDTH (16),
        .DEPTH (32)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push),
        .push_data (push_data),
        .pop       (pop),
        .head      (head),
        .empty     (empty),
        .full      (full)
    );

    // Second FIFO with two push registers, kept within its depth by a count of its own
    tce_fifo #(
        .WIDTH       (16),
        .DEPTH       (32),
        .PUSH_STAGES (2)
    ) staged (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (staged_push),
        .push_data (push_data),
        .pop       (staged_pop),
        .head      (staged_head),
        .empty     (staged_empty),
        .full      (staged_full)
    );

    always #0.5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed;
    logic [15:0] model[$];
    logic [15:0] staged_model[$];
    logic [15:0] line_data [0:1];
    bit          line_valid [0:1] = '{1'b0, 1'b0};
    integer      staged_count = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed < 10) begin
                $display("FAIL %s at %0t", what, $time);
            end
        end
    endtask

    // Compare flags and head, then apply this edge to the model
    always @(posedge clk) begin
        if (rst_n) begin
            check(empty == (model.size() == 0), "empty flag");
            check(full == (model.size() == 32), "full flag");
            if (model.size() > 0) begin
                check(head == model[0], "head entry");
            end
            if (pop) begin
                void'(model.pop_front());
            end
            if (push) begin
                model.push_back(push_data);
            end
        end
    end

    // Entries of the staged FIFO become visible two edges after their push
    always @(posedge clk) begin
        if (rst_n) begin
            check(staged_empty == (staged_model.size() == 0), "staged empty flag");
            check(staged_full == (staged_model.size() == 32), "staged full flag");
            if (staged_model.size() > 0) begin
                check(staged_head == staged_model[0], "staged head entry");
            end
            if (staged_pop) begin
                void'(staged_model.pop_front());
                staged_count = staged_count - 1;
            end
            if (line_valid[1]) begin
                staged_model.push_back(line_data[1]);
            end
            line_valid[1] = line_valid[0];
            line_data[1] = line_data[0];
            line_valid[0] = staged_push;
            line_data[0] = push_data;
            if (staged_push) begin
                staged_count = staged_count + 1;
            end
            check(staged_count <= 32, "staged count within depth");
        end
    end

    // Drive random pushes and pops within the flags
    task automatic phase(input string name, input integer push_percent, input integer pop_percent, input integer cycles);
        $display("Phase %s", name);
        repeat (cycles) begin
            @(negedge clk);
            pop = !empty && (($urandom % 100) < pop_percent);
            push = (!full || pop) && (($urandom % 100) < push_percent);
            push_data = $urandom;
            staged_pop = !staged_empty && (($urandom % 100) < pop_percent);
            staged_push = (staged_count < 32) && (($urandom % 100) < push_percent);
        end
        @(negedge clk);
        push = 1'b0;
        pop = 1'b0;
        staged_push = 1'b0;
        staged_pop = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        phase("fill", 90, 10, 400);
        phase("full churn", 50, 50, 400);
        phase("drain", 10, 90, 400);
        phase("random", 50, 50, 2000);
        $display("Reset with entries held");
        phase("fill again", 80, 20, 30);
        rst_n = 1'b0;
        @(negedge clk);
        model.delete();
        staged_model.delete();
        line_valid = '{1'b0, 1'b0};
        staged_count = 0;
        rst_n = 1'b1;
        @(negedge clk);
        check(empty && !full, "empty after reset");
        check(staged_empty && !staged_full, "staged empty after reset");
        phase("after reset", 50, 50, 1000);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "FIFO test failed");
        end
        $finish;
    end

endmodule
