--- a/rtl/tmu_back.v
+++ b/rtl/tmu_back.v
@@ -107,7 +107,9 @@ module tmu_back #(
 
     wire        loader_start;
     wire        close_request;
+    wire [7:0]  close_first;
     wire [7:0]  close_number;
+    wire        close_merged;
     wire        close_flushed;
     wire        record_written;
     wire        record_dropped;
@@ -185,7 +187,9 @@ module tmu_back #(
         .record_valid      (record_valid),
         .record_data       (record_data),
         .close_request     (close_request),
+        .close_first       (close_first),
         .close_number      (close_number),
+        .close_merged      (close_merged),
         .close_flushed     (close_flushed),
         .m_axis_def_tdata  (m_axis_def_tdata),
         .m_axis_def_tvalid (m_axis_def_tvalid),
@@ -232,7 +236,9 @@ module tmu_back #(
         .loader_start     (loader_start),
         .loader_busy      (loader_busy),
         .close_request    (close_request),
+        .close_first      (close_first),
         .close_number     (close_number),
+        .close_merged     (close_merged),
         .close_flushed    (close_flushed),
         .array_empty      (array_empty)
     );
--- a/rtl/tmu_pixel_control.v
+++ b/rtl/tmu_pixel_control.v
@@ -41,7 +41,9 @@ module tmu_pixel_control (
     output reg         loader_start,
     input  wire        loader_busy,
     output reg         close_request,
+    output reg  [7:0]  close_first,
     output reg  [7:0]  close_number,
+    output reg         close_merged,
     output reg         close_flushed,
     output reg         array_empty
 );
@@ -62,15 +64,36 @@ module tmu_pixel_control (
     // template access, which opens as soon as the mode is idle, so no mode
     // change may happen while either of them is busy. The loader is busy
     // within two clocks of a frame start, well inside the four quiet clocks.
+    // The condition is registered, and the queue acts in the clock after it,
+    // so that its wide fan-out starts from a flop beside it. Nothing can make
+    // the array busy again in that clock: the drain waits only for a closed
+    // frame, whose windows are all judged once the streams are empty, the next
+    // frame's first window is in row 7, and the loader and post-processing
+    // start only from this unit's own frame start or from windows.
     wire       quiet = ~in_flight & ~array_busy & ~pair_valid & ~normalizer_busy;
     reg  [2:0] quiet_count_q;
-    wire       drained = quiet & ~learn_post_busy & ~loader_busy & (quiet_count_q == 3'd4);
+    reg        drained;
+    wire       drained_now = quiet & ~learn_post_busy & ~loader_busy & (quiet_count_q == 3'd4);
 
-    // events waiting for the drain, in the order they came
+    // frames and closes waiting for the drain, in the order they came: a close
+    // of the open frame, the held frame and its close, the skipped frames, and
+    // the newest frame and its close
+    // A waiting frame that a later SOF ends moves to the held place when no
+    // other ended frame waits, and joins the skipped frames otherwise. Such a
+    // frame ends within 2,164 clocks of its SOF (post-processing up to 1,394
+    // clocks after the next SOF, one energy load, and five clocks after each
+    // drain), which is less than three lines, so it has no window. The held
+    // frame opens in its turn. The skipped ones never open, and the inspect frames among
+    // them share one end-of-frame record, sent when the newest frame opens.
     reg  sof_pending_q;
+    reg  held_valid_q;
+    reg  skip_valid_q;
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
@@ -78,16 +101,30 @@ module tmu_pixel_control (
 
     wire idle_request = taken_update & taken_idle & (~taken_idle_q | ~active_idle);
     wire close_event = cmd_flush | idle_request;
-    wire do_close = drained & close_pending_q & (~sof_pending_q | close_first_q);
-    wire do_frame = drained & sof_pending_q & ~do_close;
+    wire do_close = drained & close_pending_q;
+    wire do_frame = drained & sof_pending_q & ~close_pending_q;
+    wire open_newest = do_frame & ~held_valid_q;
     wire action = do_close | do_frame;
 
+    // the queue after this clock's action, then with this clock's SOF, which
+    // comes ahead of a close in the same clock, as in the front
+    wire held_left = held_valid_q & ~do_frame;
+    wire skip_left = skip_valid_q & ~open_newest;
+    wire newest_left = sof_pending_q & ~open_newest;
+    wire move_held = sof & newest_left & ~held_left & ~skip_left;
+    wire move_skip = sof & newest_left & (held_left | skip_left);
+    wire newest_now = newest_left | sof;
+    wire close_here = close_frame & ~newest_now;
+    wire close_newest = close_frame & newest_now;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             quiet_count_q <= 3'd0;
+            drained <= 1'b0;
             array_empty <= 1'b1;
         end else begin
             array_empty <= quiet;
+            drained <= drained_now & ~action;
             if (~quiet | action) begin
                 quiet_count_q <= 3'd0;
             end else if (quiet_count_q != 3'd4) begin
@@ -99,9 +136,14 @@ module tmu_pixel_control (
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sof_pending_q <= 1'b0;
+            held_valid_q <= 1'b0;
+            skip_valid_q <= 1'b0;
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
@@ -112,27 +154,40 @@ module tmu_pixel_control (
                 taken_idle_q <= taken_idle;
             end
 
+            sof_pending_q <= newest_now;
+            held_valid_q <= held_left | move_held;
+            skip_valid_q <= skip_left | move_skip;
+
+            // the close of the frame that opens moves to the open frame
             if (do_close) begin
-                close_pending_q <= 1'b0;
-                idle_pending_q <= 1'b0;
-            end
-            if (do_frame) begin
-                sof_pending_q <= 1'b0;
+                close_pending_q <= close_here;
+                idle_pending_q <= close_here & close_idle_q;
+            end else if (do_frame & held_valid_q) begin
+                close_pending_q <= close_after_q;
+                idle_pending_q <= idle_after_q;
+            end else if (open_newest) begin
+                close_pending_q <= close_last_q | close_here;
+                idle_pending_q <= idle_last_q | (close_here & close_idle_q);
+            end else begin
+                close_pending_q <= close_pending_q | close_here;
+                idle_pending_q <= idle_pending_q | (close_here & close_idle_q);
             end
 
-            if (sof) begin
-                sof_pending_q <= 1'b1;
+            // the newest frame's close goes with it to the held place
+            if (move_held) begin
+                close_after_q <= close_last_q;
+                idle_after_q <= idle_last_q;
+            end else if (do_frame & held_valid_q) begin
+                close_after_q <= 1'b0;
+                idle_after_q <= 1'b0;
             end
 
-            // queued as the front closes, behind an sof beat of an earlier clock
-            if (close_frame) begin
-                close_pending_q <= 1'b1;
-                if (~close_pending_q | do_close) begin
-                    close_first_q <= ~sof & (~sof_pending_q | do_frame);
-                end
-            end
-            if (close_idle_q) begin
-                idle_pending_q <= 1'b1;
+            if (sof | open_newest) begin
+                close_last_q <= close_newest;
+                idle_last_q <= close_newest & close_idle_q;
+            end else begin
+                close_last_q <= close_last_q | close_newest;
+                idle_last_q <= idle_last_q | (close_newest & close_idle_q);
             end
         end
     end
@@ -140,13 +195,28 @@ module tmu_pixel_control (
     // the set taken at the SOF beat is the frame's own
     // A set taken during the drain waits for the next frame, so every pixel of
     // a frame is judged with one overlap and the registers never name a set
-    // that a frame only partly used.
+    // that a frame only partly used. The set of the last SOF beat is in next_*,
+    // and the newest waiting frame's mode, recipe, overlap, arm and number are
+    // copied to newest_* with its registered SOF, so that the queue moves in
+    // one clock. A frame that opens while a later SOF waits has no window, so
+    // the active threshold and contrast, which only judge windows, are taken
+    // from next_*.
     reg  [1:0]  next_mode_q;
     reg  [2:0]  next_recipe_q;
     reg         next_overlap_q;
     reg  [7:0]  next_threshold_q;
     reg  [27:0] next_contrast_q;
     reg  [13:0] next_arm_q;
+    reg  [1:0]  newest_mode_q;
+    reg  [2:0]  newest_recipe_q;
+    reg         newest_overlap_q;
+    reg  [13:0] newest_arm_q;
+    reg  [7:0]  newest_frame_q;
+    reg  [1:0]  held_mode_q;
+    reg  [2:0]  held_recipe_q;
+    reg         held_overlap_q;
+    reg  [13:0] held_arm_q;
+    reg  [7:0]  held_frame_q;
     reg         settings_valid_q;
     reg         access_valid_q;
 
@@ -168,6 +238,99 @@ module tmu_pixel_control (
         end
     end
 
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            newest_mode_q <= MODE_IDLE;
+            newest_recipe_q <= 3'd0;
+            newest_overlap_q <= 1'b1;
+            newest_arm_q <= 14'd0;
+            newest_frame_q <= 8'd0;
+        end else if (sof) begin
+            newest_mode_q <= next_mode_q;
+            newest_recipe_q <= next_recipe_q;
+            newest_overlap_q <= next_overlap_q;
+            newest_arm_q <= next_arm_q;
+            newest_frame_q <= frame;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held_mode_q <= MODE_IDLE;
+            held_recipe_q <= 3'd0;
+            held_overlap_q <= 1'b1;
+            held_arm_q <= 14'd0;
+            held_frame_q <= 8'd0;
+        end else if (move_held) begin
+            held_mode_q <= newest_mode_q;
+            held_recipe_q <= newest_recipe_q;
+            held_overlap_q <= newest_overlap_q;
+            held_arm_q <= newest_arm_q;
+            held_frame_q <= newest_frame_q;
+        end
+    end
+
+    // the shared record of the skipped frames: the first and last inspect
+    // frame, whether there are several, and whether a flush or idle closed one
+    // A frame that joins them is taken in the next clock, which keeps the
+    // drain's condition off these registers' paths. It is always taken before
+    // the record is sent, which follows an action and so never a join in the
+    // same clock, and the request counts a join still to be taken.
+    wire        newest_inspect = (newest_mode_q == MODE_INSPECT);
+    reg         join_q;
+    reg         join_first_q;
+    reg         join_inspect_q;
+    reg         join_flushed_q;
+    reg  [7:0]  join_frame_q;
+    reg         skip_inspect_q;
+    reg         skip_merged_q;
+    reg         skip_flushed_q;
+    reg  [7:0]  skip_first_q;
+    reg  [7:0]  skip_last_q;
+    reg         skip_record_q;
+
+    wire        join_start = join_q & join_first_q;
+    wire        join_add = join_q & ~join_first_q & join_inspect_q;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            join_q <= 1'b0;
+            join_first_q <= 1'b0;
+            join_inspect_q <= 1'b0;
+            join_flushed_q <= 1'b0;
+            join_frame_q <= 8'd0;
+            skip_inspect_q <= 1'b0;
+            skip_merged_q <= 1'b0;
+            skip_flushed_q <= 1'b0;
+            skip_first_q <= 8'd0;
+            skip_last_q <= 8'd0;
+            skip_record_q <= 1'b0;
+        end else begin
+            join_q <= move_skip;
+            join_first_q <= ~skip_left;
+            join_inspect_q <= newest_inspect;
+            join_flushed_q <= close_last_q;
+            join_frame_q <= newest_frame_q;
+            skip_record_q <= open_newest & skip_valid_q & (skip_inspect_q | (join_q & join_inspect_q));
+            if (join_start) begin
+                skip_inspect_q <= join_inspect_q;
+                skip_merged_q <= 1'b0;
+                skip_flushed_q <= join_inspect_q & join_flushed_q;
+                skip_first_q <= join_frame_q;
+            end else if (join_add) begin
+                skip_inspect_q <= 1'b1;
+                skip_merged_q <= skip_inspect_q;
+                skip_flushed_q <= skip_flushed_q | join_flushed_q;
+                if (~skip_inspect_q) begin
+                    skip_first_q <= join_frame_q;
+                end
+            end
+            if (join_q & join_inspect_q) begin
+                skip_last_q <= join_frame_q;
+            end
+        end
+    end
+
     // After a pixel reset no frame starts before the resent set is taken. The
     // pixel-side access keeps a copy of its own, so that each flop stands beside
     // its readers: the pixel input in the west and the access in the south-east.
@@ -185,7 +348,13 @@ module tmu_pixel_control (
     assign set_taken = access_valid_q;
     assign frame_overlap = sof_beat ? taken_overlap : next_overlap_q;
 
-    wire next_idle = (next_mode_q != MODE_INSPECT) & (next_mode_q != MODE_LEARN);
+    // the frame that opens: the held one while there is one, else the newest
+    wire [1:0]  open_mode = held_valid_q ? held_mode_q : newest_mode_q;
+    wire [2:0]  open_recipe = held_valid_q ? held_recipe_q : newest_recipe_q;
+    wire        open_overlap = held_valid_q ? held_overlap_q : newest_overlap_q;
+    wire [13:0] open_arm = held_valid_q ? held_arm_q : newest_arm_q;
+    wire [7:0]  open_frame = held_valid_q ? held_frame_q : newest_frame_q;
+    wire        open_idle = (open_mode != MODE_INSPECT) & (open_mode != MODE_LEARN);
 
     // active set, frames and end-of-frame requests
     always @(posedge clk or negedge rst_n) begin
@@ -199,7 +368,9 @@ module tmu_pixel_control (
             frame_start <= 1'b0;
             loader_start <= 1'b0;
             close_request <= 1'b0;
+            close_first <= 8'd0;
             close_number <= 8'd0;
+            close_merged <= 1'b0;
             close_flushed <= 1'b0;
             frame_open_q <= 1'b0;
             frame_number_q <= 8'd0;
@@ -208,10 +379,22 @@ module tmu_pixel_control (
             loader_start <= 1'b0;
             close_request <= 1'b0;
 
+            // The record's fields count only with close_request, so they load
+            // in every clock, which keeps the drain off their paths. At an
+            // action bit 2 is the pending close: a close acts only with one
+            // pending, a frame only without.
+            close_first <= skip_record_q ? skip_first_q : frame_number_q;
+            close_number <= skip_record_q ? skip_last_q : frame_number_q;
+            close_merged <= skip_record_q & skip_merged_q;
+            close_flushed <= skip_record_q ? skip_flushed_q : close_pending_q;
+
+            // the skipped frames' record follows the record of the frame before them
+            if (skip_record_q) begin
+                close_request <= 1'b1;
+            end
+
             if (do_close) begin
                 close_request <= frame_open_q;
-                close_number <= frame_number_q;
-                close_flushed <= 1'b1;
                 frame_open_q <= 1'b0;
                 if (idle_pending_q) begin
                     active_mode <= MODE_IDLE;
@@ -220,23 +403,24 @@ module tmu_pixel_control (
 
             if (do_frame) begin
                 close_request <= frame_open_q;
-                close_number <= frame_number_q;
-                close_flushed <= 1'b0;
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
 
--- a/rtl/tmu_reporter.v
+++ b/rtl/tmu_reporter.v
@@ -9,7 +9,9 @@ module tmu_reporter (
 
     // end of frame from pixel control
     input  wire        close_request,
+    input  wire [7:0]  close_first,
     input  wire [7:0]  close_number,
+    input  wire        close_merged,
     input  wire        close_flushed,
 
     // defect stream
@@ -44,7 +46,9 @@ module tmu_reporter (
     reg  [15:0] frame_written_q;
     reg  [15:0] frame_dropped_q;
     reg         close_pending_q;
+    reg  [7:0]  close_first_q;
     reg  [7:0]  close_number_q;
+    reg         close_merged_q;
     reg         close_flushed_q;
 
     // a window record needs two free entries, so that one always stays for
@@ -52,12 +56,14 @@ module tmu_reporter (
     wire        record_space = (occupancy <= 5'd14);
     wire        record_write = record_valid & record_space;
     wire        close_now = (close_request | close_pending_q) & ~record_valid;
+    wire [7:0]  close_first_now = close_request ? close_first : close_first_q;
     wire [7:0]  close_number_now = close_request ? close_number : close_number_q;
+    wire        close_merged_now = close_request ? close_merged : close_merged_q;
     wire        close_flushed_now = close_request ? close_flushed : close_flushed_q;
     wire        close_merge = close_now & (occupancy == 5'd16);
     wire        close_write = close_now & ~close_merge;
 
-    wire [63:0] end_record = {close_number_now, frame_written_q, frame_dropped_q, 9'd0, close_number_now, 4'd0, close_flushed_now, 1'b0, 1'b1};
+    wire [63:0] end_record = {close_first_now, frame_written_q, frame_dropped_q, 9'd0, close_number_now, 4'd0, close_flushed_now, close_merged_now, 1'b1};
 
     // merging into the newest entry, which is then an unsent end record
     wire [64:0] merge_old = queue_word[newest];
@@ -159,7 +165,9 @@ module tmu_reporter (
             frame_written_q <= 16'd0;
             frame_dropped_q <= 16'd0;
             close_pending_q <= 1'b0;
+            close_first_q <= 8'd0;
             close_number_q <= 8'd0;
+            close_merged_q <= 1'b0;
             close_flushed_q <= 1'b0;
             ev_overflow <= 1'b0;
             ev_eof <= 1'b0;
@@ -179,7 +187,9 @@ module tmu_reporter (
                 end
                 if (close_request) begin
                     close_pending_q <= 1'b1;
+                    close_first_q <= close_first;
                     close_number_q <= close_number;
+                    close_merged_q <= close_merged;
                     close_flushed_q <= close_flushed;
                 end
             end
