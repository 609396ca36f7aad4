--- a/rtl/tmu_window_select.v
+++ b/rtl/tmu_window_select.v
@@ -13,6 +13,15 @@
     wire [95:0] bytes = {word2, word1, word0};
     wire [95:0] shifted = bytes >> {offset, 3'b000};
 
-    assign row = shifted[63:0];
+    // edge replication. Windows start at band column 4k - 2, so only p = 2 (column -2) has bit 10
+    // set, and only p = 1022 (column 1018) has bits 9..3 set without it. Their word1 holds band
+    // columns 0..3 or 1020..1023 with either overlap. No further bit is compared, because the base
+    // netlist keeps only column bits 1..0 and every bit read here brings back three column flops.
+    wire left_edge = column[10];
+    wire right_edge = ~column[10] & (&column[9:3]);
+
+    assign row[15:0] = left_edge ? {2{word1[7:0]}} : shifted[15:0];
+    assign row[47:16] = shifted[47:16];
+    assign row[63:48] = right_edge ? {2{word1[31:24]}} : shifted[63:48];
 
 endmodule
