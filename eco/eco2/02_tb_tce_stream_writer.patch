Configuration version ECO: the stream writer unit test sends packets of versions
other than 0 before strips, among packets of version 0, and inside strips, and one
that waits with ready low while the configuration queue is full. Its model takes
only packets of version 0, so the last of version 0 before a strip applies. The
packets of the existing scenarios are of version 0.
--- a/tests/unit/tce_stream_writer/tb_tce_stream_writer.sv
+++ b/tests/unit/tce_stream_writer/tb_tce_stream_writer.sv
@@ -90,6 +90,11 @@
     bit [6:0] model_width;
     bit [7:0] model_tag;
 
+    // Packets of a version other than 0, which change nothing
+    integer   version_taken = 0;
+    integer   version_wait_edges = 0;
+    integer   version_last = 0;
+
     task automatic check(input bit condition, input string what);
         if (condition) begin
             passed = passed + 1;
@@ -105,21 +110,29 @@
         return (field == 7'd0) ? 128 : field;
     endfunction
 
-    task automatic add_packet(input bit format, input bit [6:0] width, input bit [7:0] tag);
+    task automatic add_packet(input bit format, input bit [6:0] width, input bit [7:0] tag,
+                              input bit [7:0] version = 8'd0);
         beat_t beat;
         beat.user = 1'b1;
         beat.data = {$urandom, $urandom, $urandom, $urandom};
         beat.data[0] = format;
         beat.data[14:8] = width;
         beat.data[23:16] = tag;
+        beat.data[127:120] = version;
         source.push_back(beat);
-        model_format = format;
-        model_width = width;
-        model_tag = tag;
+        if (version == 8'd0) begin
+            model_format = format;
+            model_width = width;
+            model_tag = tag;
+        end
     endtask
 
+    function automatic bit [7:0] other_version();
+        return 8'(1 + ($urandom % 255));
+    endfunction
+
     // Queue a strip and the rows the feeder must read, block by block
-    task automatic add_strip(input integer packet_at);
+    task automatic add_strip(input integer packet_at, input bit [7:0] packet_version = 8'd0);
         integer width;
         beat_t beats[$];
         beat_t beat;
@@ -138,7 +151,7 @@
         for (integer index = 0; index < 4 * width; index = index + 1) begin
             source.push_back(beats[index]);
             if (index == packet_at) begin
-                add_packet($urandom, 7'(1 + ($urandom % 24)), $urandom);
+                add_packet($urandom, 7'(1 + ($urandom % 24)), $urandom, packet_version);
             end
         end
     endtask
@@ -148,6 +161,13 @@
 
     always @(posedge clk) begin
         cycle <= cycle + 1;
+        if (s_axis_tvalid && s_axis_tuser && s_axis_tdata[127:120] != 8'd0) begin
+            if (s_axis_tready) begin
+                version_taken = version_taken + 1;
+            end else begin
+                version_wait_edges = version_wait_edges + 1;
+            end
+        end
         if (s_axis_tvalid && s_axis_tready) begin
             if (!source[0].user) begin
                 accepted_texels = accepted_texels + 1;
@@ -224,17 +244,30 @@
               {name, ": every row read back"});
     endtask
 
-    task automatic held_stall(input string name, input integer width, input integer strips, input integer expected_texels);
+    // A packet of another version goes before strip version_strip, if that is not negative
+    task automatic held_stall(input string name, input integer width, input integer strips, input integer expected_texels,
+                              input integer version_strip = -1);
+        integer waits_before;
         $display("Scenario %s", name);
         feed_hold = 1'b1;
         accepted_texels = 0;
+        waits_before = version_wait_edges;
         add_packet($urandom, 7'(width), $urandom);
         for (integer strip = 0; strip < strips; strip = strip + 1) begin
+            if (strip == version_strip) begin
+                add_packet($urandom, 7'(1 + ($urandom % 24)), $urandom, other_version());
+            end
             add_strip(-1);
         end
         repeat (2 * expected_texels + 200) @(posedge clk);
         $display("  %0d texel beats accepted while the feeder waits", accepted_texels);
         check(accepted_texels == expected_texels, {name, ": ready falls at the expected beat"});
+        if (version_strip >= 0) begin
+            $display("  the packet of version %0d waited %0d edges with ready low", source[0].data[127:120],
+                     version_wait_edges - waits_before);
+            check(source[0].user && source[0].data[127:120] != 8'd0 && version_wait_edges > waits_before,
+                  {name, ": the packet of another version waits with ready low"});
+        end
         feed_hold = 1'b0;
         wait_drained(name);
     endtask
@@ -285,8 +318,34 @@
         valid_percent = 100;
         feed_percent = 50;
 
+        // Packets of other versions before strips, among those of version 0, and inside strips
+        // Only those of version 0 change the model, so the last of version 0 before a strip applies.
+        $display("Scenario packets of other versions");
+        for (integer strip = 0; strip < 60; strip = strip + 1) begin
+            integer packets;
+            bit [7:0] version;
+            bit zero_before;
+            packets = $urandom % 5;
+            zero_before = 1'b0;
+            for (integer number = 0; number < packets; number = number + 1) begin
+                version = ($urandom % 2) == 0 ? 8'd0 : other_version();
+                add_packet($urandom, 7'(1 + ($urandom % 24)), $urandom, version);
+                if (number == packets - 1 && version != 8'd0 && zero_before) begin
+                    version_last = version_last + 1;
+                end
+                zero_before = zero_before || version == 8'd0;
+            end
+            version = ($urandom % 2) == 0 ? 8'd0 : other_version();
+            add_strip($urandom % (4 * width_of(model_width)), version);
+        end
+        wait_drained("versions");
+        $display("  %0d packets of other versions taken, %0d strips whose last packet follows one of version 0", version_taken,
+                 version_last);
+        check(version_taken > 0 && version_last > 0, "versions: packets of other versions taken, also last before a strip");
+
         held_stall("ring limit", 100, 4, 856);
         held_stall("queue limit", 1, 40, 128);
+        held_stall("queue limit, a packet of another version waiting", 1, 40, 128, 32);
         held_stall("full ring", 64, 6, 1024);
 
         $display("%0d passed, %0d failed", passed, failed);
