diff -ruN a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -5,6 +5,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        reset_request_n,
+    input  logic        test_mode,
 
     // AXI clock and its synchronized reset
     input  logic        axi_clk,
@@ -84,6 +85,10 @@
     logic        aw_held_next;
     logic        w_held_next;
     logic        bvalid_next;
+    logic        aw_clk;
+    logic        w_clk;
+    logic        config_enable;
+    logic        config_clk;
 
     // Read channel
     logic        ar_held;
@@ -92,6 +97,8 @@
     logic        read_now;
     logic        ar_held_next;
     logic [31:0] read_value;
+    logic        ar_clk;
+    logic        rdata_clk;
 
     // Counter clear
     logic        clear_toggle;
@@ -147,20 +154,44 @@
         end
     end
 
-    always_ff @(posedge axi_clk) begin
-        if (aw_take) begin
-            aw_word <= s_axi_awaddr[11:2];
-        end
-        if (w_take) begin
-            w_data <= s_axi_wdata;
-            w_strb <= s_axi_wstrb;
-        end
+    // Clock the address and data words on their handshakes alone
+    clock_gate u_aw_gate (
+        .clk       (axi_clk),
+        .enable    (aw_take),
+        .test_mode (test_mode),
+        .gated_clk (aw_clk)
+    );
+
+    always_ff @(posedge aw_clk) begin
+        aw_word <= s_axi_awaddr[11:2];
+    end
+
+    clock_gate u_w_gate (
+        .clk       (axi_clk),
+        .enable    (w_take),
+        .test_mode (test_mode),
+        .gated_clk (w_clk)
+    );
+
+    always_ff @(posedge w_clk) begin
+        w_data <= s_axi_wdata;
+        w_strb <= s_axi_wstrb;
     end
 
     assign s_axi_bresp = 2'b00;
 
-    // Write the configuration registers byte by byte
-    always_ff @(posedge axi_clk) begin
+    // Write the configuration registers byte by byte, clocked only on a
+    // write or the AXI reset
+    assign config_enable = !axi_rst_n || write_now;
+
+    clock_gate u_config_gate (
+        .clk       (axi_clk),
+        .enable    (config_enable),
+        .test_mode (test_mode),
+        .gated_clk (config_clk)
+    );
+
+    always_ff @(posedge config_clk) begin
         if (!axi_rst_n) begin
             capture_enable <= 1'b1;
             track_enable <= 1'b1;
@@ -170,7 +201,7 @@
             type_match_enable <= 1'b0;
             type_value <= 8'h00;
             nvme_type <= 8'h28;
-        end else if (write_now) begin
+        end else begin
             if ({aw_word, 2'b00} == ADDR_CTRL && w_strb[0]) begin
                 capture_enable <= w_data[0];
                 track_enable <= w_data[1];
@@ -230,10 +261,15 @@
         end
     end
 
-    always_ff @(posedge axi_clk) begin
-        if (ar_take) begin
-            ar_word <= s_axi_araddr[11:2];
-        end
+    clock_gate u_ar_gate (
+        .clk       (axi_clk),
+        .enable    (ar_take),
+        .test_mode (test_mode),
+        .gated_clk (ar_clk)
+    );
+
+    always_ff @(posedge ar_clk) begin
+        ar_word <= s_axi_araddr[11:2];
     end
 
     // Select the read value; counters are read straight from the clk domain
@@ -267,10 +303,15 @@
         endcase
     end
 
-    always_ff @(posedge axi_clk) begin
-        if (read_now) begin
-            s_axi_rdata <= read_value;
-        end
+    clock_gate u_rdata_gate (
+        .clk       (axi_clk),
+        .enable    (read_now),
+        .test_mode (test_mode),
+        .gated_clk (rdata_clk)
+    );
+
+    always_ff @(posedge rdata_clk) begin
+        s_axi_rdata <= read_value;
     end
 
     assign s_axi_rresp = 2'b00;
@@ -330,21 +371,23 @@
                 event_counter #(
                     .STEP_WIDTH (3)
                 ) u_counter (
-                    .clk   (clk),
-                    .rst_n (rst_n),
-                    .clear (clear_at_counters),
-                    .step  (lane_symbols[lane]),
-                    .count (lane_count[lane][index])
+                    .clk       (clk),
+                    .rst_n     (rst_n),
+                    .test_mode (test_mode),
+                    .clear     (clear_at_counters),
+                    .step      (lane_symbols[lane]),
+                    .count     (lane_count[lane][index])
                 );
             end else begin : g_events
                 event_counter #(
                     .STEP_WIDTH (1)
                 ) u_counter (
-                    .clk   (clk),
-                    .rst_n (rst_n),
-                    .clear (clear_at_counters),
-                    .step  (lane_event[index][lane]),
-                    .count (lane_count[lane][index])
+                    .clk       (clk),
+                    .rst_n     (rst_n),
+                    .test_mode (test_mode),
+                    .clear     (clear_at_counters),
+                    .step      (lane_event[index][lane]),
+                    .count     (lane_count[lane][index])
                 );
             end
         end
@@ -360,32 +403,35 @@
         event_counter #(
             .STEP_WIDTH (1)
         ) u_counter (
-            .clk   (clk),
-            .rst_n (rst_n),
-            .clear (clear_at_counters),
-            .step  (trk_event[index]),
-            .count (trk_count[index])
+            .clk       (clk),
+            .rst_n     (rst_n),
+            .test_mode (test_mode),
+            .clear     (clear_at_counters),
+            .step      (trk_event[index]),
+            .count     (trk_count[index])
         );
     end
 
     event_counter #(
         .STEP_WIDTH (1)
     ) u_out_records (
-        .clk   (clk),
-        .rst_n (rst_n),
-        .clear (clear_at_counters),
-        .step  (out_event[0]),
-        .count (out_count[0])
+        .clk       (clk),
+        .rst_n     (rst_n),
+        .test_mode (test_mode),
+        .clear     (clear_at_counters),
+        .step      (out_event[0]),
+        .count     (out_count[0])
     );
 
     event_counter #(
         .STEP_WIDTH (1)
     ) u_out_filtered (
-        .clk   (clk),
-        .rst_n (rst_n),
-        .clear (clear_at_counters),
-        .step  (out_event[1]),
-        .count (out_count[1])
+        .clk       (clk),
+        .rst_n     (rst_n),
+        .test_mode (test_mode),
+        .clear     (clear_at_counters),
+        .step      (out_event[1]),
+        .count     (out_count[1])
     );
 
 endmodule
diff -ruN a/rtl/top/betio_cap.sv b/rtl/top/betio_cap.sv
--- a/rtl/top/betio_cap.sv
+++ b/rtl/top/betio_cap.sv
@@ -410,6 +410,7 @@
         .clk                    (clk),
         .rst_n                  (core_rst_n),
         .reset_request_n        (core_reset_request_n),
+        .test_mode              (test_mode),
         .axi_clk                (axi_clk),
         .axi_rst_n              (axi_core_rst_n),
         .s_axi_awaddr           (s_axi_awaddr),
diff -ruN a/rtl/top/event_counter.sv b/rtl/top/event_counter.sv
--- a/rtl/top/event_counter.sv
+++ b/rtl/top/event_counter.sv
@@ -5,6 +5,7 @@
 ) (
     input  logic                  clk,
     input  logic                  rst_n,
+    input  logic                  test_mode,
     input  logic                  clear,
     input  logic [STEP_WIDTH-1:0] step,
     output logic [31:0]           count
@@ -13,6 +14,8 @@
     logic [STEP_WIDTH:0]    low_sum;
     logic [31-STEP_WIDTH:0] high;
     logic [31-STEP_WIDTH:0] high_carried;
+    logic                   count_enable;
+    logic                   count_clk;
 
     // Add the step to the low bits alone and let their carry choose between
     // the high bits and their increment, both taken from the count. The
@@ -21,8 +24,19 @@
     assign high = clear ? '0 : count[31:STEP_WIDTH];
     assign high_carried = count[31:STEP_WIDTH] + 1'b1;
 
+    // Clock the count on an event, a clear or a reset. Without any of them
+    // the sum equals the count, so the held value is the one it would load.
+    assign count_enable = !rst_n || clear || step != '0;
+
+    clock_gate u_count_gate (
+        .clk       (clk),
+        .enable    (count_enable),
+        .test_mode (test_mode),
+        .gated_clk (count_clk)
+    );
+
     // Start from zero on reset or clear, and count the event of the clearing cycle
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clk) begin
         if (!rst_n) begin
             count <= 32'd0;
         end else begin
diff -ruN a/rtl/top/rec_merge.sv b/rtl/top/rec_merge.sv
--- a/rtl/top/rec_merge.sv
+++ b/rtl/top/rec_merge.sv
@@ -78,9 +78,13 @@
     logic [3:0]   record_done;
     logic [63:0]  slot_word [4][SLOTS][4];
     logic [63:0]  head_stamp [4];
-    logic [63:0]  landed_stamp [4];
+    // Written on each lane's own gated clock, and packed in the word order of an unpacked array so that
+    // every reader takes it as registers
+    logic [0:3][63:0] landed_stamp;
     logic [1:0]   following_slot [4];
     logic [3:0]   stamp_landing;
+    logic [3:0]   stamp_enable;
+    logic [3:0]   stamp_from_slot;
     logic [3:0]   stamp_due;
     logic [3:0]   stamp_arriving;
     logic [3:0]   head_valid;
@@ -117,6 +121,7 @@
     logic [3:0]   release_lane;
     logic [3:0]   result_lane;
     logic [1:0]   result_slot;
+    logic         flight_clk;
 
     // Track which word and slot each lane word fills
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
@@ -239,15 +244,22 @@
         // head issues
         assign following_slot[lane] = head_slot[lane] == 2'(SLOTS-1) ? 2'd0 : head_slot[lane] + 2'd1;
         assign stamp_landing[lane] = lane_rec_valid[lane] && word_count[lane] == 2'd0;
+        assign stamp_enable[lane] = (issue_now && eligible[lane]) || (stamp_landing[lane] && write_at_head[lane]);
+        assign stamp_from_slot[lane] = issue_now && eligible[lane] && !(stamp_landing[lane] && write_slot[lane] == following_slot[lane]);
 
-        always_ff @(posedge clk) begin
-            if (issue_now && eligible[lane]) begin
-                if (stamp_landing[lane] && write_slot[lane] == following_slot[lane]) begin
-                    landed_stamp[lane] <= lane_rec_data[64*lane +: 64];
-                end else begin
-                    landed_stamp[lane] <= slot_word[lane][following_slot[lane]][0];
-                end
-            end else if (stamp_landing[lane] && write_at_head[lane]) begin
+        logic stamp_clk;
+
+        clock_gate u_stamp_gate (
+            .clk       (clk),
+            .enable    (stamp_enable[lane]),
+            .test_mode (test_mode),
+            .gated_clk (stamp_clk)
+        );
+
+        always_ff @(posedge stamp_clk) begin
+            if (stamp_from_slot[lane]) begin
+                landed_stamp[lane] <= slot_word[lane][following_slot[lane]][0];
+            end else begin
                 landed_stamp[lane] <= lane_rec_data[64*lane +: 64];
             end
         end
@@ -385,11 +397,17 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (issue_valid) begin
-            flight_lane[flight_write] <= issue_lane;
-            flight_slot[flight_write] <= issue_lane[0] ? issue_from_slot[0] : issue_lane[1] ? issue_from_slot[1] : issue_lane[2] ? issue_from_slot[2] : issue_from_slot[3];
-        end
+    // Write the queue entry on an issue alone
+    clock_gate u_flight_gate (
+        .clk       (clk),
+        .enable    (issue_valid),
+        .test_mode (test_mode),
+        .gated_clk (flight_clk)
+    );
+
+    always_ff @(posedge flight_clk) begin
+        flight_lane[flight_write] <= issue_lane;
+        flight_slot[flight_write] <= issue_lane[0] ? issue_from_slot[0] : issue_lane[1] ? issue_from_slot[1] : issue_lane[2] ? issue_from_slot[2] : issue_from_slot[3];
     end
 
     assign result_lane = flight_lane[flight_read];
diff -ruN a/rtl/top/xt_tracker.sv b/rtl/top/xt_tracker.sv
--- a/rtl/top/xt_tracker.sv
+++ b/rtl/top/xt_tracker.sv
@@ -60,6 +60,8 @@
 
     // Clear and slot phase
     logic [7:0]   clear_address;
+    logic         clear_enable;
+    logic         clear_clk;
     logic         phase;
 
     // Record fields of the lookup
@@ -79,6 +81,7 @@
     logic         request_trackable;
     logic         request_opening;
     logic         request_closing;
+    logic         request_clk;
 
     // Compare stage
     logic         compare_valid;
@@ -126,12 +129,22 @@
     logic [127:0] write_entry;
     logic         write_clk;
 
-    // Clear every macro after reset, one address a cycle
-    always_ff @(posedge clk) begin
+    // Clear every macro after reset, one address a cycle, on a clock that
+    // runs only in reset and while clearing
+    assign clear_enable = !rst_n || clearing;
+
+    clock_gate u_clear_gate (
+        .clk       (clk),
+        .enable    (clear_enable),
+        .test_mode (test_mode),
+        .gated_clk (clear_clk)
+    );
+
+    always_ff @(posedge clear_clk) begin
         if (!rst_n) begin
             clearing <= 1'b1;
             clear_address <= 8'd0;
-        end else if (clearing) begin
+        end else begin
             clear_address <= clear_address + 8'd1;
             if (clear_address == 8'hFF) begin
                 clearing <= 1'b0;
@@ -169,15 +182,20 @@
     end
 
     // Register the key, the set and the frame class on the lookup cycle
-    always_ff @(posedge clk) begin
-        if (lookup_valid) begin
-            request_key <= {link, originator_id, responder_id, exchange_id};
-            request_index <= exchange_id[8:0] ^ originator_id[8:0] ^ responder_id[8:0] ^ {8'd0, link};
-            request_stamp <= lookup_record[47:0];
-            request_trackable <= track_enable && !lookup_record[214] && !lookup_record[215];
-            request_opening <= !frame_control[23] && frame_control[21];
-            request_closing <= frame_control[20] && frame_control[19];
-        end
+    clock_gate u_request_gate (
+        .clk       (clk),
+        .enable    (lookup_valid),
+        .test_mode (test_mode),
+        .gated_clk (request_clk)
+    );
+
+    always_ff @(posedge request_clk) begin
+        request_key <= {link, originator_id, responder_id, exchange_id};
+        request_index <= exchange_id[8:0] ^ originator_id[8:0] ^ responder_id[8:0] ^ {8'd0, link};
+        request_stamp <= lookup_record[47:0];
+        request_trackable <= track_enable && !lookup_record[214] && !lookup_record[215];
+        request_opening <= !frame_control[23] && frame_control[21];
+        request_closing <= frame_control[20] && frame_control[19];
     end
 
     // Read the set in four banks and compare at each one
