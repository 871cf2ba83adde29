diff -ru a/rtl/top/betio_cap.sv b/rtl/top/betio_cap.sv
--- a/rtl/top/betio_cap.sv
+++ b/rtl/top/betio_cap.sv
@@ -337,10 +337,11 @@
     // Top chains are stitched in layout
     assign scan_out[3:0] = 4'd0;
 
-    // Merge the four record streams in timestamp order
+    // Merge the four record streams in timestamp order. A record's stamp trails the time bus at its
+    // stamping by at most the lane's lag bound of 21 cycles, so the margin is one more.
     rec_merge #(
         .TIME_DELAY  (TIME_DELAY),
-        .LAG_MARGIN  (16),
+        .LAG_MARGIN  (22),
         .QUEUE_SLOTS (3)
     ) u_merge (
         .clk             (clk),
diff -ru a/rtl/top/rec_merge.sv b/rtl/top/rec_merge.sv
--- a/rtl/top/rec_merge.sv
+++ b/rtl/top/rec_merge.sv
@@ -2,7 +2,7 @@
 
 module rec_merge #(
     parameter int TIME_DELAY = 9,
-    parameter int LAG_MARGIN = 16,
+    parameter int LAG_MARGIN = 22,
     parameter int QUEUE_SLOTS = 4
 ) (
     input  logic         clk,
