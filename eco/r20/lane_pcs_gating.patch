diff -ruN a/rtl/lane/betio_lane.sv b/rtl/lane/betio_lane.sv
--- a/rtl/lane/betio_lane.sv
+++ b/rtl/lane/betio_lane.sv
@@ -230,6 +230,7 @@
     pcs_descramble u_descramble (
         .clk                 (clk),
         .rst_n               (reset_n),
+        .test_mode           (test_mode),
         .cw_valid            (cw_valid),
         .cw_data             (cw_data),
         .cw_count            (cw_count),
@@ -246,6 +247,7 @@
     pcs_transcode u_transcode (
         .clk                 (clk),
         .rst_n               (reset_n),
+        .test_mode           (test_mode),
         .block_valid         (block_valid),
         .block_header        (block_header),
         .block_payload       (block_payload),
@@ -293,6 +295,7 @@
     fc_framer u_framer (
         .clk                 (clk),
         .rst_n               (reset_n),
+        .test_mode           (test_mode),
         .blk_valid           (blk_valid),
         .blk_ctrl            (blk_ctrl),
         .blk_data            (blk_data),
@@ -320,6 +323,7 @@
     fc_crc u_crc (
         .clk               (clk),
         .rst_n             (reset_n),
+        .test_mode         (test_mode),
         .frame_open        (frame_open),
         .frame_close       (frame_close),
         .frame_force_error (frame_force_error),
@@ -334,6 +338,7 @@
     fc_header u_header (
         .clk             (clk),
         .rst_n           (reset_n),
+        .test_mode       (test_mode),
         .cfg_nvme_type   (cfg_nvme_type_q),
         .frame_open      (frame_open),
         .capture_first   (capture_first),
@@ -364,6 +369,7 @@
     rec_builder u_builder (
         .clk                 (clk),
         .rst_n               (reset_n),
+        .test_mode           (test_mode),
         .time_bus            (time_q),
         .cfg_enable          (cfg_enable_q),
         .frame_open          (frame_open),
diff -ruN a/rtl/lane/fc_crc.sv b/rtl/lane/fc_crc.sv
--- a/rtl/lane/fc_crc.sv
+++ b/rtl/lane/fc_crc.sv
@@ -3,6 +3,7 @@
 module fc_crc (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic        frame_open,
     input  logic        frame_close,
     input  logic        frame_force_error,
@@ -96,6 +97,7 @@
     logic        state_force;
     logic        state_long;
     logic        match;
+    logic        state_clk;
 
     // Fold each half of the data bytes alone
     always_ff @(posedge clk) begin
@@ -156,10 +158,15 @@
 
     assign state_part = data_start ? START_STATE : state_advanced;
 
-    always_ff @(posedge clk) begin
-        if (data_feed) begin
-            state <= state_part ^ data_part;
-        end
+    clock_gate u_state_gate (
+        .clk       (clk),
+        .enable    (data_feed),
+        .test_mode (test_mode),
+        .gated_clk (state_clk)
+    );
+
+    always_ff @(posedge state_clk) begin
+        state <= state_part ^ data_part;
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/lane/fc_framer.sv b/rtl/lane/fc_framer.sv
--- a/rtl/lane/fc_framer.sv
+++ b/rtl/lane/fc_framer.sv
@@ -3,6 +3,7 @@
 module fc_framer (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic        blk_valid,
     input  logic        blk_ctrl,
     input  logic [63:0] blk_data,
@@ -60,6 +61,8 @@
     logic [11:0] content_end;
     logic [63:0] term_content;
     logic        length_ok;
+    logic        count_clk;
+    logic        byte_clk;
 
     // Classify the block
     assign block_type = blk_data[7:0];
@@ -149,26 +152,32 @@
     end
 
     // Count the data blocks: the content is 6 bytes of the start block and 8 of each data block
-    always_ff @(posedge clk) begin
-        if (opening) begin
-            data_blocks <= '0;
-        end else if (continuing) begin
-            data_blocks <= data_blocks + 9'd1;
-        end
-    end
+    clock_gate u_count_gate (
+        .clk       (clk),
+        .enable    (opening || continuing),
+        .test_mode (test_mode),
+        .gated_clk (count_clk)
+    );
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clk) begin
         if (opening) begin
+            data_blocks <= '0;
             frame_fec <= blk_uncorrectable;
-        end else if (continuing) begin
+        end else begin
+            data_blocks <= data_blocks + 9'd1;
             frame_fec <= frame_fec || blk_uncorrectable;
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (blk_valid) begin
-            last_byte <= blk_data[63:56];
-        end
+    clock_gate u_byte_gate (
+        .clk       (clk),
+        .enable    (blk_valid),
+        .test_mode (test_mode),
+        .gated_clk (byte_clk)
+    );
+
+    always_ff @(posedge byte_clk) begin
+        last_byte <= blk_data[63:56];
     end
 
     // Register the frame events
diff -ruN a/rtl/lane/fc_header.sv b/rtl/lane/fc_header.sv
--- a/rtl/lane/fc_header.sv
+++ b/rtl/lane/fc_header.sv
@@ -3,6 +3,7 @@
 module fc_header (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic [7:0]  cfg_nvme_type,
     input  logic        frame_open,
     input  logic        capture_first,
@@ -34,39 +35,63 @@
     logic [7:0]  s_id_top;
     logic [15:0] s_id_now;
     logic [7:0]  type_now;
+    logic        open_clk;
+    logic        first_clk;
+    logic        second_clk;
+    logic        third_clk;
 
     // Capture header bytes 0 to 5 from the start block
-    always_ff @(posedge clk) begin
-        if (frame_open) begin
-            r_ctl <= frame_data[23:16];
-            d_id <= {frame_data[31:24], frame_data[39:32], frame_data[47:40]};
-            s_id_high <= frame_data[63:56];
-        end
+    clock_gate u_open_gate (
+        .clk       (clk),
+        .enable    (frame_open),
+        .test_mode (test_mode),
+        .gated_clk (open_clk)
+    );
+
+    always_ff @(posedge open_clk) begin
+        r_ctl <= frame_data[23:16];
+        d_id <= {frame_data[31:24], frame_data[39:32], frame_data[47:40]};
+        s_id_high <= frame_data[63:56];
     end
 
     // Capture bytes 6 to 13 from the first data block
-    always_ff @(posedge clk) begin
-        if (capture_first) begin
-            s_id_low <= {frame_data[7:0], frame_data[15:8]};
-            type_raw <= frame_data[23:16];
-            f_ctl <= {frame_data[31:24], frame_data[39:32], frame_data[47:40]};
-            seq_id <= frame_data[55:48];
-        end
+    clock_gate u_first_gate (
+        .clk       (clk),
+        .enable    (capture_first),
+        .test_mode (test_mode),
+        .gated_clk (first_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+        s_id_low <= {frame_data[7:0], frame_data[15:8]};
+        type_raw <= frame_data[23:16];
+        f_ctl <= {frame_data[31:24], frame_data[39:32], frame_data[47:40]};
+        seq_id <= frame_data[55:48];
     end
 
     // Capture bytes 16 to 19 from the second data block
-    always_ff @(posedge clk) begin
-        if (capture_second) begin
-            ox_id <= {frame_data[23:16], frame_data[31:24]};
-            rx_id <= {frame_data[39:32], frame_data[47:40]};
-        end
+    clock_gate u_second_gate (
+        .clk       (clk),
+        .enable    (capture_second),
+        .test_mode (test_mode),
+        .gated_clk (second_clk)
+    );
+
+    always_ff @(posedge second_clk) begin
+        ox_id <= {frame_data[23:16], frame_data[31:24]};
+        rx_id <= {frame_data[39:32], frame_data[47:40]};
     end
 
     // Capture payload byte 0 from the third data block
-    always_ff @(posedge clk) begin
-        if (capture_third) begin
-            opcode_raw <= frame_data[23:16];
-        end
+    clock_gate u_third_gate (
+        .clk       (clk),
+        .enable    (capture_third),
+        .test_mode (test_mode),
+        .gated_clk (third_clk)
+    );
+
+    always_ff @(posedge third_clk) begin
+        opcode_raw <= frame_data[23:16];
     end
 
     // Mark which blocks of the frame have been seen
diff -ruN a/rtl/lane/pcs_descramble.sv b/rtl/lane/pcs_descramble.sv
--- a/rtl/lane/pcs_descramble.sv
+++ b/rtl/lane/pcs_descramble.sv
@@ -3,6 +3,7 @@
 module pcs_descramble (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         test_mode,
     input  logic         cw_valid,
     input  logic [59:0]  cw_data,
     input  logic [2:0]   cw_count,
@@ -54,6 +55,7 @@
     logic [7:0]   fill;
     logic [7:0]   base;
     logic [8:0]   total;
+    logic [8:0]   fill_total;
     logic         complete;
     logic [1:0]   lane;
     logic [1:0]   lane_next;
@@ -64,6 +66,12 @@
     logic         header_current;
     logic         discard;
 
+    logic         distance_clk;
+    logic         history_clk;
+    logic         fill_clk;
+    logic [3:0]   lane_clk;
+    logic         held_clk;
+
     // Take message words only; the codeword stream comes from flops
     assign message_word = cw_valid && (cw_count != 3'd0);
     assign short_word = (cw_count == 3'd4);
@@ -99,14 +107,21 @@
     assign header_bit = padded[header_position];
     assign padded = {4'b0000, cw_data};
 
-    always_ff @(posedge clk) begin
+    clock_gate u_distance_gate (
+        .clk       (clk),
+        .enable    (!rst_n || take),
+        .test_mode (test_mode),
+        .gated_clk (distance_clk)
+    );
+
+    always_ff @(posedge distance_clk) begin
         if (!rst_n) begin
             header_distance <= '0;
-        end else if (take && has_header) begin
+        end else if (has_header) begin
             header_distance <= distance + HEADER_STEP;
-        end else if (take && short_word) begin
+        end else if (short_word) begin
             header_distance <= distance - 9'd40;
-        end else if (take) begin
+        end else begin
             header_distance <= distance - 9'd60;
         end
     end
@@ -162,10 +177,15 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (take) begin
-            history <= history_next;
-        end
+    clock_gate u_history_gate (
+        .clk       (clk),
+        .enable    (take),
+        .test_mode (test_mode),
+        .gated_clk (history_clk)
+    );
+
+    always_ff @(posedge history_clk) begin
+        history <= history_next;
     end
 
     // Pass the descrambled word to the assembly
@@ -191,7 +211,12 @@
     // Place the word at the fill position of the block payload
     assign base = word_first ? 8'd0 : fill;
     assign total = {1'b0, base} + {3'b000, word_length};
-    assign complete = total[8];
+
+    // Take the block end from the fill alone, since a first word never ends a block. This keeps the
+    // held lane's gate enable off the shifter's select, which fans out to every assembly bit.
+    assign fill_total = {1'b0, fill} + {3'b000, word_length};
+    assign complete = !word_first && fill_total[8];
+
     assign lane = base[7:6];
     assign lane_next = lane + 2'd1;
     assign upper = {64{1'b1}} << base[5:0];
@@ -205,21 +230,36 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    clock_gate u_fill_gate (
+        .clk       (clk),
+        .enable    (!rst_n || word_valid),
+        .test_mode (test_mode),
+        .gated_clk (fill_clk)
+    );
+
+    always_ff @(posedge fill_clk) begin
         if (!rst_n) begin
             fill <= '0;
-        end else if (word_valid) begin
+        end else begin
             fill <= total[7:0];
         end
     end
 
     // Write from the fill position up in this lane, and the whole next lane. Bits past the word
     // only land where later words write, and a fill in lane 3 always finishes the block, so the
-    // write into lane 0 is the start of the next block.
-    always_ff @(posedge clk) begin
-        for (int l = 0; l < 4; l++) begin
+    // write into lane 0 is the start of the next block. Each lane has its own gate, and the fill
+    // position still selects the bits of the current lane.
+    for (genvar l = 0; l < 4; l++) begin : g_lane
+        clock_gate u_lane_gate (
+            .clk       (clk),
+            .enable    (word_valid && ((lane == 2'(l)) || (lane_next == 2'(l)))),
+            .test_mode (test_mode),
+            .gated_clk (lane_clk[l])
+        );
+
+        always_ff @(posedge lane_clk[l]) begin
             for (int i = 0; i < 64; i++) begin
-                if (word_valid && (((l == int'(lane)) && upper[i]) || (l == int'(lane_next)))) begin
+                if (upper[i] || (lane_next == 2'(l))) begin
                     assembly[64 * l + i] <= rotated[i];
                 end
             end
@@ -227,13 +267,18 @@
     end
 
     // Keep lane 0 of a finished block, since the next block overwrites it at once
-    always_ff @(posedge clk) begin
-        if (word_valid && complete) begin
-            held_lane <= assembly[63:0];
-            block_header <= header_current;
-            block_uncorrectable <= word_uncorrectable;
-            block_lag <= word_lag;
-        end
+    clock_gate u_held_gate (
+        .clk       (clk),
+        .enable    (word_valid && complete),
+        .test_mode (test_mode),
+        .gated_clk (held_clk)
+    );
+
+    always_ff @(posedge held_clk) begin
+        held_lane <= assembly[63:0];
+        block_header <= header_current;
+        block_uncorrectable <= word_uncorrectable;
+        block_lag <= word_lag;
     end
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/lane/pcs_transcode.sv b/rtl/lane/pcs_transcode.sv
--- a/rtl/lane/pcs_transcode.sv
+++ b/rtl/lane/pcs_transcode.sv
@@ -3,6 +3,7 @@
 module pcs_transcode (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         test_mode,
     input  logic         block_valid,
     input  logic         block_header,
     input  logic [255:0] block_payload,
@@ -32,6 +33,7 @@
     logic [3:0]  type_high;
     logic [7:0]  block_type;
     logic        type_valid;
+    logic        emit_clk;
 
     // Step through the four 66b blocks, one a cycle, starting at once
     assign emit = block_valid || active;
@@ -136,15 +138,20 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (emit) begin
-            blk_ctrl <= control;
-            blk_data <= payload;
-            blk_error <= invalid || (control && !type_valid);
-            blk_uncorrectable <= block_uncorrectable;
-            blk_pos <= position;
-            blk_lag <= block_lag;
-        end
+    clock_gate u_emit_gate (
+        .clk       (clk),
+        .enable    (emit),
+        .test_mode (test_mode),
+        .gated_clk (emit_clk)
+    );
+
+    always_ff @(posedge emit_clk) begin
+        blk_ctrl <= control;
+        blk_data <= payload;
+        blk_error <= invalid || (control && !type_valid);
+        blk_uncorrectable <= block_uncorrectable;
+        blk_pos <= position;
+        blk_lag <= block_lag;
     end
 
     // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
diff -ruN a/rtl/lane/rec_builder.sv b/rtl/lane/rec_builder.sv
--- a/rtl/lane/rec_builder.sv
+++ b/rtl/lane/rec_builder.sv
@@ -3,6 +3,7 @@
 module rec_builder (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic [63:0] time_bus,
     input  logic        cfg_enable,
     input  logic        frame_open,
@@ -58,6 +59,7 @@
     logic [63:0] word_ids;
     logic [63:0] word_exchange;
     logic [63:0] word_status;
+    logic        accept_clk;
 
     // Time the open frame from its start block
     always_ff @(posedge clk) begin
@@ -92,19 +94,24 @@
     end
 
     // Keep the fields that the next frame can overwrite before they are written
-    always_ff @(posedge clk) begin
-        if (accept) begin
-            timestamp <= time_bus - {60'd0, frame_lag};
-            duration <= (span[13:12] != 2'b00) ? 12'hFFF : span[11:0];
-            words <= frame_words;
-            uncorrectable <= frame_uncorrectable;
-            closing_sof_kind <= sof_kind;
-            eof_kind <= frame_eof_kind;
-            iu <= nvme_iu;
-            opcode <= nvme_opcode;
-            kept_first <= seen_first;
-            kept_second <= seen_second;
-        end
+    clock_gate u_accept_gate (
+        .clk       (clk),
+        .enable    (accept),
+        .test_mode (test_mode),
+        .gated_clk (accept_clk)
+    );
+
+    always_ff @(posedge accept_clk) begin
+        timestamp <= time_bus - {60'd0, frame_lag};
+        duration <= (span[13:12] != 2'b00) ? 12'hFFF : span[11:0];
+        words <= frame_words;
+        uncorrectable <= frame_uncorrectable;
+        closing_sof_kind <= sof_kind;
+        eof_kind <= frame_eof_kind;
+        iu <= nvme_iu;
+        opcode <= nvme_opcode;
+        kept_first <= seen_first;
+        kept_second <= seen_second;
     end
 
     // Write word 1 at once and word 2 next, because the next frame's start and first data block can
diff -ruN a/rtl/lane/rec_fifo.sv b/rtl/lane/rec_fifo.sv
--- a/rtl/lane/rec_fifo.sv
+++ b/rtl/lane/rec_fifo.sv
@@ -29,6 +29,7 @@
     logic        issue;
     logic        issued;
     logic [63:0] read_data;
+    logic        send_clk;
 
     // Write the record words into their slot
     assign write_last = word_valid && (word_index == 2'd3);
@@ -119,10 +120,15 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (issued) begin
-            rec_data <= read_data;
-        end
+    clock_gate u_send_gate (
+        .clk       (clk),
+        .enable    (issued),
+        .test_mode (test_mode),
+        .gated_clk (send_clk)
+    );
+
+    always_ff @(posedge send_clk) begin
+        rec_data <= read_data;
     end
 
     // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
