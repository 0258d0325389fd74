diff --git a/rtl/cdr_core.sv b/rtl/cdr_core.sv
index eedceb0..c42adc7 100644
--- a/rtl/cdr_core.sv
+++ b/rtl/cdr_core.sv
@@ -348,8 +348,9 @@ module cdr_core #(
   );
 
   cdr_sram_2p_256x32 u_fifo_hi (
-    .a_clk     (frame_clk),
-    .rst_n_a   (core_rst_n),
+    .a_clk       (frame_clk),
+    .rst_n_a     (core_rst_n),
+    .rst_n_a_fifo(core_fifo_rst_n),
     .a_men     (write_men),
     .a_wen     (write_wen),
     .a_addr    (write_addr),
@@ -366,8 +367,9 @@ module cdr_core #(
   );
 
   cdr_sram_2p_256x32 u_fifo_lo (
-    .a_clk     (frame_clk),
-    .rst_n_a   (core_rst_n),
+    .a_clk       (frame_clk),
+    .rst_n_a     (core_rst_n),
+    .rst_n_a_fifo(core_fifo_rst_n),
     .a_men     (write_men),
     .a_wen     (write_wen),
     .a_addr    (write_addr),
diff --git a/rtl/cdr_sram_2p_256x32.sv b/rtl/cdr_sram_2p_256x32.sv
index f81a416..9775190 100644
--- a/rtl/cdr_sram_2p_256x32.sv
+++ b/rtl/cdr_sram_2p_256x32.sv
@@ -1,6 +1,7 @@
 module cdr_sram_2p_256x32 (
   input  logic        a_clk,
   input  logic        rst_n_a,
+  input  logic        rst_n_a_fifo,
   input  logic        a_men,
   input  logic        a_wen,
   input  logic [7:0]  a_addr,
@@ -46,8 +47,8 @@ module cdr_sram_2p_256x32 (
   logic [7:0]  bist_addr_q;
   logic [31:0] bist_din_q;
 
-  (* keep *) always_ff @(posedge a_clk or negedge rst_n_a) begin
-    if (!rst_n_a) begin
+  (* keep *) always_ff @(posedge a_clk or negedge rst_n_a_fifo) begin
+    if (!rst_n_a_fifo) begin
       macro_a_men_q <= 1'b0;
       macro_a_wen_q <= 1'b0;
       macro_a_addr_q <= '0;
