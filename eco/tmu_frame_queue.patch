--- a/rtl/tmu_pixel_control.v
+++ b/rtl/tmu_pixel_control.v
@@ -66,11 +66,24 @@ module tmu_pixel_control (
     reg  [2:0] quiet_count_q;
     wire       drained = quiet & ~learn_post_busy & ~loader_busy & (quiet_count_q == 3'd4);
 
-    // events waiting for the drain, in the order they came
+    // events waiting for the drain, in the order they came: a close of the
+    // open frame, the first SOF, a close of its frame, the second SOF and a
+    // close of the second SOF's frame
+    // With whole lines two SOFs are at least 1,024 clocks apart. Learn
+    // post-processing (1,321 clocks, after windows that end up to 73 clocks
+    // after the SOF) can hold a first SOF until a second one comes, and each
+    // later frame opens within an energy load (at most 760 clocks) and four
+    // quiet clocks of the one before, less than a line, so no more than two
+    // SOFs wait at once. A third SOF while two wait takes the place of the
+    // second.
     reg  sof_pending_q;
+    reg  sof_second_q;
     reg  close_pending_q;
     reg  idle_pending_q;
-    reg  close_first_q;
+    reg  close_after_q;
+    reg  idle_after_q;
+    reg  close_last_q;
+    reg  idle_last_q;
     reg  close_idle_q;
     reg  taken_idle_q;
     reg  frame_open_q;
@@ -78,10 +91,20 @@ module tmu_pixel_control (
 
     wire idle_request = taken_update & taken_idle & (~taken_idle_q | ~active_idle);
     wire close_event = cmd_flush | idle_request;
-    wire do_close = drained & close_pending_q & (~sof_pending_q | close_first_q);
-    wire do_frame = drained & sof_pending_q & ~do_close;
+    wire do_close = drained & close_pending_q;
+    wire do_frame = drained & sof_pending_q & ~close_pending_q;
     wire action = do_close | do_frame;
 
+    // the queue after this clock's action, then with this clock's SOF, which
+    // comes ahead of a close in the same clock, as in the front
+    wire first_left = do_frame ? sof_second_q : sof_pending_q;
+    wire second_left = ~do_frame & sof_second_q;
+    wire first_now = first_left | sof;
+    wire second_now = second_left | (sof & first_left);
+    wire close_here = close_frame & ~first_now;
+    wire close_after_first = close_frame & first_now & ~second_now;
+    wire close_after_second = close_frame & second_now;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             quiet_count_q <= 3'd0;
@@ -99,9 +122,13 @@ module tmu_pixel_control (
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sof_pending_q <= 1'b0;
+            sof_second_q <= 1'b0;
             close_pending_q <= 1'b0;
             idle_pending_q <= 1'b0;
-            close_first_q <= 1'b0;
+            close_after_q <= 1'b0;
+            idle_after_q <= 1'b0;
+            close_last_q <= 1'b0;
+            idle_last_q <= 1'b0;
             close_idle_q <= 1'b0;
             taken_idle_q <= 1'b1;
             close_frame <= 1'b0;
@@ -112,27 +139,30 @@ module tmu_pixel_control (
                 taken_idle_q <= taken_idle;
             end
 
+            sof_pending_q <= first_now;
+            sof_second_q <= second_now;
+
+            // the closes move up one place when the first SOF's frame opens
             if (do_close) begin
-                close_pending_q <= 1'b0;
-                idle_pending_q <= 1'b0;
+                close_pending_q <= close_here;
+                idle_pending_q <= close_here & close_idle_q;
+            end else if (do_frame) begin
+                close_pending_q <= close_after_q | close_here;
+                idle_pending_q <= idle_after_q | (close_here & close_idle_q);
+            end else begin
+                close_pending_q <= close_pending_q | close_here;
+                idle_pending_q <= idle_pending_q | (close_here & close_idle_q);
             end
             if (do_frame) begin
-                sof_pending_q <= 1'b0;
-            end
-
-            if (sof) begin
-                sof_pending_q <= 1'b1;
-            end
-
-            // queued as the front closes, behind an sof beat of an earlier clock
-            if (close_frame) begin
-                close_pending_q <= 1'b1;
-                if (~close_pending_q | do_close) begin
-                    close_first_q <= ~sof & (~sof_pending_q | do_frame);
-                end
-            end
-            if (close_idle_q) begin
-                idle_pending_q <= 1'b1;
+                close_after_q <= close_last_q | close_after_first;
+                idle_after_q <= idle_last_q | (close_after_first & close_idle_q);
+                close_last_q <= close_after_second;
+                idle_last_q <= close_after_second & close_idle_q;
+            end else begin
+                close_after_q <= close_after_q | close_after_first;
+                idle_after_q <= idle_after_q | (close_after_first & close_idle_q);
+                close_last_q <= close_last_q | close_after_second;
+                idle_last_q <= idle_last_q | (close_after_second & close_idle_q);
             end
         end
     end
@@ -140,13 +170,22 @@ module tmu_pixel_control (
     // the set taken at the SOF beat is the frame's own
     // A set taken during the drain waits for the next frame, so every pixel of
     // a frame is judged with one overlap and the registers never name a set
-    // that a frame only partly used.
+    // that a frame only partly used. The newest SOF's set is in next_*; at the
+    // beat of a second SOF the first one's mode, recipe, overlap, arm and frame
+    // number move to held_*. A frame that waits behind a second SOF has less
+    // than two lines and so no window: the threshold and contrast, which only
+    // judge windows, are the newest set's.
     reg  [1:0]  next_mode_q;
     reg  [2:0]  next_recipe_q;
     reg         next_overlap_q;
     reg  [7:0]  next_threshold_q;
     reg  [27:0] next_contrast_q;
     reg  [13:0] next_arm_q;
+    reg  [1:0]  held_mode_q;
+    reg  [2:0]  held_recipe_q;
+    reg         held_overlap_q;
+    reg  [13:0] held_arm_q;
+    reg  [7:0]  held_frame_q;
     reg         settings_valid_q;
     reg         access_valid_q;
 
@@ -168,6 +207,22 @@ module tmu_pixel_control (
         end
     end
 
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held_mode_q <= MODE_IDLE;
+            held_recipe_q <= 3'd0;
+            held_overlap_q <= 1'b1;
+            held_arm_q <= 14'd0;
+            held_frame_q <= 8'd0;
+        end else if (sof_beat & sof_pending_q & ~do_frame & ~sof_second_q) begin
+            held_mode_q <= next_mode_q;
+            held_recipe_q <= next_recipe_q;
+            held_overlap_q <= next_overlap_q;
+            held_arm_q <= next_arm_q;
+            held_frame_q <= frame;
+        end
+    end
+
     // After a pixel reset no frame starts before the resent set is taken. The
     // pixel-side access keeps a copy of its own, so that each flop stands beside
     // its readers: the pixel input in the west and the access in the south-east.
@@ -185,7 +240,15 @@ module tmu_pixel_control (
     assign set_taken = access_valid_q;
     assign frame_overlap = sof_beat ? taken_overlap : next_overlap_q;
 
-    wire next_idle = (next_mode_q != MODE_INSPECT) & (next_mode_q != MODE_LEARN);
+    // the frame that opens: the held one while a second SOF waits behind it
+    // (from the clock of that SOF on), else the newest
+    wire        use_held = sof_second_q | (sof & sof_pending_q);
+    wire [1:0]  open_mode = use_held ? held_mode_q : next_mode_q;
+    wire [2:0]  open_recipe = use_held ? held_recipe_q : next_recipe_q;
+    wire        open_overlap = use_held ? held_overlap_q : next_overlap_q;
+    wire [13:0] open_arm = use_held ? held_arm_q : next_arm_q;
+    wire [7:0]  open_frame = use_held ? held_frame_q : frame;
+    wire        open_idle = (open_mode != MODE_INSPECT) & (open_mode != MODE_LEARN);
 
     // active set, frames and end-of-frame requests
     always @(posedge clk or negedge rst_n) begin
@@ -222,21 +285,24 @@ module tmu_pixel_control (
                 close_request <= frame_open_q;
                 close_number <= frame_number_q;
                 close_flushed <= 1'b0;
-                active_mode <= next_idle ? MODE_IDLE : next_mode_q;
-                active_recipe <= next_recipe_q;
-                active_overlap <= next_overlap_q;
+                active_mode <= open_idle ? MODE_IDLE : open_mode;
+                active_recipe <= open_recipe;
+                active_overlap <= open_overlap;
                 active_threshold <= next_threshold_q;
                 active_contrast <= next_contrast_q;
-                active_arm <= next_arm_q;
+                active_arm <= open_arm;
                 frame_start <= 1'b1;
-                frame_open_q <= (next_mode_q == MODE_INSPECT);
-                frame_number_q <= frame;
-                loader_start <= (next_mode_q == MODE_INSPECT);
+                frame_open_q <= (open_mode == MODE_INSPECT);
+                frame_number_q <= open_frame;
+                loader_start <= (open_mode == MODE_INSPECT);
             end
         end
     end
 
-    // an idle request stops issue at once, the lanes wait for the loader
+    // an idle close of the open frame stops issue, the lanes wait for the loader
+    // An idle taken behind a waiting SOF is left to the front, whose close has
+    // stopped issue for that frame, and no later frame reaches its first window
+    // row before the waiting frames have opened.
     assign issue_enable = ~active_idle & ~idle_pending_q;
     assign lanes_enable = (active_mode == MODE_INSPECT) & ~loader_busy & ~loader_start;
 
