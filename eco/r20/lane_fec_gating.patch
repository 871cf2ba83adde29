diff -ruN a/rtl/lane/lane_gearbox.sv b/rtl/lane/lane_gearbox.sv
--- a/rtl/lane/lane_gearbox.sv
+++ b/rtl/lane/lane_gearbox.sv
@@ -180,16 +180,8 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             write_slot <= SLOTS'(1);
-            read_slot <= SLOTS'(1);
-            offset <= '0;
-            shift <= '0;
-            need_three <= 1'b0;
-            below_twenty <= 1'b1;
-            below_nineteen <= 1'b1;
-            last_word <= 1'b0;
             fill <= '0;
             fill_low <= 3'b001;
-            word_index <= '0;
             now <= '0;
             codeword_decode <= 1'b0;
         end else begin
@@ -201,23 +193,45 @@
             fill_low[0] <= fill_next == 4'd0;
             fill_low[1] <= fill_next == 4'd1;
             fill_low[2] <= fill_next == 4'd2;
-            if (emit) begin
-                read_slot <= read_slot_next;
-                offset <= offset_next;
-                // Keep a copy of the offset for the shifter, off the control path
-                shift <= offset_next;
-                need_three <= offset_next > 6'd20;
-                below_twenty <= offset_next < 6'd20;
-                below_nineteen <= offset_next < 6'd19;
-                last_word <= word_index == 7'(LAST_WORD - 1);
-                if (last_word) begin
-                    word_index <= '0;
-                end else begin
-                    word_index <= word_index + 7'd1;
-                end
-                if (word_index == '0) begin
-                    codeword_decode <= decode;
-                end
+            if (emit && word_index == '0) begin
+                codeword_decode <= decode;
+            end
+        end
+    end
+
+    // Step the read side on each word
+    logic step_clk;
+
+    clock_gate u_step_gate (
+        .clk       (clk),
+        .enable    (emit | ~rst_n),
+        .test_mode (test_mode),
+        .gated_clk (step_clk)
+    );
+
+    always_ff @(posedge step_clk) begin
+        if (!rst_n) begin
+            read_slot <= SLOTS'(1);
+            offset <= '0;
+            shift <= '0;
+            need_three <= 1'b0;
+            below_twenty <= 1'b1;
+            below_nineteen <= 1'b1;
+            last_word <= 1'b0;
+            word_index <= '0;
+        end else begin
+            read_slot <= read_slot_next;
+            offset <= offset_next;
+            // Keep a copy of the offset for the shifter, off the control path
+            shift <= offset_next;
+            need_three <= offset_next > 6'd20;
+            below_twenty <= offset_next < 6'd20;
+            below_nineteen <= offset_next < 6'd19;
+            last_word <= word_index == 7'(LAST_WORD - 1);
+            if (last_word) begin
+                word_index <= '0;
+            end else begin
+                word_index <= word_index + 7'd1;
             end
         end
     end
diff -ruN a/rtl/lane/rs_buffer.sv b/rtl/lane/rs_buffer.sv
--- a/rtl/lane/rs_buffer.sv
+++ b/rtl/lane/rs_buffer.sv
@@ -27,22 +27,33 @@
     // Write only words of decoded codewords
     assign write_strobe = sw_valid & sw_locked;
 
+    logic        write_clk;
+    logic        read_clk;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            write_address <= '0;
-            read_address <= '0;
             occupancy <= '0;
         end else begin
-            if (write_strobe) begin
-                write_address <= write_address + 8'd1;
-            end
-            if (read_enable) begin
-                read_address <= read_address + 8'd1;
-            end
             occupancy <= occupancy + {8'd0, write_strobe} - {8'd0, read_enable};
         end
     end
 
+    // Step the write address on each write
+    clock_gate u_write_address_gate (
+        .clk       (clk),
+        .enable    (write_strobe | ~rst_n),
+        .test_mode (test_mode),
+        .gated_clk (write_clk)
+    );
+
+    always_ff @(posedge write_clk) begin
+        if (!rst_n) begin
+            write_address <= '0;
+        end else begin
+            write_address <= write_address + 8'd1;
+        end
+    end
+
     // Split the ring by the top address bit
     sram_2p_128x64 u_lower (
         .clk           (clk),
@@ -66,10 +77,20 @@
         .read_data     (upper_data)
     );
 
-    always_ff @(posedge clk) begin
+    // Step the read address and its half on each read
+    clock_gate u_read_address_gate (
+        .clk       (clk),
+        .enable    (read_enable | ~rst_n),
+        .test_mode (test_mode),
+        .gated_clk (read_clk)
+    );
+
+    always_ff @(posedge read_clk) begin
         if (!rst_n) begin
+            read_address <= '0;
             read_upper <= 1'b0;
-        end else if (read_enable) begin
+        end else begin
+            read_address <= read_address + 8'd1;
             read_upper <= read_address[7];
         end
     end
diff -ruN a/rtl/lane/rs_chien.sv b/rtl/lane/rs_chien.sv
--- a/rtl/lane/rs_chien.sv
+++ b/rtl/lane/rs_chien.sv
@@ -57,15 +57,19 @@
     logic               bank_active [2];
     logic               bank_finish [2];
     logic [7:0]         bank_timer [2];
-    logic [2:0]         bank_degree [2];
-    logic [ENTRIES-1:0] bank_used [2];
-    logic               bank_fail [2];
-    logic               bank_bad [2];
-    logic [ENTRIES-1:0] bank_slot [2];
     logic [ENTRIES-1:0] bank_next [2];
-    logic [9:0]         entry_position [2][ENTRIES];
-    gf_t                entry_value [2][ENTRIES];
-    gf_t                entry_derivative [2][ENTRIES];
+
+    // Lists written on clocks of their own, one gate for each bank or entry. They are packed, in the word
+    // order of unpacked arrays, so that every reader takes them as registers rather than as a memory with
+    // one write clock for each word.
+    logic [0:1][2:0]                bank_degree;
+    logic [0:1][ENTRIES-1:0]        bank_used;
+    logic [0:1]                     bank_fail;
+    logic [0:1]                     bank_bad;
+    logic [0:1][ENTRIES-1:0]        bank_slot;
+    logic [0:1][0:ENTRIES-1][9:0]   entry_position;
+    gf_t [0:1][0:ENTRIES-1]         entry_value;
+    gf_t [0:1][0:ENTRIES-1]         entry_derivative;
     logic               oldest_bank;
 
     // Insertion of the roots found in one group
@@ -303,34 +307,86 @@
             end
         end
 
+        logic load_clk;
+        logic fill_clk;
+
         always_ff @(posedge clk) begin
             if (load) begin
                 bank_timer[b] <= 8'd1;
-                bank_degree[b] <= locator_degree;
-                bank_used[b] <= start_used;
-                bank_fail[b] <= kes_fail | locator_zero;
-                bank_bad[b] <= 1'b0;
-                bank_slot[b] <= start_slot;
                 bank_next[b] <= start_slot;
             end else begin
                 bank_timer[b] <= bank_timer[b] + 8'd1;
-                if (fill) begin
-                    bank_slot[b] <= fill_next;
-                    bank_bad[b] <= bank_bad[b] | fill_bad;
-                end
                 if (serve) begin
                     bank_next[b] <= bank_next[b] >> 1;
                 end
             end
         end
 
+        // Take the list's shape on a load
+        clock_gate u_load_gate (
+            .clk       (clk),
+            .enable    (load),
+            .test_mode (test_mode),
+            .gated_clk (load_clk)
+        );
+
+        always_ff @(posedge load_clk) begin
+            bank_degree[b] <= locator_degree;
+            bank_used[b] <= start_used;
+            bank_fail[b] <= kes_fail | locator_zero;
+        end
+
+        // Move the slot pointer on a load or a fill
+        clock_gate u_fill_gate (
+            .clk       (clk),
+            .enable    (load | fill),
+            .test_mode (test_mode),
+            .gated_clk (fill_clk)
+        );
+
+        always_ff @(posedge fill_clk) begin
+            if (load) begin
+                bank_bad[b] <= 1'b0;
+                bank_slot[b] <= start_slot;
+            end else begin
+                bank_slot[b] <= fill_next;
+                bank_bad[b] <= bank_bad[b] | fill_bad;
+            end
+        end
+
+        // Gate each entry on its own writes
         for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
-            always_ff @(posedge clk) begin
-                if (fill && insert[e]) begin
-                    entry_position[b][e] <= insert_position[e];
+            logic insert_here;
+            logic divide_here;
+            logic insert_clk;
+            logic value_clk;
+
+            assign insert_here = fill & insert[e];
+            assign divide_here = divide_valid[3] & (divide_bank[3] == 1'(b)) & divide_entry[3][e];
+
+            clock_gate u_insert_gate (
+                .clk       (clk),
+                .enable    (insert_here),
+                .test_mode (test_mode),
+                .gated_clk (insert_clk)
+            );
+
+            always_ff @(posedge insert_clk) begin
+                entry_position[b][e] <= insert_position[e];
+                entry_derivative[b][e] <= insert_derivative[e];
+            end
+
+            clock_gate u_value_gate (
+                .clk       (clk),
+                .enable    (insert_here | divide_here),
+                .test_mode (test_mode),
+                .gated_clk (value_clk)
+            );
+
+            always_ff @(posedge value_clk) begin
+                if (insert_here) begin
                     entry_value[b][e] <= insert_value[e];
-                    entry_derivative[b][e] <= insert_derivative[e];
-                end else if (divide_valid[3] && divide_bank[3] == 1'(b) && divide_entry[3][e]) begin
+                end else begin
                     entry_value[b][e] <= divide_value;
                 end
             end
diff -ruN a/rtl/lane/rs_keyeq.sv b/rtl/lane/rs_keyeq.sv
--- a/rtl/lane/rs_keyeq.sv
+++ b/rtl/lane/rs_keyeq.sv
@@ -47,6 +47,12 @@
     logic [3:0]           locator_degree;
     logic                 syndrome_clk;
     logic                 locator_clk;
+    logic                 scale_write;
+    logic                 norm_write;
+    logic                 reference_write;
+    logic                 scale_clk;
+    logic                 norm_clk;
+    logic                 reference_clk;
 
     // Slots 0..13 start as S0..S13 and slot 14 as the locator 1. Every round shifts the
     // array down one slot, so the discrepancies shrink from the bottom while the locator
@@ -213,27 +219,66 @@
     // the locator terms left in those slots shift out within the seven steps.
     always_ff @(posedge clk) begin
         if (syn_valid) begin
-            reference_inverse <= 10'h001;
-            length <= '0;
             length_change <= 1'b0;
         end else if (scaling) begin
-            scale <= gf_mul(value[0], reference_inverse);
             length_change <= value[0] != '0 && {length, 1'b0} <= {1'b0, round};
-            conjugate <= gf_apply(value[0], CONJUGATE);
-            norm <= gf_mul(value[0], gf_apply(value[0], CONJUGATE));
-        end else if (passing && last_pass) begin
-            if (length_change) begin
-                reference_inverse <= gf_mul(conjugate, gf_subfield_inverse(norm));
-                length <= round + 4'd1 - length;
-            end
+        end else if (finishing && !(passing && last_pass)) begin
+            length_change <= 1'b0;
+        end
+    end
+
+    // Gate each group by exactly its writes in the sequence above, first match first
+    assign scale_write = ~syn_valid
+                       & (scaling | (~(passing & last_pass) & (finishing | (evaluating & round != 4'(LAST_STEP)))));
+    assign norm_write = ~syn_valid & scaling;
+    assign reference_write = syn_valid | (~scaling & passing & last_pass & length_change);
+
+    clock_gate u_scale_gate (
+        .clk       (clk),
+        .enable    (scale_write),
+        .test_mode (test_mode),
+        .gated_clk (scale_clk)
+    );
+
+    always_ff @(posedge scale_clk) begin
+        if (scaling) begin
+            scale <= gf_mul(value[0], reference_inverse);
         end else if (finishing) begin
             scale <= value[RS_T-1];
-            length_change <= 1'b0;
-        end else if (evaluating && round != 4'(LAST_STEP)) begin
+        end else begin
             scale <= locator[3'(RS_T - 2) - round[2:0]];
         end
     end
 
+    clock_gate u_norm_gate (
+        .clk       (clk),
+        .enable    (norm_write),
+        .test_mode (test_mode),
+        .gated_clk (norm_clk)
+    );
+
+    always_ff @(posedge norm_clk) begin
+        conjugate <= gf_apply(value[0], CONJUGATE);
+        norm <= gf_mul(value[0], gf_apply(value[0], CONJUGATE));
+    end
+
+    clock_gate u_reference_gate (
+        .clk       (clk),
+        .enable    (reference_write),
+        .test_mode (test_mode),
+        .gated_clk (reference_clk)
+    );
+
+    always_ff @(posedge reference_clk) begin
+        if (syn_valid) begin
+            reference_inverse <= 10'h001;
+            length <= '0;
+        end else begin
+            reference_inverse <= gf_mul(conjugate, gf_subfield_inverse(norm));
+            length <= round + 4'd1 - length;
+        end
+    end
+
     // Degree of the whole locator, to check it against the register length
     always_comb begin
         locator_degree = '0;
