--- a/rtl/tmu_learn.v
+++ b/rtl/tmu_learn.v
@@ -69,7 +69,22 @@
     end
 
     wire learn_mode = (active_mode == 2'd2);
-    wire abort = cmd_learn | (~learn_mode & (phase_q != FINISHED));
+    wire in_post = (phase_q == POST);
+
+    // A learn arm taken during post-processing waits until post-processing
+    // has finished, so that every captured slot is written whole.
+    reg  arm_wait_q;
+    wire arm_seen = cmd_learn | arm_wait_q;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            arm_wait_q <= 1'b0;
+        end else begin
+            arm_wait_q <= arm_seen & in_post;
+        end
+    end
+
+    wire abort = (arm_seen & ~in_post) | (~learn_mode & (phase_q != FINISHED));
     wire capturing = frame_on_q & learn_mode & (phase_q == CAPTURE);
     wire [13:0] wanted = active_arm & ~captured_q;
 
@@ -335,7 +350,6 @@
     // The loader owns the access port while loader_busy is high and around
     // frame_start. Requests leave from flops, so loader_busy must rise at least
     // one clock before the loader's first request.
-    wire in_post = (phase_q == POST);
     wire running = in_post & (post_q == P_RUN) & ~abort;
     wire port_free = ~loader_busy & ~frame_start & ~frame_start_q;
     wire [6:0] read_index = count_q[7:1];
