Configuration version ECO: the engine bench's strip tracking skips packets of
versions other than 0, and the config run reads the ECO's own case files from
eco/eco2/cases/config. The config run checks that packets of another version were
taken in the middle of a strip, alone between strips and last before a strip after
one of version 0, and that one waited with s_axis_tready low.
--- a/tb/tce_top_tb.sv
+++ b/tb/tce_top_tb.sv
@@ -173,6 +173,13 @@
   integer packets_taken;
   integer packets_in_traffic;
   integer packet_wait_edges;
+  integer version_in_strip;
+  integer version_alone;
+  integer version_after_zero;
+  integer version_wait_edges;
+  integer gap_packets;
+  integer gap_zero_packets;
+  logic [7:0] gap_last_version;
   integer ready_edges_since_beat;
 
   // Reset tracking, counted in rising edges
@@ -260,17 +267,40 @@
   endfunction
 
   // Count the blocks whose four rows are all in, from the widths of the packets taken
-  // A packet taken while earlier blocks are still in the engine must not change them.
+  // A packet taken while earlier blocks are still in the engine must not change them, and one of
+  // a version other than 0 changes nothing wherever it stands.
   task automatic track_strip(logic [131:0] beat);
     if (beat[128]) begin
       packets_taken = packets_taken + 1;
       if (input_blocks > block_pointer) begin
         packets_in_traffic = packets_in_traffic + 1;
       end
-      next_width = beat[14:8] == 7'd0 ? 128 : integer'(beat[14:8]);
+      if (beat[127:120] == 8'd0) begin
+        next_width = beat[14:8] == 7'd0 ? 128 : integer'(beat[14:8]);
+      end else if (strip_texels != 0) begin
+        version_in_strip = version_in_strip + 1;
+      end
+      if (strip_texels == 0) begin
+        gap_packets = gap_packets + 1;
+        if (beat[127:120] == 8'd0) begin
+          gap_zero_packets = gap_zero_packets + 1;
+        end
+        gap_last_version = beat[127:120];
+      end
     end else begin
       if (strip_texels == 0) begin
         strip_width = next_width;
+
+        // Classify the last packet before the strip
+        if (gap_last_version != 8'd0 && gap_packets == 1) begin
+          version_alone = version_alone + 1;
+        end
+        if (gap_last_version != 8'd0 && gap_zero_packets > 0) begin
+          version_after_zero = version_after_zero + 1;
+        end
+        gap_packets = 0;
+        gap_zero_packets = 0;
+        gap_last_version = 8'd0;
       end
       strip_texels = strip_texels + 1;
       if (strip_texels == 4 * strip_width) begin
@@ -527,6 +557,9 @@
     if (reset_seen && rst_n === 1'b1 && high_edges > RESET_RISE_EDGES) begin
       if (s_axis_tvalid && s_axis_tuser && s_axis_tready === 1'b0) begin
         packet_wait_edges = packet_wait_edges + 1;
+        if (s_axis_tdata[127:120] != 8'd0) begin
+          version_wait_edges = version_wait_edges + 1;
+        end
       end
       if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
         report_error("s_axis_tready or m_axis_tvalid unknown after reset");
@@ -830,7 +863,8 @@
       end
     end
 
-    case_folder = {"tests/cases/", test_name};
+    // The configuration version ECO has a config case of its own
+    case_folder = test_name == "config" ? "eco/eco2/cases/config" : {"tests/cases/", test_name};
     for (int k = 0; k < MAX_SEGMENTS; k++) begin
       segment_mem[k] = '1;
     end
@@ -875,6 +909,13 @@
     packets_taken = 0;
     packets_in_traffic = 0;
     packet_wait_edges = 0;
+    version_in_strip = 0;
+    version_alone = 0;
+    version_after_zero = 0;
+    version_wait_edges = 0;
+    gap_packets = 0;
+    gap_zero_packets = 0;
+    gap_last_version = 8'd0;
     ready_edges_since_beat = 0;
     waiting_block = 1'b0;
     drain_open = 1'b0;
@@ -1061,6 +1102,15 @@
     if (test_name == "config") begin
       check(packets_in_traffic > 0, $sformatf("%0d packets taken while earlier blocks were in the engine",
                                               packets_in_traffic));
+      check(version_in_strip > 0, $sformatf("%0d packets of a version other than 0 taken in the middle of a strip",
+                                            version_in_strip));
+      check(version_alone > 0, $sformatf("%0d packets of a version other than 0 taken alone between strips",
+                                         version_alone));
+      check(version_after_zero > 0,
+            $sformatf("%0d packets of a version other than 0 taken last before a strip, after one of version 0",
+                      version_after_zero));
+      check(version_wait_edges > 0, $sformatf("a packet of a version other than 0 waited %0d edges with s_axis_tready low",
+                                              version_wait_edges));
     end else if (test_name == "hold_valid") begin
       check(packet_wait_edges > 0, $sformatf("a packet waited %0d edges with s_axis_tready low", packet_wait_edges));
     end
