Output drain ECO: the stream reader unit test holds the reader to one block a cycle
--- a/tests/unit/tce_stream_reader/tb_tce_stream_reader.sv
+++ b/tests/unit/tce_stream_reader/tb_tce_stream_reader.sv
@@ -189,7 +189,64 @@
         $display("  %0d blocks sent", received);
     endtask
 
+    // Reset the reader with the early stage one edge ahead, as the engine does, and drop the blocks in flight
+    task automatic reset_reader();
+        @(negedge clk);
+        early_rst_n = 1'b0;
+        @(negedge clk);
+        rst_n = 1'b0;
+        pending.delete();
+        expected.delete();
+        outstanding = 0;
+        written = 0;
+        repeat (3) @(negedge clk);
+        early_rst_n = 1'b1;
+        @(negedge clk);
+        rst_n = 1'b1;
+    endtask
+
+    // Count the reads at the SRAM pins, and the edges at which the next read could not go
+    // A write takes the SRAM of the next read at a collision. A read is starved while every
+    // block written since the first write has been read.
+    integer reads = 0;
+    integer collisions = 0;
+    integer starved = 0;
+    integer collisions_at_read = 0;
+    integer starved_at_read = 0;
+    bit     counting = 1'b0;
+    longint first_write_cycle = -1;
+    longint last_send_cycle = -1;
+
+    always @(posedge clk) begin
+        integer readable;
+        if (rst_n && counting) begin
+            readable = written - ((write_enable != 2'b00) ? 1 : 0) - reads;
+            if (readable == 0) begin
+                starved = starved + (first_write_cycle >= 0 ? 1 : 0);
+            end else if (write_enable[reads % 2]) begin
+                collisions = collisions + 1;
+            end
+            if ((ram_ce & ~ram_we) != 2'b00) begin
+                reads = reads + 1;
+                collisions_at_read = collisions;
+                starved_at_read = starved;
+            end
+            if (write_enable != 2'b00 && first_write_cycle < 0) begin
+                first_write_cycle = cycle;
+            end
+            if (m_axis_tvalid && m_axis_tready) begin
+                last_send_cycle = cycle;
+            end
+        end
+    end
+
+    // Allow 4 edges from the first write to the first transfer: the read, the capture, the
+    // output register and the transfer
+    localparam integer STREAM_FILL = 4;
+
     longint first_cycle;
+    longint span;
+    longint span_limit;
 
     // Stop a run that hangs
     initial begin
@@ -212,12 +269,21 @@
 
         $display("Scenario streaming, ready high");
         first_cycle = cycle;
+        counting = 1'b1;
         for (integer strip = 0; strip < 20; strip = strip + 1) begin
             add_strip($urandom, 1 + ($urandom % 60), $urandom);
         end
         wait_drained("streaming");
+        counting = 1'b0;
         $display("  %0.2f cycles a block", real'(cycle - first_cycle) / received);
-        check(real'(cycle - first_cycle) / received < 2.5, "drain rate");
+
+        // Require one block an edge from the first write to the last transfer, plus an edge for
+        // each collision and each starved edge before the last read
+        span = last_send_cycle - first_write_cycle;
+        span_limit = STREAM_FILL + received - 1 + collisions_at_read + starved_at_read;
+        $display("  %0d edges from the first write to the last transfer, %0d collisions, %0d starved edges, limit %0d",
+                 span, collisions_at_read, starved_at_read, span_limit);
+        check(reads == received && first_write_cycle >= 0 && span <= span_limit, "drain rate");
 
         $display("Scenario random ready and writes, past the 512-block wrap");
         ready_percent = 30;
@@ -264,6 +330,24 @@
         end
         wait_drained("after reset");
 
+        // Pass one and then two blocks through the FIFO before a reset, so that its pointers stand
+        // away from entry 0 when the reset comes. A pointer that the reset missed then differs from
+        // the other in at least one of the two, and the blocks behind the held output leave out of order.
+        for (integer offset = 1; offset <= 2; offset = offset + 1) begin
+            $display("Scenario reset with the FIFO pointers at entry %0d", offset);
+            reset_reader();
+            ready_percent = 100;
+            add_strip(1'b1, offset, 8'h40 + 8'(offset));
+            wait_drained($sformatf("%0d blocks before the reset", offset));
+            reset_reader();
+            ready_percent = 0;
+            add_strip(1'b0, 6, 8'h50 + 8'(offset));
+            repeat (24) @(posedge clk);
+            check(m_axis_tvalid, "block waiting behind the held output");
+            ready_percent = 100;
+            wait_drained($sformatf("full FIFO after a reset at entry %0d", offset));
+        end
+
         $display("%0d passed, %0d failed", passed, failed);
         if (failed != 0) begin
             $fatal(1, "stream reader test failed");
