Output drain ECO: the stream reader's spare register becomes a three-entry FIFO
--- a/rtl/tce_stream_reader.v
+++ b/rtl/tce_stream_reader.v
@@ -35,22 +35,40 @@
     reg [127:0] capture0;
     reg [127:0] capture1;
 
-    // Skid buffer
+    // Output FIFO behind the read pipeline, three entries
+    // A read issued in cycle t reaches the output register at edge t+3, and
+    // the read decision counts registered state only, so one block a cycle
+    // needs four blocks of room: the output register and three entries.
+    // Each block arriving from the pipeline is written at the write pointer;
+    // the output register takes it straight away when the FIFO is empty, and
+    // the read pointer then passes over it at the same edge.
     reg [127:0] head_data;
-    reg         spare_valid;
-    reg [127:0] spare_data;
-    reg [15:0]  spare_keep;
-    reg         spare_last;
-    reg [7:0]   spare_user;
+    reg [127:0] entry_data0;
+    reg [127:0] entry_data1;
+    reg [127:0] entry_data2;
+    reg         entry_wide0;
+    reg         entry_wide1;
+    reg         entry_wide2;
+    reg         entry_last0;
+    reg         entry_last1;
+    reg         entry_last2;
+    reg [7:0]   entry_user0;
+    reg [7:0]   entry_user1;
+    reg [7:0]   entry_user2;
+    reg [1:0]   fifo_write;
+    reg [1:0]   fifo_read;
+    reg [1:0]   fifo_count;
 
     // Strip position of the next block to arrive
     reg [6:0] labelled_in_strip;
 
-    // Read the next block when no write takes its SRAM and the skid buffer has room
+    // Read the next block when no write takes its SRAM and the FIFO has room
+    // for every block in flight. Only registered state counts, so that
+    // m_axis_tready reaches no SRAM enable or address in the same cycle.
     wire       read_select = read_pointer[0];
     wire       port_free = !write_enable[read_select];
-    wire [2:0] blocks_held = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, m_axis_tvalid} + {2'd0, spare_valid};
-    wire       room = (blocks_held < 3'd2);
+    wire [2:0] blocks_held = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, m_axis_tvalid} + {1'd0, fifo_count};
+    wire       room = (blocks_held < 3'd4);
     wire       read_block = (stored_blocks != 10'd0) && port_free && room;
     wire [1:0] read_request = {read_block && read_select, read_block && !read_select};
 
@@ -110,33 +128,85 @@
         end
     end
 
-    // Move blocks and their labels through the skid buffer
+    // Move blocks and their labels through the FIFO
+    // m_axis_tready moves only the read pointer, the count and the output
+    // register's enable; the write pointer and the entries follow the pipeline.
     wire [127:0] incoming_data = stage2_select ? capture1 : capture0;
+    wire         incoming_wide = record_valid && record_format;
     wire         send = m_axis_tvalid && m_axis_tready;
     wire         advance = send || !m_axis_tvalid;
+    wire         fifo_empty = (fifo_count == 2'd0);
+    wire         fifo_pop = advance && (!fifo_empty || stage2_valid);
+
+    reg [127:0] fifo_head_data;
+    reg         fifo_head_wide;
+    reg         fifo_head_last;
+    reg [7:0]   fifo_head_user;
+    always @(*) begin
+        case (fifo_read)
+            2'd1: begin
+                fifo_head_data = entry_data1;
+                fifo_head_wide = entry_wide1;
+                fifo_head_last = entry_last1;
+                fifo_head_user = entry_user1;
+            end
+            2'd2: begin
+                fifo_head_data = entry_data2;
+                fifo_head_wide = entry_wide2;
+                fifo_head_last = entry_last2;
+                fifo_head_user = entry_user2;
+            end
+            default: begin
+                fifo_head_data = entry_data0;
+                fifo_head_wide = entry_wide0;
+                fifo_head_last = entry_last0;
+                fifo_head_user = entry_user0;
+            end
+        endcase
+    end
 
     assign m_axis_tdata = head_data;
 
     always @(posedge clk) begin
         if (advance) begin
-            head_data <= spare_valid ? spare_data : incoming_data;
-            m_axis_tkeep <= spare_valid ? spare_keep : incoming_keep;
-            m_axis_tlast <= spare_valid ? spare_last : incoming_last;
-            m_axis_tuser <= spare_valid ? spare_user : incoming_user;
-        end
-        if (stage2_valid) begin
-            spare_data <= incoming_data;
-            spare_keep <= incoming_keep;
-            spare_last <= incoming_last;
-            spare_user <= incoming_user;
+            head_data <= fifo_empty ? incoming_data : fifo_head_data;
+            m_axis_tkeep <= fifo_empty ? incoming_keep : {{8{fifo_head_wide}}, 8'hFF};
+            m_axis_tlast <= fifo_empty ? incoming_last : fifo_head_last;
+            m_axis_tuser <= fifo_empty ? incoming_user : fifo_head_user;
+        end
+        if (stage2_valid && fifo_write == 2'd0) begin
+            entry_data0 <= incoming_data;
+            entry_wide0 <= incoming_wide;
+            entry_last0 <= incoming_last;
+            entry_user0 <= incoming_user;
+        end
+        if (stage2_valid && fifo_write == 2'd1) begin
+            entry_data1 <= incoming_data;
+            entry_wide1 <= incoming_wide;
+            entry_last1 <= incoming_last;
+            entry_user1 <= incoming_user;
+        end
+        if (stage2_valid && fifo_write == 2'd2) begin
+            entry_data2 <= incoming_data;
+            entry_wide2 <= incoming_wide;
+            entry_last2 <= incoming_last;
+            entry_user2 <= incoming_user;
         end
     end
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            spare_valid <= 1'b0;
+            fifo_write <= 2'd0;
+            fifo_read <= 2'd0;
+            fifo_count <= 2'd0;
         end else begin
-            spare_valid <= advance ? (spare_valid && stage2_valid) : (spare_valid || stage2_valid);
+            if (stage2_valid) begin
+                fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
+            end
+            if (fifo_pop) begin
+                fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
+            end
+            fifo_count <= fifo_count + {1'b0, stage2_valid} - {1'b0, fifo_pop};
         end
     end
 
@@ -145,7 +215,7 @@
         if (!rst_n || !early_rst_n) begin
             m_axis_tvalid <= 1'b0;
         end else if (advance) begin
-            m_axis_tvalid <= spare_valid || stage2_valid;
+            m_axis_tvalid <= !fifo_empty || stage2_valid;
         end
     end
 
@@ -165,9 +235,10 @@
         stage2_valid |-> record_valid
     );
 
-    skid_no_overflow: assert property (
+    // The room rule keeps every block in flight within the four blocks of storage
+    fifo_no_overflow: assert property (
         @(posedge clk) disable iff (rst_n !== 1'b1)
-        !(stage2_valid && spare_valid && !advance)
+        blocks_held <= 3'd4 && !(stage2_valid && fifo_count == 2'd3 && !fifo_pop)
     );
 
 endmodule
