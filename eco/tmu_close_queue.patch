--- a/rtl/tmu_pixel_control.v
+++ b/rtl/tmu_pixel_control.v
@@ -71,6 +71,8 @@ module tmu_pixel_control (
     reg  close_pending_q;
     reg  idle_pending_q;
     reg  close_first_q;
+    reg  close_after_q;
+    reg  idle_after_q;
     reg  close_idle_q;
     reg  taken_idle_q;
     reg  frame_open_q;
@@ -81,6 +83,8 @@ module tmu_pixel_control (
     wire do_close = drained & close_pending_q & (~sof_pending_q | close_first_q);
     wire do_frame = drained & sof_pending_q & ~do_close;
     wire action = do_close | do_frame;
+    // a close behind the pending SOF while the close ahead of it still waits
+    wire close_behind = close_pending_q & close_first_q & ~do_close & (sof_pending_q | sof);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -102,6 +106,8 @@ module tmu_pixel_control (
             close_pending_q <= 1'b0;
             idle_pending_q <= 1'b0;
             close_first_q <= 1'b0;
+            close_after_q <= 1'b0;
+            idle_after_q <= 1'b0;
             close_idle_q <= 1'b0;
             taken_idle_q <= 1'b1;
             close_frame <= 1'b0;
@@ -125,14 +131,30 @@ module tmu_pixel_control (
             end
 
             // queued as the front closes, behind an sof beat of an earlier clock
-            if (close_frame) begin
+            // A close that comes after the pending SOF while the close ahead of
+            // that SOF still waits is kept apart, and closes the new frame.
+            if (close_frame & close_behind) begin
+                close_after_q <= 1'b1;
+                if (close_idle_q) begin
+                    idle_after_q <= 1'b1;
+                end
+            end else if (close_frame) begin
                 close_pending_q <= 1'b1;
                 if (~close_pending_q | do_close) begin
                     close_first_q <= ~sof & (~sof_pending_q | do_frame);
                 end
+                if (close_idle_q) begin
+                    idle_pending_q <= 1'b1;
+                end
             end
-            if (close_idle_q) begin
-                idle_pending_q <= 1'b1;
+            if (do_frame & close_after_q) begin
+                close_pending_q <= 1'b1;
+                close_first_q <= 1'b1;
+                if (idle_after_q) begin
+                    idle_pending_q <= 1'b1;
+                end
+                close_after_q <= 1'b0;
+                idle_after_q <= 1'b0;
             end
         end
     end
