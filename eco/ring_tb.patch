--- a/tb/unit/ring_tb.sv
+++ b/tb/unit/ring_tb.sv
@@ -157,7 +157,6 @@
   int     descriptors_used = 0;
   bit     at_boundary = 1;
   int     holder [4];           // brick that holds each descriptor, -1 when free
-  int     give_back = 0;        // the beat in the check stage is past the 512th
   bit     ready_expected = 0;
   bit     ready_release = 0;
   bit     ready_late = 0;
@@ -171,13 +170,14 @@
   int     accepted_places = 0;
   int     observed_departures = 0;
   int     next_brick = 0;       // brick number of the next first beat
-  int     beat_index = 0;
+  int     beat_index = 0;       // index of the next beat in its brick
   int     taken_brick = -1;     // the last beat taken
   int     taken_index = -1;
   int     taken_cycle = 0;
 
   // BUILDER MODEL
-  // policy 0 holds, 1 reads at random, 2 pairs whenever it can, 3 single words only, 4 reads now and then.
+  // policy 0 holds, 1 reads at random, 2 pairs whenever it can, 3 single words only, 4 reads now and then,
+  // 5 reads the brick that it holds one word a cycle and then keeps it unreleased.
   int     builder_policy = 1;
   int     offer_next = 0;
   int     reading = -1;
@@ -228,7 +228,7 @@
     released_words = 0;
     descriptors_used = 0;
     at_boundary = 1;
-    give_back = 0;
+    beat_index = 0;
     ready_expected = 0;
     command_read = 0;
     command_release = 0;
@@ -421,11 +421,6 @@
       release_count++;
     end
 
-    // CHECK STAGE
-    // A beat past the 512th gives back the word that its acceptance counted.
-    taken -= give_back;
-    give_back = 0;
-
     // ACCEPTANCE
     accepted = key_valid && key_ready === 1'b1;
     if (accepted) begin
@@ -446,9 +441,9 @@
         brick_mode_of[beat.brick] = config_mode;
         next_brick++;
       end
-      taken++;
       if (beat.index < 512) begin
         place_t place;
+        taken++;
         place.ring = ring_next;
         place.discard = 0;
         place.brick = beat.brick;
@@ -460,7 +455,6 @@
         word_data[longint'(beat.brick) * 512 + beat.index] = beat.data;
         ring_next = (ring_next + 1) % 1024;
       end else begin
-        give_back = 1;
         if (beat.last) begin
           place_t place;
           place.ring = -1;
@@ -476,6 +470,7 @@
       if (beat.last)
         brick_bad[beat.brick] = brick_key_bad[beat.brick] || brick_mode_of[beat.brick] == 3;
       at_boundary = beat.last;
+      beat_index = beat.last ? 0 : beat.index + 1;
       if (beat.index == 0 && brick_base[beat.brick] + brick_words[beat.brick] > 1024)
         straddling++;
     end
@@ -497,11 +492,12 @@
       queue_worst = accepted_places - observed_departures;
 
     // NEXT KEY READY
-    ready_expected = places.size() <= 2 && 1024 - taken >= 1 &&
+    // A beat past the 512th of its brick takes no ring word, so the ring term leaves it out.
+    ready_expected = places.size() <= 2 && (beat_index >= 512 || 1024 - taken >= 1) &&
                      (!at_boundary || (descriptors_used < 4 && config_valid && config_enable));
-    ready_release = places.size() <= 2 && 1024 - taken - unreleased_read >= 1 &&
+    ready_release = places.size() <= 2 && (beat_index >= 512 || 1024 - taken - unreleased_read >= 1) &&
                     (!at_boundary || (descriptors_used < 4 && config_valid && config_enable));
-    ready_late = places.size() <= 2 && 1024 - taken - unreleased_read - released_words >= 1 &&
+    ready_late = places.size() <= 2 && (beat_index >= 512 || 1024 - taken - unreleased_read - released_words >= 1) &&
                  (!at_boundary || (descriptors_used < 4 && config_valid && config_enable));
     released_words = 0;
     if (!ready_expected && !at_boundary && 1024 - taken < 1)
@@ -596,6 +592,16 @@
     if (builder_policy == 4 && pick(0, 99) < 70)
       return;
     total = brick_beats[reading] < 512 ? brick_beats[reading] : 512;
+    if (builder_policy == 5) begin
+      if (read_word < total && word_state[(brick_base[reading] + read_word) % 1024] == 1 &&
+          word_owner[(brick_base[reading] + read_word) % 1024] == longint'(reading) * 512 + read_word) begin
+        command_read = 1;
+        command_brick = reading;
+        command_word = read_word;
+        read_word++;
+      end
+      return;
+    end
     if (brick_complete[reading] && brick_bad[reading] && pick(0, 99) < 20) begin
       command_brick = reading;
       command_release = 1;
@@ -647,9 +653,10 @@
   end
 
   int valid_percent = 80;
+  bit valid_gaps = 0;    // drops key_valid now and then inside a brick
 
   always @(negedge clock) begin
-    if (send_queue.size() > 0 && (key_valid || pick(0, 99) < valid_percent)) begin
+    if (send_queue.size() > 0 && (key_valid ? !(valid_gaps && pick(0, 99) < 30) : pick(0, 99) < valid_percent)) begin
       key_valid <= 1'b1;
       key_data <= send_queue[0].data;
       key_last <= send_queue[0].last;
@@ -899,6 +906,110 @@
     named_result("Z13, four bricks in flight across the wrap:", start);
   endtask
 
+  // NAMED TEST Z4
+  // A one-beat brick, a 2,048-key brick and an over-long brick with the builder held fill the ring at the long
+  // brick's 512th beat when the one-beat brick's word was read first, or at its 511th when that word is read only
+  // then. The beats from the 513th take no word, so they must pass the full ring up to key_last, and the next
+  // brick must wait for a word.
+  task automatic over_long_full_ring(input bit read_first, input bit gaps, input int beats);
+    int start;
+    int first;
+    int guard;
+    int index;
+    int cycles;
+    int low_beat;
+    int low_cycle;
+    string variant;
+    start = failures;
+    variant = $sformatf("%0d beats, ring full at beat %0d, key_valid %s", beats, read_first ? 512 : 511,
+                        string'(gaps ? "with gaps" : "held high"));
+    wait_idle();
+    builder_policy = read_first ? 5 : 0;
+    valid_percent = 100;
+    first = brick_beats.size();
+    queue_brick(1, 0);
+    queue_brick(512, 0);
+    queue_brick(beats, 0);
+    queue_brick(pick(1, 12), 0);
+
+    // Beat 512 waits
+    if (!read_first) begin
+      guard = 0;
+      while (taken < 1024 && guard < 2000) begin
+        @(negedge clock);
+        guard++;
+      end
+      repeat (20) @(negedge clock);
+      if (taken != 1024 || send_queue.size() == 0 || send_queue[0].brick != first + 2 || send_queue[0].index != 511)
+        fail($sformatf("Z4: %0d words taken, next beat brick %0d beat %0d, expected the full ring with beat 512 of brick %0d waiting",
+                       taken, send_queue.size() > 0 ? send_queue[0].brick : -1, send_queue.size() > 0 ? send_queue[0].index + 1 : 0,
+                       first + 2));
+      builder_policy = 5;
+    end
+
+    // Beat 512 taken
+    guard = 0;
+    while (!(send_queue.size() > 0 && send_queue[0].brick == first + 2 && send_queue[0].index == 512) && guard < 2000) begin
+      @(negedge clock);
+      guard++;
+    end
+    if (guard >= 2000 || taken != 1024 || brick_read[first] != 1 || brick_read[first + 1] != 0)
+      fail($sformatf("Z4: beat 512 not taken into the last free word (%0d words taken, %0d and %0d words read)", taken,
+                     brick_read[first], brick_read[first + 1]));
+
+    // Beats past the 512th
+    valid_gaps = gaps;
+    index = 512;
+    cycles = 0;
+    low_beat = 0;
+    low_cycle = 0;
+    while (index < beats && cycles < 1000) begin
+      @(posedge clock);
+      cycles++;
+      if (key_ready !== 1'b1) begin
+        if (low_beat == 0) begin
+          low_beat = index + 1;
+          low_cycle = cycle;
+        end
+      end else if (key_valid === 1'b1)
+        index++;
+      else if (!gaps)
+        fail($sformatf("Z4: key_valid low at beat %0d", index + 1));
+    end
+    valid_gaps = 0;
+    if (low_beat != 0) begin
+      failures++;
+      $display("Z4 FAIL: key_ready low at beat %0d of the %0d-beat brick in cycle %0d (%s, builder reading nothing, %0d of beats 513 to %0d taken in %0d cycles)",
+               low_beat, beats, low_cycle, variant, index - 512, beats, cycles);
+    end else if (!gaps && cycles != beats - 512)
+      fail($sformatf("Z4: beats 513 to %0d took %0d cycles, expected %0d", beats, cycles, beats - 512));
+    if (taken != 1024 || brick_read[first + 1] != 0)
+      fail($sformatf("Z4: %0d words taken and %0d read after the last beat, expected the ring still full", taken, brick_read[first + 1]));
+
+    // Next brick waits
+    if (index == beats) begin
+      repeat (20) @(negedge clock);
+      if (send_queue.size() != brick_beats[first + 3] || key_ready !== 1'b0)
+        fail($sformatf("Z4: %0d beats of the next brick taken, key_ready %0b, with the ring full", brick_beats[first + 3] - send_queue.size(),
+                       key_ready));
+    end
+
+    builder_policy = 2;
+    valid_percent = 80;
+    wait_idle();
+    if (!brick_bad[first + 2] || brick_bad[first] || brick_bad[first + 1])
+      fail($sformatf("Z4: bricks marked bad %0b %0b %0b, expected only the over-long brick", brick_bad[first], brick_bad[first + 1],
+                     brick_bad[first + 2]));
+    for (int n = 1; n < 4; n++)
+      if (brick_base[first + n] != (brick_base[first + n - 1] + (n == 1 ? 1 : 512)) % 1024)
+        fail($sformatf("Z4: brick %0d at ring word %0d, expected %0d", n, brick_base[first + n],
+                       (brick_base[first + n - 1] + (n == 1 ? 1 : 512)) % 1024));
+    for (int n = first; n < first + 4; n++)
+      if (!brick_released[n])
+        fail($sformatf("Z4: brick %0d never released", n));
+    named_result($sformatf("Z4, beats past the 512th of an over-long brick, %s:", variant), start);
+  endtask
+
   // NAMED TEST Z19
   // The discarded last place of a 513-beat brick must leave with word 511 in a cycle whose read lets only that
   // word pass (d = 3). The builder meets this only at some lags behind the port, so it starts after a sweep of
@@ -1096,6 +1207,11 @@
     builder_policy = 1;
     wait_idle();
     config_mode = 2'd0;
+    over_long_full_ring(1, 0, 600);
+    over_long_full_ring(0, 0, 600);
+    over_long_full_ring(1, 1, 600);
+    over_long_full_ring(0, 1, 600);
+    over_long_full_ring(1, 0, 513);
 
     // COVERAGE
     $display("FIGURE ring_beats_accepted %0d", accepted_beats);
