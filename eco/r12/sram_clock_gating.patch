diff -ruN a/rtl/common/sram_1p_256x128.sv b/rtl/common/sram_1p_256x128.sv
--- a/rtl/common/sram_1p_256x128.sv
+++ b/rtl/common/sram_1p_256x128.sv
@@ -2,6 +2,7 @@
 
 module sram_1p_256x128 (
     input  logic         clk,
+    input  logic         test_mode,
     input  logic         chip_enable,
     input  logic         write_enable,
     input  logic [7:0]   address,
@@ -9,8 +10,18 @@
     output logic [127:0] read_data
 );
 
+    logic macro_clk;
+
+    // Clock the macro only on its enabled cycles
+    clock_gate u_clock_gate (
+        .clk       (clk),
+        .enable    (chip_enable),
+        .test_mode (test_mode),
+        .gated_clk (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (chip_enable),
         .we_in   (write_enable),
         .addr_in (address),
diff -ruN a/rtl/common/sram_2p_128x64.sv b/rtl/common/sram_2p_128x64.sv
--- a/rtl/common/sram_2p_128x64.sv
+++ b/rtl/common/sram_2p_128x64.sv
@@ -2,6 +2,7 @@
 
 module sram_2p_128x64 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        write_enable,
     input  logic [6:0]  write_address,
     input  logic [63:0] write_data,
@@ -10,13 +11,31 @@
     output logic [63:0] read_data
 );
 
+    logic write_clk;
+    logic read_clk;
+
+    // Clock each port only on its enabled cycles
+    clock_gate u_write_gate (
+        .clk       (clk),
+        .enable    (write_enable),
+        .test_mode (test_mode),
+        .gated_clk (write_clk)
+    );
+
+    clock_gate u_read_gate (
+        .clk       (clk),
+        .enable    (read_enable),
+        .test_mode (test_mode),
+        .gated_clk (read_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (write_enable),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data)
diff -ruN a/rtl/common/sram_2p_64x64.sv b/rtl/common/sram_2p_64x64.sv
--- a/rtl/common/sram_2p_64x64.sv
+++ b/rtl/common/sram_2p_64x64.sv
@@ -2,6 +2,7 @@
 
 module sram_2p_64x64 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        write_enable,
     input  logic [5:0]  write_address,
     input  logic [63:0] write_data,
@@ -10,13 +11,31 @@
     output logic [63:0] read_data
 );
 
+    logic write_clk;
+    logic read_clk;
+
+    // Clock each port only on its enabled cycles
+    clock_gate u_write_gate (
+        .clk       (clk),
+        .enable    (write_enable),
+        .test_mode (test_mode),
+        .gated_clk (write_clk)
+    );
+
+    clock_gate u_read_gate (
+        .clk       (clk),
+        .enable    (read_enable),
+        .test_mode (test_mode),
+        .gated_clk (read_clk)
+    );
+
     fakeregfile_64x64 u_macro (
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (write_enable),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data)
diff -ruN a/rtl/lane/betio_lane.sv b/rtl/lane/betio_lane.sv
--- a/rtl/lane/betio_lane.sv
+++ b/rtl/lane/betio_lane.sv
@@ -177,6 +177,7 @@
     rs_buffer u_buffer (
         .clk          (clk),
         .rst_n        (reset_n),
+        .test_mode    (test_mode),
         .sw_valid     (sw_valid),
         .sw_data      (sw_data),
         .sw_lag       (sw_lag),
@@ -396,6 +397,7 @@
     rec_fifo u_fifo (
         .clk        (clk),
         .rst_n      (reset_n),
+        .test_mode  (test_mode),
         .word_valid (word_valid),
         .word_index (word_index),
         .word_data  (word_data),
diff -ruN a/rtl/lane/rec_fifo.sv b/rtl/lane/rec_fifo.sv
--- a/rtl/lane/rec_fifo.sv
+++ b/rtl/lane/rec_fifo.sv
@@ -3,6 +3,7 @@
 module rec_fifo (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic        word_valid,
     input  logic [1:0]  word_index,
     input  logic [63:0] word_data,
@@ -98,6 +99,7 @@
 
     sram_2p_64x64 u_records (
         .clk           (clk),
+        .test_mode     (test_mode),
         .write_enable  (word_valid),
         .write_address ({write_record, word_index}),
         .write_data    (word_data),
diff -ruN a/rtl/lane/rs_buffer.sv b/rtl/lane/rs_buffer.sv
--- a/rtl/lane/rs_buffer.sv
+++ b/rtl/lane/rs_buffer.sv
@@ -3,6 +3,7 @@
 module rs_buffer (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic        sw_valid,
     input  logic [59:0] sw_data,
     input  logic [3:0]  sw_lag,
@@ -45,6 +46,7 @@
     // Split the ring by the top address bit
     sram_2p_128x64 u_lower (
         .clk           (clk),
+        .test_mode     (test_mode),
         .write_enable  (write_strobe & ~write_address[7]),
         .write_address (write_address[6:0]),
         .write_data    ({sw_lag, sw_data}),
@@ -55,6 +57,7 @@
 
     sram_2p_128x64 u_upper (
         .clk           (clk),
+        .test_mode     (test_mode),
         .write_enable  (write_strobe & write_address[7]),
         .write_address (write_address[6:0]),
         .write_data    ({sw_lag, sw_data}),
diff -ruN a/rtl/top/xt_bank.sv b/rtl/top/xt_bank.sv
--- a/rtl/top/xt_bank.sv
+++ b/rtl/top/xt_bank.sv
@@ -53,6 +53,7 @@
     for (genvar half = 0; half < 2; half++) begin : g_half
         sram_1p_256x128 u_sram (
             .clk          (clk),
+            .test_mode    (test_mode),
             .chip_enable  (chip_enable[half]),
             .write_enable (write_cycle),
             .address      (address),
