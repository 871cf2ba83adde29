diff -ru a/rtl/lane/lane_gearbox.sv b/rtl/lane/lane_gearbox.sv
--- a/rtl/lane/lane_gearbox.sv
+++ b/rtl/lane/lane_gearbox.sv
@@ -27,6 +27,10 @@
     localparam logic [4:0] LAG_BOUND = 5'd21;
     localparam logic [4:0] SPREAD_BOUND = 5'd19;
 
+    // A slot's stamp wraps after 32 cycles, so a slot held through a pause is marked stale 24 cycles after
+    // its write. The mark reaches the lag 27 cycles after the write, between the bound and the wrap.
+    localparam logic [4:0] STALE_AGE = 5'd24;
+
     // Bit of each ring word that gives its lag: the last bit of the 257b block that ends in the
     // word, or the word's own last bit where no block ends
     function automatic logic [5:0] lag_bit(input logic [6:0] index);
@@ -73,6 +77,8 @@
 
     logic [39:0]      slot_data [SLOTS];
     logic [4:0]       slot_time [SLOTS];
+    logic [SLOTS-1:0] slot_stale;
+    logic [4:0]       stale_time;
     logic [SLOTS-1:0] slot_clk;
 
     logic [39:0]      head_data;
@@ -81,13 +87,18 @@
     logic [4:0]       head_time;
     logic [4:0]       next_time;
     logic [4:0]       third_time;
+    logic             head_stale;
+    logic             next_stale;
+    logic             third_stale;
     logic [98:0]      window_next;
     logic [4:0]       arrival_next;
     logic [6:0]       lag_position;
     logic [4:0]       block_arrival_next;
+    logic             block_stale_next;
     logic [98:0]      window;
     logic [4:0]       arrival;
     logic [4:0]       block_arrival;
+    logic             block_stale;
     logic             window_clk;
     logic [98:0]      window_shifted;
 
@@ -125,8 +136,19 @@
 
         assign slot_data[i] = data;
         assign slot_time[i] = stamp;
+
+        // Mark the slot stale once its stamp is STALE_AGE cycles old
+        always_ff @(posedge clk) begin
+            if (in_valid && write_slot[i]) begin
+                slot_stale[i] <= 1'b0;
+            end else if (stamp == stale_time) begin
+                slot_stale[i] <= 1'b1;
+            end
+        end
     end
 
+    assign stale_time = now - STALE_AGE;
+
     // Read the head slot and the two after it
     assign read_slot_1 = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
     assign read_slot_2 = {read_slot[SLOTS-3:0], read_slot[SLOTS-1:SLOTS-2]};
@@ -138,6 +160,9 @@
         head_time = '0;
         next_time = '0;
         third_time = '0;
+        head_stale = 1'b0;
+        next_stale = 1'b0;
+        third_stale = 1'b0;
         for (int i = 0; i < SLOTS; i++) begin
             head_data = head_data | ({40{read_slot[i]}} & slot_data[i]);
             next_data = next_data | ({40{read_slot_1[i]}} & slot_data[i]);
@@ -145,6 +170,9 @@
             head_time = head_time | ({5{read_slot[i]}} & slot_time[i]);
             next_time = next_time | ({5{read_slot_1[i]}} & slot_time[i]);
             third_time = third_time | ({5{read_slot_2[i]}} & slot_time[i]);
+            head_stale = head_stale | (read_slot[i] & slot_stale[i]);
+            next_stale = next_stale | (read_slot_1[i] & slot_stale[i]);
+            third_stale = third_stale | (read_slot_2[i] & slot_stale[i]);
         end
     end
 
@@ -174,10 +202,13 @@
     always_comb begin
         if (lag_position < 7'd40) begin
             block_arrival_next = (in_valid && fill_low[0]) ? now : head_time;
+            block_stale_next = !(in_valid && fill_low[0]) && head_stale;
         end else if (lag_position < 7'd80) begin
             block_arrival_next = (in_valid && fill_low[1]) ? now : next_time;
+            block_stale_next = !(in_valid && fill_low[1]) && next_stale;
         end else begin
             block_arrival_next = (in_valid && fill_low[2]) ? now : third_time;
+            block_stale_next = !(in_valid && fill_low[2]) && third_stale;
         end
     end
 
@@ -192,6 +223,7 @@
         window <= window_next;
         arrival <= arrival_next;
         block_arrival <= block_arrival_next;
+        block_stale <= block_stale_next;
     end
 
     // Align the next word to bit 0
@@ -229,9 +261,9 @@
 
     // Count the lag from the PMA word that holds the lag bit. Only a pause inside a codeword, which
     // the line rules exclude, takes it past the bound, and it is then held at the bound, so that no
-    // stamp lies further back than the merge allows for.
+    // stamp lies further back than the merge allows for. A stale word's age has wrapped or will.
     assign block_age = now + 5'd1 - block_arrival;
-    assign lag = (block_age > LAG_BOUND) ? LAG_BOUND : block_age;
+    assign lag = (block_stale || block_age > LAG_BOUND) ? LAG_BOUND : block_age;
     assign age = now + 5'd1 - arrival;
 
     // Update pointers and counters
@@ -339,7 +371,7 @@
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !emit || age <= 5'd13)
         else $error("lane_gearbox: word left %0d cycles after its last PMA word", age);
 
-    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !emit || (block_age - age) > SPREAD_BOUND || block_age <= LAG_BOUND)
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !emit || block_stale || (block_age - age) > SPREAD_BOUND || block_age <= LAG_BOUND)
         else $error("lane_gearbox: lag %0d above %0d", block_age, LAG_BOUND);
 
 endmodule
