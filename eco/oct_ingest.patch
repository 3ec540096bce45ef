--- a/rtl/oct_ingest.sv
+++ b/rtl/oct_ingest.sv
@@ -468,12 +468,24 @@
   assign ready_idle = room_idle & (~at_boundary | (config_open & (descriptors_kept != 3'd4)));
   assign ready_accept = room_accept & (~key_last | (config_open & (descriptors_kept + {2'd0, at_boundary} != 3'd4)));
 
+  // Beats past the 512th (index 512 on) take no ring word, and only the last of them a queue place, so the port
+  // takes them whatever the ring and the queue hold. beat_count is the index that follows the last checked beat,
+  // held at 512 once past. Without a transfer the next beat follows the one in check (index beat_count, or 0 for
+  // a first beat), or with none in check has index beat_count. With a transfer it follows the beat taken now,
+  // one index further on, unless that beat has key_last.
+  logic past_idle;
+  logic past_accept;
+
+  assign past_idle = ~at_boundary & (beat_valid ? (~beat_first & (beat_count[9] | (&beat_count[8:0]))) : beat_count[9]);
+  assign past_accept = ~at_boundary & ~key_last
+    & (beat_valid ? (~beat_first & (beat_count[9] | (&beat_count[8:1]))) : (beat_count[9] | (&beat_count[8:0])));
+
   always_ff @(posedge clock) begin
     if (reset) begin
       key_ready <= 1'b0;
       at_boundary <= 1'b1;
     end else begin
-      key_ready <= accept ? ready_accept : ready_idle;
+      key_ready <= accept ? (ready_accept | past_accept) : (ready_idle | past_idle);
       at_boundary <= at_boundary_next;
     end
   end
