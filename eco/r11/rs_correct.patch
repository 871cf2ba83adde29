--- a/rtl/lane/rs_correct.sv
+++ b/rtl/lane/rs_correct.sv
@@ -139,6 +139,8 @@
     logic [9:0]            waiting_position [ENTRIES];
     logic [9:0]            waiting_value [ENTRIES];
     logic [ENTRIES-1:0]    incoming_used;
+    logic                  live_ok;
+    logic [ENTRIES-1:0]    live_used;
     logic                  active_clk;
     logic                  waiting_clk;
 
@@ -148,9 +150,29 @@
     logic                  load_waiting;
     logic                  store_waiting;
     logic                  step_active;
+    logic                  late_read;
+    logic                  list_owed;
+    logic                  list_taken;
 
     assign last_read = read_enable & (word_index == 7'(LAST_WORD));
 
+    // A first read with no list active releases the codeword uncorrected, and its own list, which is still to
+    // come, is dropped. A list in the cycle of that read is the owed one.
+    assign late_read = read_enable & (word_index == '0) & ~active_valid;
+    assign list_taken = err_valid & ~late_read & ~list_owed;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            list_owed <= 1'b0;
+        end else begin
+            list_owed <= (list_owed | late_read) & ~err_valid;
+        end
+    end
+
+    // Entries and the decodable flag count only while their list is active
+    assign live_ok = active_ok & active_valid;
+    assign live_used = active_used & {ENTRIES{active_valid}};
+
     always_comb begin
         for (int e = 0; e < ENTRIES; e++) begin
             incoming_used[e] = err_ok & (3'(e) < err_count);
@@ -159,8 +181,8 @@
 
     // Decide where a new list goes and when the active list moves on
     assign load_waiting = last_read & waiting_valid;
-    assign load_incoming = err_valid & (~active_valid | (last_read & ~waiting_valid));
-    assign store_waiting = err_valid & ~load_incoming;
+    assign load_incoming = list_taken & (~active_valid | (last_read & ~waiting_valid));
+    assign store_waiting = list_taken & ~load_incoming;
     assign step_active = read_enable & ~last_read;
 
     always_ff @(posedge clk) begin
@@ -169,7 +191,7 @@
             waiting_valid <= 1'b0;
             word_index <= '0;
         end else begin
-            if (load_incoming | load_waiting) begin
+            if (load_incoming | load_waiting | late_read) begin
                 active_valid <= 1'b1;
             end else if (last_read) begin
                 active_valid <= 1'b0;
@@ -204,7 +226,8 @@
         end
     end
 
-    // Keep each entry's distance from the next word's first symbol
+    // Keep each entry's distance from the next word's first symbol. A late first read is also a step, and it
+    // leaves an empty list that cannot be decoded, since no entry and no flag is live then.
     clock_gate u_active_gate (
         .clk       (clk),
         .enable    (load_incoming | load_waiting | step_active),
@@ -230,6 +253,8 @@
                 active_value[e] <= err_val[10*e +: 10];
             end
         end else begin
+            active_ok <= live_ok;
+            active_used <= live_used;
             for (int e = 0; e < ENTRIES; e++) begin
                 active_distance[e] <= active_distance[e] - 10'd6;
             end
@@ -250,7 +275,7 @@
         mask = '0;
         for (int e = 0; e < ENTRIES; e++) begin
             for (int j = 0; j < 6; j++) begin
-                if (active_used[e] && active_distance[e] == 10'(j)) begin
+                if (live_used[e] && active_distance[e] == 10'(j)) begin
                     mask[10*j +: 10] = mask[10*j +: 10] | active_value[e];
                 end
             end
@@ -269,7 +294,7 @@
         message_held <= word_index <= 7'(LAST_MESSAGE_WORD);
         short_held <= word_index == 7'(LAST_MESSAGE_WORD);
         first_held <= word_index == '0;
-        uncorrectable_held <= ~active_ok;
+        uncorrectable_held <= ~live_ok;
     end
 
     always_ff @(posedge clk) begin
@@ -313,9 +338,9 @@
             stat_cw_uncorrectable <= 1'b0;
             stat_symbols_corrected <= '0;
         end else begin
-            stat_cw_corrected <= read_enable & (word_index == '0) & active_ok & (active_count != '0);
-            stat_cw_uncorrectable <= read_enable & (word_index == '0) & ~active_ok;
-            stat_symbols_corrected <= active_ok ? active_count : 3'd0;
+            stat_cw_corrected <= read_enable & (word_index == '0) & live_ok & (active_count != '0);
+            stat_cw_uncorrectable <= read_enable & (word_index == '0) & ~live_ok;
+            stat_symbols_corrected <= live_ok ? active_count : 3'd0;
         end
     end
 
@@ -330,11 +355,14 @@
         end
     end
 
-    // Check the list order and the write pattern
-    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(read_enable && word_index == '0 && !active_valid))
-        else $error("rs_correct: no error list before the first release of a codeword");
+    // Check that a dropped list is never applied, the list order and the write pattern
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(err_valid && (list_owed || late_read) && (load_incoming || store_waiting)))
+        else $error("rs_correct: a dropped error list was taken");
+
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(read_enable && list_owed && mask != '0))
+        else $error("rs_correct: a codeword released without its list was corrected");
 
-    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(err_valid && active_valid && waiting_valid && !last_read))
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(list_taken && active_valid && waiting_valid && !last_read))
         else $error("rs_correct: more than two error lists waiting");
 
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !($past(write_strobe) && write_strobe))
