diff -ru a/rtl/lane/betio_lane.sv b/rtl/lane/betio_lane.sv
--- a/rtl/lane/betio_lane.sv
+++ b/rtl/lane/betio_lane.sv
@@ -66,7 +66,8 @@
     logic [59:0]  sw_data;
     logic         sw_first;
     logic         sw_last;
-    logic [3:0]   sw_lag;
+    logic         sw_block_end;
+    logic [4:0]   sw_lag;
     logic         sw_locked;
     logic         syn_valid;
     logic [139:0] syn;
@@ -97,19 +98,20 @@
     );
 
     lane_gearbox u_gearbox (
-        .clk       (clk),
-        .rst_n     (reset_n),
-        .test_mode (test_mode),
-        .in_valid  (phy_valid_q),
-        .in_data   (phy_data_q),
-        .skip_bit  (skip_bit),
-        .decode    (decode),
-        .sw_valid  (sw_valid),
-        .sw_data   (sw_data),
-        .sw_first  (sw_first),
-        .sw_last   (sw_last),
-        .sw_lag    (sw_lag),
-        .sw_locked (sw_locked)
+        .clk          (clk),
+        .rst_n        (reset_n),
+        .test_mode    (test_mode),
+        .in_valid     (phy_valid_q),
+        .in_data      (phy_data_q),
+        .skip_bit     (skip_bit),
+        .decode       (decode),
+        .sw_valid     (sw_valid),
+        .sw_data      (sw_data),
+        .sw_first     (sw_first),
+        .sw_last      (sw_last),
+        .sw_block_end (sw_block_end),
+        .sw_lag       (sw_lag),
+        .sw_locked    (sw_locked)
     );
 
     // Decoder: only codewords of the lock are decoded
@@ -165,27 +167,30 @@
     // Codeword ring and release
     logic         write_strobe;
     logic         read_enable;
+    logic         read_block_end;
     logic [59:0]  read_data;
-    logic [3:0]   read_lag;
+    logic [4:0]   read_lag;
     logic         cw_valid;
     logic [59:0]  cw_data;
     logic [2:0]   cw_count;
     logic         cw_first;
     logic         cw_uncorrectable;
-    logic [3:0]   cw_lag;
+    logic [4:0]   cw_lag;
 
     rs_buffer u_buffer (
-        .clk          (clk),
-        .rst_n        (reset_n),
-        .test_mode    (test_mode),
-        .sw_valid     (sw_valid),
-        .sw_data      (sw_data),
-        .sw_lag       (sw_lag),
-        .sw_locked    (sw_locked),
-        .write_strobe (write_strobe),
-        .read_enable  (read_enable),
-        .read_data    (read_data),
-        .read_lag     (read_lag)
+        .clk            (clk),
+        .rst_n          (reset_n),
+        .test_mode      (test_mode),
+        .sw_valid       (sw_valid),
+        .sw_data        (sw_data),
+        .sw_lag         (sw_lag),
+        .sw_block_end   (sw_block_end),
+        .sw_locked      (sw_locked),
+        .write_strobe   (write_strobe),
+        .read_enable    (read_enable),
+        .read_block_end (read_block_end),
+        .read_data      (read_data),
+        .read_lag       (read_lag)
     );
 
     rs_correct #(
@@ -198,6 +203,7 @@
         .read_enable            (read_enable),
         .read_data              (read_data),
         .read_lag               (read_lag),
+        .read_block_end         (read_block_end),
         .err_valid              (err_valid),
         .err_count              (err_count),
         .err_pos                (err_pos),
@@ -219,13 +225,13 @@
     logic         block_header;
     logic [255:0] block_payload;
     logic         block_uncorrectable;
-    logic [3:0]   block_lag;
+    logic [4:0]   block_lag;
     logic         blk_valid;
     logic         blk_ctrl;
     logic [63:0]  blk_data;
     logic         blk_error;
     logic         blk_uncorrectable;
-    logic [3:0]   blk_lag;
+    logic [4:0]   blk_lag;
 
     pcs_descramble u_descramble (
         .clk                 (clk),
@@ -270,7 +276,7 @@
     logic [1:0]   frame_eof_kind;
     logic [9:0]   frame_words;
     logic         frame_uncorrectable;
-    logic [3:0]   frame_lag;
+    logic [4:0]   frame_lag;
     logic [63:0]  frame_data;
     logic         capture_first;
     logic         capture_second;
@@ -362,8 +368,11 @@
 
     // Records
     logic         fifo_room;
+    logic         record_reserve;
     logic         word_valid;
     logic [1:0]   word_index;
+    logic [1:0]   word_record;
+    logic         word_last;
     logic [63:0]  word_data;
 
     rec_builder u_builder (
@@ -393,24 +402,30 @@
         .nvme_opcode         (nvme_opcode),
         .crc_error           (crc_error),
         .fifo_room           (fifo_room),
+        .record_reserve      (record_reserve),
         .word_valid          (word_valid),
         .word_index          (word_index),
+        .word_record         (word_record),
+        .word_last           (word_last),
         .word_data           (word_data),
         .rec_stamp           (rec_stamp),
         .stat_rec_drop       (stat_rec_drop)
     );
 
     rec_fifo u_fifo (
-        .clk        (clk),
-        .rst_n      (reset_n),
-        .test_mode  (test_mode),
-        .word_valid (word_valid),
-        .word_index (word_index),
-        .word_data  (word_data),
-        .fifo_room  (fifo_room),
-        .rec_credit (rec_credit_q),
-        .rec_valid  (rec_valid),
-        .rec_data   (rec_data)
+        .clk            (clk),
+        .rst_n          (reset_n),
+        .test_mode      (test_mode),
+        .word_valid     (word_valid),
+        .word_index     (word_index),
+        .word_record    (word_record),
+        .word_last      (word_last),
+        .word_data      (word_data),
+        .record_reserve (record_reserve),
+        .fifo_room      (fifo_room),
+        .rec_credit     (rec_credit_q),
+        .rec_valid      (rec_valid),
+        .rec_data       (rec_data)
     );
 
 endmodule
diff -ru a/rtl/lane/fc_framer.sv b/rtl/lane/fc_framer.sv
--- a/rtl/lane/fc_framer.sv
+++ b/rtl/lane/fc_framer.sv
@@ -9,7 +9,7 @@
     input  logic [63:0] blk_data,
     input  logic        blk_error,
     input  logic        blk_uncorrectable,
-    input  logic [3:0]  blk_lag,
+    input  logic [4:0]  blk_lag,
     output logic        frame_open,
     output logic [1:0]  frame_sof_kind,
     output logic        frame_close,
@@ -17,7 +17,7 @@
     output logic [1:0]  frame_eof_kind,
     output logic [9:0]  frame_words,
     output logic        frame_uncorrectable,
-    output logic [3:0]  frame_lag,
+    output logic [4:0]  frame_lag,
     output logic [63:0] frame_data,
     output logic        capture_first,
     output logic        capture_second,
diff -ru a/rtl/lane/lane_gearbox.sv b/rtl/lane/lane_gearbox.sv
--- a/rtl/lane/lane_gearbox.sv
+++ b/rtl/lane/lane_gearbox.sv
@@ -12,7 +12,8 @@
     output logic [59:0] sw_data,
     output logic        sw_first,
     output logic        sw_last,
-    output logic [3:0]  sw_lag,
+    output logic        sw_block_end,
+    output logic [4:0]  sw_lag,
     output logic        sw_locked
 );
 
@@ -21,6 +22,39 @@
     localparam int SLOTS = 11;
     localparam int LAST_WORD = 87;
 
+    // Lag bound: a 257b block's last bit waits at most 19 cycles for the rest of its ring word (two
+    // PMA word steps with 17 idle cycles between them), and the word then leaves 2 cycles later
+    localparam logic [4:0] LAG_BOUND = 5'd21;
+    localparam logic [4:0] SPREAD_BOUND = 5'd19;
+
+    // Bit of each ring word that gives its lag: the last bit of the 257b block that ends in the
+    // word, or the word's own last bit where no block ends
+    function automatic logic [5:0] lag_bit(input logic [6:0] index);
+        case (index)
+            7'd4:    lag_bit = 6'd16;
+            7'd8:    lag_bit = 6'd33;
+            7'd12:   lag_bit = 6'd50;
+            7'd17:   lag_bit = 6'd7;
+            7'd21:   lag_bit = 6'd24;
+            7'd25:   lag_bit = 6'd41;
+            7'd29:   lag_bit = 6'd58;
+            7'd34:   lag_bit = 6'd15;
+            7'd38:   lag_bit = 6'd32;
+            7'd42:   lag_bit = 6'd49;
+            7'd47:   lag_bit = 6'd6;
+            7'd51:   lag_bit = 6'd23;
+            7'd55:   lag_bit = 6'd40;
+            7'd59:   lag_bit = 6'd57;
+            7'd64:   lag_bit = 6'd14;
+            7'd68:   lag_bit = 6'd31;
+            7'd72:   lag_bit = 6'd48;
+            7'd77:   lag_bit = 6'd5;
+            7'd81:   lag_bit = 6'd22;
+            7'd85:   lag_bit = 6'd39;
+            default: lag_bit = 6'd59;
+        endcase
+    endfunction
+
     logic [SLOTS-1:0] write_slot;
     logic [SLOTS-1:0] read_slot;
     logic [SLOTS-1:0] read_slot_1;
@@ -44,12 +78,16 @@
     logic [39:0]      head_data;
     logic [39:0]      next_data;
     logic [18:0]      third_data;
+    logic [4:0]       head_time;
     logic [4:0]       next_time;
     logic [4:0]       third_time;
     logic [98:0]      window_next;
     logic [4:0]       arrival_next;
+    logic [6:0]       lag_position;
+    logic [4:0]       block_arrival_next;
     logic [98:0]      window;
     logic [4:0]       arrival;
+    logic [4:0]       block_arrival;
     logic             window_clk;
     logic [98:0]      window_shifted;
 
@@ -64,7 +102,8 @@
     logic [3:0]       fill_next;
     logic [SLOTS-1:0] read_slot_next;
     logic [4:0]       age;
-    logic [3:0]       lag;
+    logic [4:0]       block_age;
+    logic [4:0]       lag;
     logic             word_clk;
 
     // Store one PMA word per slot behind its own clock gate
@@ -96,12 +135,14 @@
         head_data = '0;
         next_data = '0;
         third_data = '0;
+        head_time = '0;
         next_time = '0;
         third_time = '0;
         for (int i = 0; i < SLOTS; i++) begin
             head_data = head_data | ({40{read_slot[i]}} & slot_data[i]);
             next_data = next_data | ({40{read_slot_1[i]}} & slot_data[i]);
             third_data = third_data | ({19{read_slot_2[i]}} & slot_data[i][18:0]);
+            head_time = head_time | ({5{read_slot[i]}} & slot_time[i]);
             next_time = next_time | ({5{read_slot_1[i]}} & slot_time[i]);
             third_time = third_time | ({5{read_slot_2[i]}} & slot_time[i]);
         end
@@ -127,6 +168,19 @@
         end
     end
 
+    // Find the PMA word that holds the next word's lag bit, and take its arrival
+    assign lag_position = {1'b0, offset} + {1'b0, lag_bit(word_index)};
+
+    always_comb begin
+        if (lag_position < 7'd40) begin
+            block_arrival_next = (in_valid && fill_low[0]) ? now : head_time;
+        end else if (lag_position < 7'd80) begin
+            block_arrival_next = (in_valid && fill_low[1]) ? now : next_time;
+        end else begin
+            block_arrival_next = (in_valid && fill_low[2]) ? now : third_time;
+        end
+    end
+
     clock_gate u_window_gate (
         .clk       (clk),
         .enable    (~emit),
@@ -137,6 +191,7 @@
     always_ff @(posedge window_clk) begin
         window <= window_next;
         arrival <= arrival_next;
+        block_arrival <= block_arrival_next;
     end
 
     // Align the next word to bit 0
@@ -172,9 +227,12 @@
         endcase
     end
 
-    // Count the lag from the PMA word that holds the last bit
+    // Count the lag from the PMA word that holds the lag bit. Only a pause inside a codeword, which
+    // the line rules exclude, takes it past the bound, and it is then held at the bound, so that no
+    // stamp lies further back than the merge allows for.
+    assign block_age = now + 5'd1 - block_arrival;
+    assign lag = (block_age > LAG_BOUND) ? LAG_BOUND : block_age;
     assign age = now + 5'd1 - arrival;
-    assign lag = (age > 5'd15) ? 4'd15 : age[3:0];
 
     // Update pointers and counters
     always_ff @(posedge clk) begin
@@ -256,6 +314,7 @@
         sw_data <= window_shifted[59:0];
         sw_first <= word_index == '0;
         sw_last <= last_word;
+        sw_block_end <= lag_bit(word_index) != 6'd59;
         sw_lag <= lag;
         sw_locked <= (word_index == '0) ? decode : codeword_decode;
     end
@@ -275,7 +334,12 @@
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(in_valid && fill == 4'(SLOTS) && pop == 2'd0))
         else $error("lane_gearbox: word buffer overflow");
 
-    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !sw_valid || sw_lag <= 4'd13)
-        else $error("lane_gearbox: lag %0d above 13", sw_lag);
+    // The word's last PMA word waits at most 13 cycles, and while the word's own PMA words come
+    // under the line rules its lag stays within the bound
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !emit || age <= 5'd13)
+        else $error("lane_gearbox: word left %0d cycles after its last PMA word", age);
+
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !emit || (block_age - age) > SPREAD_BOUND || block_age <= LAG_BOUND)
+        else $error("lane_gearbox: lag %0d above %0d", block_age, LAG_BOUND);
 
 endmodule
diff -ru a/rtl/lane/pcs_descramble.sv b/rtl/lane/pcs_descramble.sv
--- a/rtl/lane/pcs_descramble.sv
+++ b/rtl/lane/pcs_descramble.sv
@@ -9,23 +9,25 @@
     input  logic [2:0]   cw_count,
     input  logic         cw_first,
     input  logic         cw_uncorrectable,
-    input  logic [3:0]   cw_lag,
+    input  logic [4:0]   cw_lag,
     output logic         block_valid,
     output logic         block_header,
     output logic [255:0] block_payload,
     output logic         block_uncorrectable,
-    output logic [3:0]   block_lag
+    output logic [4:0]   block_lag
 );
 
-    // A gap this long in the word stream can only be a loss of lock
-    localparam int RESTART_GAP = 255;
+    // A gap this long in the word stream can only be a loss of lock. A pause of 254 cycles after a
+    // codeword's last PMA word leaves at most 272 cycles without a ring word, and a loss of lock at
+    // least 370, since the hunt then passes two codewords before the next one is written.
+    localparam int RESTART_GAP = 320;
 
     localparam logic [8:0] HEADER_STEP = 9'd197;
 
     logic        message_word;
     logic        short_word;
 
-    logic [7:0]  gap;
+    logic [8:0]  gap;
     logic        synced;
     logic        take;
     logic        fresh;
@@ -50,7 +52,7 @@
     logic        word_first;
     logic        word_fresh;
     logic        word_uncorrectable;
-    logic [3:0]  word_lag;
+    logic [4:0]  word_lag;
 
     logic [7:0]   fill;
     logic [7:0]   base;
@@ -76,14 +78,15 @@
     assign message_word = cw_valid && (cw_count != 3'd0);
     assign short_word = (cw_count == 3'd4);
 
-    // Track restarts of the stream by the gap between words
+    // Track restarts of the stream by the gap between words of any kind. Parity words count, so that
+    // a pause between codewords is measured from the codeword's last word.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             gap <= '0;
-        end else if (message_word) begin
+        end else if (cw_valid) begin
             gap <= '0;
-        end else if (gap != 8'(RESTART_GAP)) begin
-            gap <= gap + 8'd1;
+        end else if (gap != 9'(RESTART_GAP)) begin
+            gap <= gap + 9'd1;
         end
     end
 
@@ -92,7 +95,7 @@
             synced <= 1'b0;
         end else if (message_word && cw_first) begin
             synced <= 1'b1;
-        end else if (gap == 8'(RESTART_GAP)) begin
+        end else if (gap == 9'(RESTART_GAP)) begin
             synced <= 1'b0;
         end
     end
diff -ru a/rtl/lane/pcs_transcode.sv b/rtl/lane/pcs_transcode.sv
--- a/rtl/lane/pcs_transcode.sv
+++ b/rtl/lane/pcs_transcode.sv
@@ -8,14 +8,14 @@
     input  logic         block_header,
     input  logic [255:0] block_payload,
     input  logic         block_uncorrectable,
-    input  logic [3:0]   block_lag,
+    input  logic [4:0]   block_lag,
     output logic         blk_valid,
     output logic         blk_ctrl,
     output logic [63:0]  blk_data,
     output logic         blk_error,
     output logic         blk_uncorrectable,
     output logic [1:0]   blk_pos,
-    output logic [3:0]   blk_lag
+    output logic [4:0]   blk_lag
 );
 
     logic        active;
diff -ru a/rtl/lane/rec_builder.sv b/rtl/lane/rec_builder.sv
--- a/rtl/lane/rec_builder.sv
+++ b/rtl/lane/rec_builder.sv
@@ -12,7 +12,7 @@
     input  logic [1:0]  frame_eof_kind,
     input  logic [9:0]  frame_words,
     input  logic        frame_uncorrectable,
-    input  logic [3:0]  frame_lag,
+    input  logic [4:0]  frame_lag,
     input  logic [7:0]  r_ctl,
     input  logic [23:0] d_id,
     input  logic [23:0] s_id,
@@ -27,8 +27,11 @@
     input  logic [7:0]  nvme_opcode,
     input  logic        crc_error,
     input  logic        fifo_room,
+    output logic        record_reserve,
     output logic        word_valid,
     output logic [1:0]  word_index,
+    output logic [1:0]  word_record,
+    output logic        word_last,
     output logic [63:0] word_data,
     output logic        rec_stamp,
     output logic        stat_rec_drop
@@ -36,30 +39,63 @@
 
     localparam logic [12:0] AGE_LIMIT = 13'h1FFF;
 
+    // Word 1 leaves on the close and word 2 on the next cycle, from the header fields. The status and
+    // timestamp words wait for the free cycles between, status first once the CRC result is in. Closes
+    // at least two cycles apart (at most two in a 257b block's four 66b blocks, blocks at least eight
+    // cycles apart) never have more than three records in the builder, nor more than two without their
+    // status word. Only frames of a lone start block close on consecutive cycles, and a run of them can
+    // outpace the write port.
+    localparam logic [1:0] RECORDS = 2'd3;
+    localparam logic [1:0] STATUSES = 2'd2;
+
     logic [12:0] age;
     logic [1:0]  sof_kind;
-    logic [3:0]  sof_lag;
+    logic [4:0]  sof_lag;
     logic [13:0] span;
 
-    logic [1:0]  sequence_step;
-    logic        ready;
     logic        accept;
-
-    logic [63:0] timestamp;
-    logic [11:0] duration;
-    logic [9:0]  words;
-    logic        uncorrectable;
-    logic [1:0]  closing_sof_kind;
-    logic [1:0]  eof_kind;
-    logic [1:0]  iu;
-    logic [7:0]  opcode;
+    logic        entry_free;
+    logic        exchange_live;
+    logic        exchange_defer;
     logic        kept_first;
     logic        kept_second;
-
     logic [63:0] word_ids;
     logic [63:0] word_exchange;
+    logic [63:0] held_exchange;
+    logic        hold_clk;
+
+    logic [1:0]  count;
+    logic [2:0]  head;
+    logic [2:0]  tail;
+    logic [2:0]  newest;
+    logic [1:0]  status_count;
+    logic        status_head;
+    logic        status_tail;
+    logic        check_slot;
+    logic [2:0]  check_due;
+
+    logic        head_exchange_due;
+    logic        head_exchange_held;
+    logic        head_stamp_done;
+    logic        head_status_done;
+    logic        head_checked;
+    logic        head_crc;
+    logic        write_exchange;
+    logic        write_status;
+    logic        write_stamp;
+    logic [5:0]  head_stamp_low;
+    logic [63:0] stamp;
+    logic [36:0] head_status;
     logic [63:0] word_status;
-    logic        accept_clk;
+
+    logic [5:0]  record_stamp_low [3];
+    logic [2:0]  exchange_due;
+    logic [2:0]  exchange_held;
+    logic [2:0]  stamp_done;
+    logic [2:0]  status_done;
+    logic [36:0] waiting_status [2];
+    logic [1:0]  waiting_crc_error;
+    logic [1:0]  checked;
 
     // Time the open frame from its start block
     always_ff @(posedge clk) begin
@@ -77,78 +113,252 @@
         end
     end
 
-    assign span = {1'b0, age} + {10'd0, sof_lag} - {10'd0, frame_lag};
+    assign span = {1'b0, age} + {9'd0, sof_lag} - {9'd0, frame_lag};
 
-    // Accept a record only when the write port is free and a slot is left
-    assign ready = fifo_room && (sequence_step == 2'd0);
-    assign accept = frame_close && cfg_enable && ready;
+    // Take a record while the FIFO has room for it and the builder has room for its fields
+    assign entry_free = (count != RECORDS) && (status_count != STATUSES);
+    assign accept = frame_close && cfg_enable && fifo_room && entry_free;
+    assign record_reserve = accept;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             rec_stamp <= 1'b0;
             stat_rec_drop <= 1'b0;
+            exchange_live <= 1'b0;
+            check_due <= '0;
         end else begin
             rec_stamp <= accept;
-            stat_rec_drop <= frame_close && cfg_enable && !ready;
+            stat_rec_drop <= frame_close && cfg_enable && !(fifo_room && entry_free);
+            exchange_live <= accept;
+            check_due <= {check_due[1:0], accept};
         end
     end
 
-    // Keep the fields that the next frame can overwrite before they are written
-    clock_gate u_accept_gate (
+    // Keep the block flags of the last record for its exchange word, whose fields the next frame's
+    // blocks overwrite from the second cycle after the close
+    always_ff @(posedge clk) begin
+        if (accept) begin
+            kept_first <= seen_first;
+            kept_second <= seen_second;
+        end
+    end
+
+    assign word_ids = {fc_type, r_ctl, s_id, d_id};
+    assign word_exchange = {kept_first ? seq_id : 8'h00,
+                            kept_first ? f_ctl : 24'h000000,
+                            kept_second ? rx_id : 16'h0000,
+                            kept_second ? ox_id : 16'h0000};
+
+    // Hold the exchange word of a record whose next close takes its cycle. A record closed on the cycle
+    // after another is a lone start block with an empty exchange word, so only the first record of such
+    // a run has fields to hold.
+    assign exchange_defer = accept && exchange_live;
+
+    clock_gate u_hold_gate (
         .clk       (clk),
-        .enable    (accept),
+        .enable    (exchange_defer && (kept_first || kept_second)),
         .test_mode (test_mode),
-        .gated_clk (accept_clk)
+        .gated_clk (hold_clk)
     );
 
-    always_ff @(posedge accept_clk) begin
-        timestamp <= time_bus - {60'd0, frame_lag};
-        duration <= (span[13:12] != 2'b00) ? 12'hFFF : span[11:0];
-        words <= frame_words;
-        uncorrectable <= frame_uncorrectable;
-        closing_sof_kind <= sof_kind;
-        eof_kind <= frame_eof_kind;
-        iu <= nvme_iu;
-        opcode <= nvme_opcode;
-        kept_first <= seen_first;
-        kept_second <= seen_second;
+    always_ff @(posedge hold_clk) begin
+        held_exchange <= word_exchange;
     end
 
-    // Write word 1 at once and word 2 next, because the next frame's start and first data block can
-    // overwrite their header fields in those two cycles. Word 3 goes last, when the CRC result is in.
+    // Step the record and status pointers
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            sequence_step <= '0;
-        end else if (accept) begin
-            sequence_step <= 2'd1;
-        end else if (sequence_step != 2'd0) begin
-            sequence_step <= sequence_step + 2'd1;
+            count <= '0;
+            head <= 3'b001;
+            tail <= 3'b001;
+            status_count <= '0;
+            status_head <= 1'b0;
+            status_tail <= 1'b0;
+        end else begin
+            count <= count + {1'b0, accept} - {1'b0, word_last};
+            if (accept) begin
+                tail <= {tail[1:0], tail[2]};
+                status_tail <= !status_tail;
+            end
+            if (word_last) begin
+                head <= {head[1:0], head[2]};
+            end
+            status_count <= status_count + {1'b0, accept} - {1'b0, write_status};
+            if (write_status) begin
+                status_head <= !status_head;
+            end
         end
     end
 
-    assign word_ids = {fc_type, r_ctl, s_id, d_id};
-    assign word_exchange = {kept_first ? seq_id : 8'h00,
-                            kept_first ? f_ctl : 24'h000000,
-                            kept_second ? rx_id : 16'h0000,
-                            kept_second ? ox_id : 16'h0000};
-    assign word_status = {26'd0, opcode, iu, eof_kind, closing_sof_kind, uncorrectable, crc_error, words, duration};
+    assign newest = {tail[0], tail[2:1]};
+
+    // The record closed three cycles ago sits behind those closed since
+    assign check_slot = status_tail ^ !(check_due[0] ^ check_due[1]);
 
-    assign word_valid = accept || (sequence_step != 2'd0);
+    // Keep each record's timestamp bits and what it still has to write
+    for (genvar r = 0; r < 3; r++) begin : g_record
+        logic       record_clk;
+        logic [5:0] stamp_low;
+
+        clock_gate u_close_gate (
+            .clk       (clk),
+            .enable    (accept && tail[r]),
+            .test_mode (test_mode),
+            .gated_clk (record_clk)
+        );
+
+        always_ff @(posedge record_clk) begin
+            stamp_low <= time_bus[5:0] - {1'b0, frame_lag};
+        end
+
+        assign record_stamp_low[r] = stamp_low;
+
+        always_ff @(posedge clk) begin
+            if (!rst_n) begin
+                exchange_due[r] <= 1'b0;
+                exchange_held[r] <= 1'b0;
+                stamp_done[r] <= 1'b0;
+                status_done[r] <= 1'b0;
+            end else if (accept && tail[r]) begin
+                exchange_due[r] <= 1'b0;
+                exchange_held[r] <= 1'b0;
+                stamp_done[r] <= 1'b0;
+                status_done[r] <= 1'b0;
+            end else begin
+                if (exchange_defer && newest[r]) begin
+                    exchange_due[r] <= 1'b1;
+                    exchange_held[r] <= kept_first || kept_second;
+                end else if (write_exchange && head[r]) begin
+                    exchange_due[r] <= 1'b0;
+                end
+                if (write_stamp && head[r]) begin
+                    stamp_done[r] <= 1'b1;
+                end
+                if (write_status && head[r]) begin
+                    status_done[r] <= 1'b1;
+                end
+            end
+        end
+    end
+
+    // Keep each waiting status word's fields and its CRC result
+    for (genvar s = 0; s < 2; s++) begin : g_status
+        logic        status_clk;
+        logic        check_clk;
+        logic [36:0] status;
+        logic        kept_crc_error;
+
+        clock_gate u_close_gate (
+            .clk       (clk),
+            .enable    (accept && (status_tail == 1'(s))),
+            .test_mode (test_mode),
+            .gated_clk (status_clk)
+        );
+
+        always_ff @(posedge status_clk) begin
+            status <= {nvme_opcode, nvme_iu, frame_eof_kind, sof_kind, frame_uncorrectable, frame_words,
+                       (span[13:12] != 2'b00) ? 12'hFFF : span[11:0]};
+        end
+
+        clock_gate u_check_gate (
+            .clk       (clk),
+            .enable    (check_due[2] && (check_slot == 1'(s))),
+            .test_mode (test_mode),
+            .gated_clk (check_clk)
+        );
+
+        always_ff @(posedge check_clk) begin
+            kept_crc_error <= crc_error;
+        end
+
+        assign waiting_status[s] = status;
+        assign waiting_crc_error[s] = kept_crc_error;
+
+        always_ff @(posedge clk) begin
+            if (!rst_n) begin
+                checked[s] <= 1'b0;
+            end else if (accept && (status_tail == 1'(s))) begin
+                checked[s] <= 1'b0;
+            end else if (check_due[2] && (check_slot == 1'(s))) begin
+                checked[s] <= 1'b1;
+            end
+        end
+    end
+
+    // Fill the free cycles with the oldest record's words: word 2 if it waited, word 3 once the CRC result
+    // is in, and word 0. The CRC result is valid on the third cycle after the close only.
+    assign head_exchange_due = (exchange_due & head) != 3'd0;
+    assign head_exchange_held = (exchange_held & head) != 3'd0;
+    assign head_stamp_done = (stamp_done & head) != 3'd0;
+    assign head_status_done = (status_done & head) != 3'd0;
+    assign head_stamp_low = ({6{head[0]}} & record_stamp_low[0]) | ({6{head[1]}} & record_stamp_low[1])
+                          | ({6{head[2]}} & record_stamp_low[2]);
+
+    assign head_checked = checked[status_head] || (check_due[2] && (check_slot == status_head));
+    assign head_crc = checked[status_head] ? waiting_crc_error[status_head] : crc_error;
+    assign head_status = waiting_status[status_head];
+
+    assign write_exchange = !accept && !exchange_live && (count != 2'd0) && head_exchange_due;
+    assign write_status = !accept && !exchange_live && (count != 2'd0) && !head_exchange_due && !head_status_done
+                          && head_checked;
+    assign write_stamp = !accept && !exchange_live && (count != 2'd0) && !head_exchange_due && !head_stamp_done
+                         && !(!head_status_done && head_checked);
+    assign word_last = (write_status && head_stamp_done) || (write_stamp && head_status_done);
+
+    // Rebuild the timestamp from its low bits, which the time bus passed less than 64 cycles ago
+    assign stamp = {time_bus[63:6] - {57'd0, time_bus[5:0] < head_stamp_low}, head_stamp_low};
+    assign word_status = {26'd0, head_status[36:22], head_crc, head_status[21:0]};
+
+    // Place each word in its record's slot, counted from the oldest record still being written
+    assign word_valid = accept || exchange_live || write_exchange || write_status || write_stamp;
 
     always_comb begin
         if (accept) begin
-            word_index = 2'd1;
-            word_data = word_ids;
-        end else if (sequence_step == 2'd1) begin
-            word_index = 2'd2;
-            word_data = word_exchange;
-        end else if (sequence_step == 2'd2) begin
-            word_index = 2'd0;
-            word_data = timestamp;
+            word_record = count;
+        end else if (exchange_live) begin
+            word_record = count - 2'd1;
         end else begin
-            word_index = 2'd3;
-            word_data = word_status;
+            word_record = 2'd0;
+        end
+    end
+
+    assign word_index = {(exchange_live && !accept) || write_exchange || write_status, accept || write_status};
+
+    // A word 2 that waited without header fields is zero
+    assign word_data = ({64{accept}} & word_ids)
+                     | ({64{exchange_live && !accept}} & word_exchange)
+                     | ({64{write_exchange && head_exchange_held}} & held_exchange)
+                     | ({64{write_status}} & word_status)
+                     | ({64{write_stamp}} & stamp);
+
+    // Note two closes on consecutive cycles since the builder was last empty
+    logic crowded;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            crowded <= 1'b0;
+        end else if (frame_close && exchange_live) begin
+            crowded <= 1'b1;
+        end else if (count == 2'd0) begin
+            crowded <= 1'b0;
+        end
+    end
+
+    // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
+    localparam logic [15:0] CHECK_MARK = 16'hA5C3;
+
+    logic [15:0] check_mark;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            check_mark <= CHECK_MARK;
         end
     end
 
+    // Never hold two exchange words, and refuse a record for want of room only in a crowded run
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK)
+                     !(exchange_defer && (kept_first || kept_second) && ((exchange_due & exchange_held) != 3'd0)));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK)
+                     !(frame_close && cfg_enable && fifo_room && !entry_free && !crowded && !exchange_live));
+
 endmodule
diff -ru a/rtl/lane/rec_fifo.sv b/rtl/lane/rec_fifo.sv
--- a/rtl/lane/rec_fifo.sv
+++ b/rtl/lane/rec_fifo.sv
@@ -6,7 +6,10 @@
     input  logic        test_mode,
     input  logic        word_valid,
     input  logic [1:0]  word_index,
+    input  logic [1:0]  word_record,
+    input  logic        word_last,
     input  logic [63:0] word_data,
+    input  logic        record_reserve,
     output logic        fifo_room,
     input  logic        rec_credit,
     output logic        rec_valid,
@@ -21,6 +24,8 @@
     logic        read_last;
     logic [4:0]  held;
     logic [4:0]  held_next;
+    logic [4:0]  reserved;
+    logic [4:0]  reserved_next;
     logic        stored;
 
     logic [3:0]  credits;
@@ -31,8 +36,9 @@
     logic [63:0] read_data;
     logic        send_clk;
 
-    // Write the record words into their slot
-    assign write_last = word_valid && (word_index == 2'd3);
+    // Write the record words into their slot, counted from the oldest record still being written.
+    // Records finish in order.
+    assign write_last = word_valid && word_last;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -54,16 +60,28 @@
         end
     end
 
+    // Count records from their close, while the builder still holds them, to their last word read
+    always_comb begin
+        reserved_next = reserved;
+        if (record_reserve && !read_last) begin
+            reserved_next = reserved + 5'd1;
+        end else if (read_last && !record_reserve) begin
+            reserved_next = reserved - 5'd1;
+        end
+    end
+
     // Keep the flags that start a read or stop a record in flops
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             held <= '0;
+            reserved <= '0;
             stored <= 1'b0;
             fifo_room <= 1'b1;
         end else begin
             held <= held_next;
+            reserved <= reserved_next;
             stored <= (held_next != 5'd0);
-            fifo_room <= (held_next != RECORDS);
+            fifo_room <= (reserved_next != RECORDS);
         end
     end
 
@@ -102,7 +120,7 @@
         .clk           (clk),
         .test_mode     (test_mode),
         .write_enable  (word_valid),
-        .write_address ({write_record, word_index}),
+        .write_address ({write_record + {2'd0, word_record}, word_index}),
         .write_data    (word_data),
         .read_enable   (issue),
         .read_address  (read_word),
@@ -143,7 +161,7 @@
     end
 
     // Never write over an unsent record, never send without a credit
-    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) held <= RECORDS);
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) held <= reserved && reserved <= RECORDS);
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(word_valid && (word_index == 2'd1) && (held == RECORDS)));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(issue && (credits == 4'd0)));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(rec_credit && !issue && (credits == 4'hF)));
diff -ru a/rtl/lane/rs_buffer.sv b/rtl/lane/rs_buffer.sv
--- a/rtl/lane/rs_buffer.sv
+++ b/rtl/lane/rs_buffer.sv
@@ -6,16 +6,23 @@
     input  logic        test_mode,
     input  logic        sw_valid,
     input  logic [59:0] sw_data,
-    input  logic [3:0]  sw_lag,
+    input  logic [4:0]  sw_lag,
+    input  logic        sw_block_end,
     input  logic        sw_locked,
     output logic        write_strobe,
     input  logic        read_enable,
+    input  logic        read_block_end,
     output logic [59:0] read_data,
-    output logic [3:0]  read_lag
+    output logic [4:0]  read_lag
 );
 
     localparam int WORDS = 256;
 
+    // The macros hold four bits of the lag beside the word. The fifth, needed only by the words in
+    // which a 257b block ends, waits in flops: the ring holds at most 225 words, and no 225 words
+    // in a row hold more than 52 block ends.
+    localparam int ENDS = 56;
+
     logic [7:0]  write_address;
     logic [7:0]  read_address;
     logic        read_upper;
@@ -46,11 +53,53 @@
         .gated_clk (write_clk)
     );
 
+    logic [5:0]  end_write;
+    logic [5:0]  end_read;
+    logic [5:0]  ends_held;
+    logic        high_bit;
+
     always_ff @(posedge write_clk) begin
         if (!rst_n) begin
             write_address <= '0;
+            end_write <= '0;
         end else begin
             write_address <= write_address + 8'd1;
+            if (sw_block_end) begin
+                end_write <= (end_write == 6'(ENDS - 1)) ? '0 : end_write + 6'd1;
+            end
+        end
+    end
+
+    // Keep the high lag bit of each block end in seven groups of eight flops
+    logic [63:0]     end_high;
+    logic [6:0]      end_clk;
+
+    for (genvar g = 0; g < ENDS / 8; g++) begin : g_ends
+        logic [7:0] high;
+
+        clock_gate u_end_gate (
+            .clk       (clk),
+            .enable    (write_strobe & sw_block_end & (end_write[5:3] == 3'(g))),
+            .test_mode (test_mode),
+            .gated_clk (end_clk[g])
+        );
+
+        always_ff @(posedge end_clk[g]) begin
+            for (int i = 0; i < 8; i++) begin
+                if (end_write[2:0] == 3'(i)) begin
+                    high[i] <= sw_lag[4];
+                end
+            end
+        end
+
+        assign end_high[8 * g +: 8] = high;
+    end
+
+    assign end_high[63:ENDS] = '0;
+    always_comb begin
+        ends_held = end_write - end_read;
+        if (end_write < end_read) begin
+            ends_held = end_write + 6'(ENDS) - end_read;
         end
     end
 
@@ -60,7 +109,7 @@
         .test_mode     (test_mode),
         .write_enable  (write_strobe & ~write_address[7]),
         .write_address (write_address[6:0]),
-        .write_data    ({sw_lag, sw_data}),
+        .write_data    ({sw_lag[3:0], sw_data}),
         .read_enable   (read_enable & ~read_address[7]),
         .read_address  (read_address[6:0]),
         .read_data     (lower_data)
@@ -71,7 +120,7 @@
         .test_mode     (test_mode),
         .write_enable  (write_strobe & write_address[7]),
         .write_address (write_address[6:0]),
-        .write_data    ({sw_lag, sw_data}),
+        .write_data    ({sw_lag[3:0], sw_data}),
         .read_enable   (read_enable & read_address[7]),
         .read_address  (read_address[6:0]),
         .read_data     (upper_data)
@@ -89,15 +138,21 @@
         if (!rst_n) begin
             read_address <= '0;
             read_upper <= 1'b0;
+            end_read <= '0;
+            high_bit <= 1'b0;
         end else begin
             read_address <= read_address + 8'd1;
             read_upper <= read_address[7];
+            high_bit <= read_block_end & end_high[end_read];
+            if (read_block_end) begin
+                end_read <= (end_read == 6'(ENDS - 1)) ? '0 : end_read + 6'd1;
+            end
         end
     end
 
     assign word = read_upper ? upper_data : lower_data;
     assign read_data = word[59:0];
-    assign read_lag = word[63:60];
+    assign read_lag = {high_bit, word[63:60]};
 
     // Arm the checks once a reset has written this mark, since netlist-level runs start from random values
     localparam logic [15:0] CHECK_MARK = 16'hA5C3;
@@ -117,4 +172,10 @@
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(read_enable && occupancy == '0))
         else $error("rs_buffer: read from an empty ring");
 
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) {1'b0, ends_held} + {6'd0, write_strobe & sw_block_end} < 7'(ENDS))
+        else $error("rs_buffer: block end bits overflow");
+
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_mark !== CHECK_MARK) !(read_enable && read_block_end && ends_held == '0))
+        else $error("rs_buffer: block end read with none held");
+
 endmodule
diff -ru a/rtl/lane/rs_correct.sv b/rtl/lane/rs_correct.sv
--- a/rtl/lane/rs_correct.sv
+++ b/rtl/lane/rs_correct.sv
@@ -9,7 +9,8 @@
     input  logic        write_strobe,
     output logic        read_enable,
     input  logic [59:0] read_data,
-    input  logic [3:0]  read_lag,
+    input  logic [4:0]  read_lag,
+    output logic        read_block_end,
     input  logic        err_valid,
     input  logic [2:0]  err_count,
     input  logic [69:0] err_pos,
@@ -20,7 +21,7 @@
     output logic [2:0]  cw_count,
     output logic        cw_first,
     output logic        cw_uncorrectable,
-    output logic [3:0]  cw_lag,
+    output logic [4:0]  cw_lag,
     output logic        stat_cw_corrected,
     output logic        stat_cw_uncorrectable,
     output logic [2:0]  stat_symbols_corrected
@@ -156,6 +157,15 @@
 
     assign last_read = read_enable & (word_index == 7'(LAST_WORD));
 
+    // Mark the words in which a 257b block ends, whose lag has a fifth bit
+    always_comb begin
+        case (word_index)
+            7'd4, 7'd8, 7'd12, 7'd17, 7'd21, 7'd25, 7'd29, 7'd34, 7'd38, 7'd42,
+            7'd47, 7'd51, 7'd55, 7'd59, 7'd64, 7'd68, 7'd72, 7'd77, 7'd81, 7'd85: read_block_end = 1'b1;
+            default: read_block_end = 1'b0;
+        endcase
+    end
+
     // A first read with no list active releases the codeword uncorrected, and its own list, which is still to
     // come, is dropped. A list in the cycle of that read is the owed one.
     assign late_read = read_enable & (word_index == '0) & ~active_valid;
@@ -327,7 +337,7 @@
         if (!rst_n) begin
             cw_valid <= 1'b0;
         end else begin
-            cw_valid <= read_held & message_held;
+            cw_valid <= read_held;
         end
     end
 
