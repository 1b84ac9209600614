Output drain ECO: drain timing, m_axis_tready patterns and a reset in mid-drain in the engine bench
--- a/tb/tce_top_tb.sv
+++ b/tb/tce_top_tb.sv
@@ -34,6 +34,29 @@
   // Time for a block started just before the last one left to come out too
   localparam integer DRAIN_CYCLES = BLOCK_CYCLES + 16 + RESULT_LIMIT;
   localparam integer IDLE_LIMIT = 8000;
+
+  // Output side capacity of the interface, reached with strips of FULL_WIDTH blocks or more
+  localparam integer OUTPUT_BLOCKS = 512;
+  localparam integer STRIP_LIMIT = 32;
+  localparam integer FULL_WIDTH = OUTPUT_BLOCKS / STRIP_LIMIT;
+
+  // Drain allowance for the reader's own pipeline
+  // A read of the output buffer reaches the output register 3 edges later, and the transfer takes
+  // one more edge, so a reader that starts a drain with nothing in flight loses 4 edges.
+  localparam integer DRAIN_FILL = 4;
+
+  // m_axis_tready while a drain is timed
+  localparam integer READY_STEADY = 0;
+  localparam integer READY_TOGGLE = 1;
+  localparam integer READY_RANDOM = 2;
+
+  // Output hold after each reset of test=reset_min
+  // The first blocks after a reset leave four cycles apart, so a hold of HOLD_EDGES fills the output
+  // register and the reader's FIFO behind it. m_axis_tready is then high for FLUSH_EDGES edges, and
+  // FLUSH_BLOCKS transfers back to back show that the FIFO was full.
+  localparam integer HOLD_EDGES = 48;
+  localparam integer FLUSH_EDGES = 8;
+  localparam integer FLUSH_BLOCKS = 4;
   localparam integer FILL_BLOCKS = 16;
   localparam integer MAX_ERRORS_SHOWN = 20;
 
@@ -158,9 +181,32 @@
   logic [152:0] sample_m_word;
   bit waiting_block;
   logic [152:0] waiting_word;
-  bit draining;
+
+  // Drain after an output stall, from the first edge with m_axis_tready high until the buffer is empty
+  bit drain_open;
+  integer drain_pattern;
+  integer drain_held;
   integer drain_start;
+  integer drain_last;
   integer drain_blocks;
+  integer drain_quiet;
+  integer drain_idle;
+  integer drain_idle_pending;
+  integer drain_wait_edges;
+  integer drains_opened;
+  integer drains_closed;
+  integer drains_cut;
+  integer stalls_released;
+  bit drain_figure_done;
+  bit ready_phase;
+
+  // Output hold after a reset
+  integer hold_reset;
+  integer hold_edges_left;
+  integer flush_edges_left;
+  integer flush_blocks;
+  integer holds_started;
+  integer holds_full;
 
   // Draw random numbers from one generator for each process, so that every simulator draws the same
   localparam integer DRIVER = 0;
@@ -318,16 +364,6 @@
     // until the handshakes have cleared.
     if (m_fire && released && !(rst_n === 1'b0 && low_edges >= RESET_FALL_EDGES)) begin
       last_activity_cycle = cycle;
-      if (draining) begin
-        if (drain_blocks == 0) begin
-          drain_start = cycle;
-        end
-        drain_blocks = drain_blocks + 1;
-        if (drain_blocks > (cycle - drain_start) / 2 + 2) begin
-          report_error($sformatf("%0d blocks in the %0d cycles since the output stall ended",
-                                 drain_blocks, cycle - drain_start + 1));
-        end
-      end
       if (block_pointer >= block_limit) begin
         report_error($sformatf("block not in the model's output: data %h keep %h last %b user %h",
                                sample_m_word[127:0], sample_m_word[143:128],
@@ -355,15 +391,69 @@
     end
 
     // Note a block left waiting at this edge
-    // After a stall the buffer drains at one block every two cycles on average, so allow a pair of blocks back to back.
     waiting_block = sample_m_valid && !sample_m_ready && rst_n === 1'b1
                     && !(reset_seen && high_edges <= RESET_RISE_EDGES);
     waiting_word = sample_m_word;
-    if (waiting_block) begin
-      draining = 1'b1;
-      drain_blocks = 0;
-    end else if (!sample_m_valid || rst_n !== 1'b1) begin
-      draining = 1'b0;
+
+    // Time the drain
+    // Take more than DRAIN_FILL edges in a row without m_axis_tvalid as the empty buffer, because a
+    // stored block reaches the output register within the fill, or one edge later if a write takes
+    // its SRAM. Ready edges without a block count only once a block follows.
+    if (drain_open && rst_n !== 1'b1) begin
+      $display("cycle %0d: drain cut by a reset after %0d of %0d blocks held", cycle, drain_blocks, drain_held);
+      drain_open = 1'b0;
+      drains_cut = drains_cut + 1;
+      drain_pattern = READY_STEADY;
+    end else if (drain_open) begin
+      if (drain_start < 0 && sample_m_ready) begin
+        drain_start = cycle;
+      end
+      if (drain_start >= 0) begin
+        if (m_fire) begin
+          drain_blocks = drain_blocks + 1;
+          drain_last = cycle;
+          drain_quiet = 0;
+          drain_idle = drain_idle + drain_idle_pending;
+          drain_idle_pending = 0;
+        end else if (!sample_m_valid) begin
+          drain_quiet = drain_quiet + 1;
+          if (sample_m_ready) begin
+            drain_idle_pending = drain_idle_pending + 1;
+          end
+        end else begin
+          drain_wait_edges = drain_wait_edges + 1;
+        end
+        if (drain_quiet > DRAIN_FILL) begin
+          close_drain();
+        end
+      end
+    end
+
+    // Hold the output once after each reset of test=reset_min, then take the blocks back to back
+    // The FIFO pointers then start from the reset, so a pointer that the reset missed sends a block
+    // out of order.
+    if (rst_n !== 1'b1) begin
+      hold_edges_left = 0;
+      flush_edges_left = 0;
+    end else if (hold_edges_left > 0) begin
+      hold_edges_left = hold_edges_left - 1;
+      if (hold_edges_left == 0) begin
+        flush_edges_left = FLUSH_EDGES;
+        flush_blocks = 0;
+      end
+    end else if (flush_edges_left > 0) begin
+      flush_blocks = flush_blocks + (m_fire ? 1 : 0);
+      flush_edges_left = flush_edges_left - 1;
+      if (flush_edges_left == 0) begin
+        $display("cycle %0d: %0d blocks in the %0d edges after the output hold that followed reset %0d",
+                 cycle, flush_blocks, FLUSH_EDGES, hold_reset);
+        holds_full = holds_full + (flush_blocks >= FLUSH_BLOCKS ? 1 : 0);
+      end
+    end else if (test_name == "reset_min" && hold_reset != reset_number && reset_seen
+                 && high_edges > RESET_RISE_EDGES && sample_m_valid) begin
+      hold_reset = reset_number;
+      hold_edges_left = HOLD_EDGES;
+      holds_started = holds_started + 1;
     end
 
     if (cycle > cycle_limit) begin
@@ -393,6 +483,21 @@
     end
     m_axis_tready = !stall_output && chance(DRIVER, ready_percent);
 
+    // Vary m_axis_tready through a timed drain
+    ready_phase = !ready_phase;
+    if (drain_pattern == READY_TOGGLE) begin
+      m_axis_tready = !stall_output && ready_phase;
+    end else if (drain_pattern == READY_RANDOM) begin
+      m_axis_tready = !stall_output && chance(DRIVER, 50);
+    end
+
+    // Hold and then flush the output after a reset
+    if (hold_edges_left > 0) begin
+      m_axis_tready = 1'b0;
+    end else if (flush_edges_left > 0) begin
+      m_axis_tready = !stall_output;
+    end
+
     #(period_ns / 4.0);
     sample_s_valid = s_axis_tvalid;
     sample_s_user = s_axis_tuser;
@@ -492,6 +597,78 @@
     check(rate <= limit, $sformatf("block rate %.2f cycles, limit %.2f", rate, limit));
   endtask
 
+  // Name a pattern of m_axis_tready
+  function automatic string pattern_name(integer pattern);
+    if (pattern == READY_TOGGLE) begin
+      return "toggling every cycle";
+    end else if (pattern == READY_RANDOM) begin
+      return "high at random";
+    end
+    return "high";
+  endfunction
+
+  // Start timing the drain of a stall that has just been released
+  task automatic open_drain();
+    drain_held = strip_width >= FULL_WIDTH ? OUTPUT_BLOCKS : STRIP_LIMIT * strip_width;
+    if (drain_held > input_blocks - block_pointer) begin
+      drain_held = input_blocks - block_pointer;
+    end
+
+    // Hold m_axis_tready high for the full buffer, and toggle or randomize it for narrow strips
+    if (strip_width >= FULL_WIDTH) begin
+      drain_pattern = READY_STEADY;
+    end else begin
+      drain_pattern = stalls_released % 2 == 0 ? READY_TOGGLE : READY_RANDOM;
+    end
+    stalls_released = stalls_released + 1;
+
+    drain_start = -1;
+    drain_last = -1;
+    drain_blocks = 0;
+    drain_quiet = 0;
+    drain_idle = 0;
+    drain_idle_pending = 0;
+    drain_wait_edges = 0;
+    drains_opened = drains_opened + 1;
+    drain_open = 1'b1;
+    $display("cycle %0d: output released with %0d blocks held, m_axis_tready %s", cycle, drain_held,
+             pattern_name(drain_pattern));
+  endtask
+
+  // Check a drain once the buffer is empty
+  // Every block beyond those held was written by the collector during the drain. Each takes one edge
+  // to send, and each write can take the SRAM of one read, so it may also cost one ready edge.
+  task automatic close_drain();
+    integer writes;
+    integer cycles;
+    integer limit;
+
+    drain_open = 1'b0;
+    drains_closed = drains_closed + 1;
+    writes = drain_blocks - drain_held;
+    cycles = drain_last - drain_start + 1;
+    $display("cycle %0d: drain of %0d blocks, %0d held and %0d written since the stall, in %0d cycles, %0d ready edges without a block",
+             cycle, drain_blocks, drain_held, writes, cycles, drain_idle);
+    check(writes >= 0, $sformatf("drain %0d sent all %0d blocks held before the buffer ran empty",
+                                 drains_closed, drain_held));
+    if (drain_pattern == READY_STEADY) begin
+      limit = drain_blocks + writes + DRAIN_FILL;
+      if (!drain_figure_done) begin
+        $display("FIGURE drain_cycles %0d", cycles);
+        drain_figure_done = 1'b1;
+      end
+      check(drain_wait_edges == 0 && cycles <= limit,
+            $sformatf("drain %0d took %0d cycles, limit %0d for %0d blocks, %0d writes and a fill of %0d",
+                      drains_closed, cycles, limit, drain_blocks, writes, DRAIN_FILL));
+    end else begin
+      limit = writes + DRAIN_FILL;
+      check(drain_wait_edges > 0 && drain_idle <= limit,
+            $sformatf("drain %0d with m_axis_tready %s: %0d edges held a block back, %0d ready edges without a block, limit %0d",
+                      drains_closed, pattern_name(drain_pattern), drain_wait_edges, drain_idle, limit));
+    end
+    drain_pattern = READY_STEADY;
+  endtask
+
   // Compare the output edges of each timed segment with those of the first, counted from the rise of rst_n
   // The engine must behave after any reset exactly as after power-up, so equal input gives equal timing.
   task automatic compare_timing();
@@ -565,6 +742,7 @@
     integer trigger;
     integer delay;
     integer waits_before;
+    integer target;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -632,9 +810,28 @@
     packet_wait_edges = 0;
     ready_edges_since_beat = 0;
     waiting_block = 1'b0;
-    draining = 1'b0;
-    drain_start = 0;
+    drain_open = 1'b0;
+    drain_pattern = READY_STEADY;
+    drain_held = 0;
+    drain_start = -1;
+    drain_last = -1;
     drain_blocks = 0;
+    drain_quiet = 0;
+    drain_idle = 0;
+    drain_idle_pending = 0;
+    drain_wait_edges = 0;
+    drains_opened = 0;
+    drains_closed = 0;
+    drains_cut = 0;
+    stalls_released = 0;
+    drain_figure_done = 1'b0;
+    ready_phase = 1'b0;
+    hold_reset = 0;
+    hold_edges_left = 0;
+    flush_edges_left = 0;
+    flush_blocks = 0;
+    holds_started = 0;
+    holds_full = 0;
     sample_s_valid = 1'b0;
     sample_s_user = 1'b0;
     sample_s_ready = 1'b0;
@@ -719,7 +916,17 @@
                           segment, packet_wait_edges - waits_before));
         end
         if ((flags & RESET_IN_STALL) == 0) begin
+          open_drain();
+          stall_output = 1'b0;
+        end else if (test_name == "reset_traffic") begin
+          // Release the output and reset once a quarter to a half of the held blocks are out
+          open_drain();
           stall_output = 1'b0;
+          target = block_pointer + drain_held / 4 + random_below(CONTROL, drain_held / 4 + 1);
+          wait_blocks(target);
+          check(drain_open && block_pointer < segment_block_start + drain_held,
+                $sformatf("segment %0d: reset comes in the drain, %0d of %0d blocks held are out",
+                          segment, segment_blocks(), drain_held));
         end else begin
           repeat (random_below(CONTROL, 3 * BLOCK_CYCLES)) @(posedge clk);
         end
@@ -769,6 +976,18 @@
     end
     compare_timing();
 
+    // Require every released stall to end in a drain that was checked, and the full buffer in this run
+    check(drains_closed + drains_cut == drains_opened,
+          $sformatf("%0d drains timed to the empty buffer and %0d cut by a reset, of %0d", drains_closed,
+                    drains_cut, drains_opened));
+    if (test_name == "narrow_stall") begin
+      check(drain_figure_done, "drain of the full output buffer timed");
+    end
+    if (test_name == "reset_min") begin
+      check(holds_full > 0, $sformatf("%0d of %0d output holds after a reset let %0d or more blocks out back to back",
+                                      holds_full, holds_started, FLUSH_BLOCKS));
+    end
+
     // Show that the packet cases whose outcome the block compare checks did occur
     $display("cycle %0d: %0d packets taken, %0d of them with earlier blocks in the engine, %0d edges with a packet waiting on s_axis_tready",
              cycle, packets_taken, packets_in_traffic, packet_wait_edges);
