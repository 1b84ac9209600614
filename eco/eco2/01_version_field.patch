Configuration version ECO, release 1.5: a configuration packet loads the stream
writer's pending configuration (pending_format, pending_width, pending_tag, 16
flops) only when its version field, s_axis_tdata[127:120], is 0. A packet of any
other version is accepted as before and changes nothing. One term on the load
enable, so that the change can be made in metal on spare cells.
--- a/rtl/tce_stream_writer.v
+++ b/rtl/tce_stream_writer.v
@@ -83,7 +83,7 @@
             pending_format <= 1'b0;
             pending_width <= 7'd0;
             pending_tag <= 8'd0;
-        end else if (accept_packet) begin
+        end else if (accept_packet && s_axis_tdata[127:120] == 8'd0) begin
             pending_format <= s_axis_tdata[0];
             pending_width <= s_axis_tdata[14:8];
             pending_tag <= s_axis_tdata[23:16];
